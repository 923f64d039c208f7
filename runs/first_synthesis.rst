First synthesis and the lane count
==================================

The full RTL was synthesized at 889 ps with the slow-corner LVT and RVT cells
(SLVT allowed where timing needs it), and its cells were counted before choosing
``LANES``. Cells are counted as synthesis reports them, with registers kept
and no scan flops yet.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2, 917 of it macros)
   * - first full RTL, mask store with hold muxes
     - 66,447
     - 13,858
     - 10,559
   * - mask store in written groups (one clock gate per group of 20 flops)
     - 59,637
     - 14,129
     - 10,095
   * - gradient stage shortened, high-fanout registers split
     - 59,382
     - 14,720
     - 10,142

The first count was a third over the plan's estimate of 50,000. Two causes
stood out in the per-module counts:

- The chroma mask store had 15,100 cells for its 5,120 bits, because every
  entry carried a hold mux and a reset gate. Writing it in groups of one column
  by four rows under their own clock gates, with a valid bit per group in place
  of the reset, took it to 9,600 cells with the same behaviour at its ports.
- ASAP7's flops and full adders have inverted outputs only, so synthesis puts
  an inverter after many of them. Inverters were 14,500 of the 25,200 cells of
  the front datapath.

``LANES`` stayed at 8, against the rule of choosing the count nearest the
estimate. Halving the lanes halves the gradient, product and blend lanes and
the per-lane wedge lookups, about 17,000 cells by the module counts, and
leaves the mask store, solver, input registers and control as they are. The
half-column sequencing would add 1,000 to 2,000 cells, so a 4-lane unit would
land near 44,000 cells, 6,000 under the estimate, where 8 lanes are 9,400
over it. By that estimate 4 lanes come nearer. 8 stayed because only 8 lanes
meet the locked throughput goal of 528 cycles per 64 x 64 block, and with it
8K at 120 frames per second, and keep 3 of the 27 latency cycles for
placement, while the cells stay well inside the ceiling of 150,000 that the
sign-off allows. A 4-lane unit is not built, and the estimate above was not
checked by a synthesis.
