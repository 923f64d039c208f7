Placement at 889 ps
===================

Every placement ran at the real clock of 889 ps with the scan flops and clock
gates in the netlist, at the slow corner with 5% derates and 27 ps of setup
uncertainty, on ideal clocks. The bar before the clock tree was a WNS no worse
than -44 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Setup WNS
     - Hold
     - Utilization after repair
   * - first full RTL
     - 66,447
     - +10.9 ps
     - +0.1 ps
     - 56%
   * - mask store in written groups
     - 59,637
     - +16.2 ps
     - +2.8 ps
     - 56%
   * - gradient stage shortened, high-fanout registers split
     - 59,382
     - +21.6 ps
     - +1.7 ps
     - 56%
   * - frozen RTL, mode and position copies
     - 63,073
     - +16.6 ps
     - +1.2 ps
     - 57%

The first placement met the bar, with its three worst paths in the gradient
stage and the blend lanes:

::

  front.input_stage.center_p0[48] -> front.lane[3].gradient.weighted_y_s3[20]   +10.9 ps (808.6 ps arrival)
  blend[1].blend_lane.share_s29[5] -> blend[1].blend_lane.product_s30[24]        +12.8 ps
  front.input_stage.center_p0[75] -> front.lane[4].gradient.weighted_y_s3[20]   +13.7 ps

The gradient path formed each weighted gradient difference as a chain of a
subtraction, a sum and a multiply by the weight, and synthesis reported the
block weight register at 428 loads, the start of its worst path before repair.
The window now holds the sum and difference of the two predictions, computed
in the spare time of the S1 to S2 load, so the weighted difference is
(w0 - 8) dA + 8 dD with one subtraction less in S3, and each lane has its own
weight copies. The same change split the solver's shift and operand registers
and the accumulator's first-column select. Setup rose to +21.6 ps, with the
worst paths then spread over four units:

::

  block_control weight copy -> front.lane[k].gradient.weighted_y_s3      +21.6 ps
  blend lane S29 -> S30 product                                           +22.3 ps
  mask generator wedge position (S25 -> S26)                              +22.9 ps
  solver reciprocal_s16 -> y multiplier partial product                   +24.1 ps

The copies of every mode and position register that feeds the lanes cost
3,700 cells and 5 points of setup margin, which the clock tree and routing
then kept (see the run table of this folder).
