Release 1.1: gated macro clocks and scan chains stitched by clock gate
======================================================================

Release 1.0 (run 17) left two kinds of waste in its reports: 5,067 hold buffers, most of them padding scan
inputs between flops behind different clock gates, and buffer macro clock pins that toggle in every cycle, 24.3
mW of its 53.9 mW by its power report. Release 1.1 gates each macro's write and read clocks and stitches the
scan chains by clock gate, on the outline, pins, macro places and latencies of 1.0. Both runs below took netlist J
(the RTL with the gated macro clocks) through the layout flow, from the floorplan to the ECO, at 8 threads.

Run 18: chains by clock gate, gates above the leaf buffers
----------------------------------------------------------

The scan step grouped the flops by the net at their clock pins: 351 gated groups and 1,054 flops on the ungated
clock, each of those a group of its own. The chains stepped into or out of a gated group 482 times in all, from 8
times in chain 0 to 101 in chain 7. The clock-tree stage took each of the eight macro clock gates' clock inputs off
before the tree and hung each gate after it on the net ahead of the leaf driver nearest its pin, with a BUFx8 of
its own beside the pin. Its report after the tree:

::

  macro clock pin (driver)          nearest leaf net            pin SS flops SS diff SS  pin FF flops FF diff FF
  macro[0]/wclk (clkbuf_macro_0)    clknet_leaf_158_clk_core     307.8   308.9    -1.1   150.4   153.5    -3.1
  macro[2]/wclk (clkbuf_macro_4)    clknet_leaf_177_clk_core     320.8   315.3    +5.5   157.5   156.6    +0.9
  macro[3]/rclk (clkbuf_macro_7)    clknet_leaf_178_clk_core     320.5   311.7    +8.8   156.1   154.8    +1.3

Every pin lay within 9 ps of its flops, so the stage went on to routing, and setup after the ECO was +20.5 ps.
But 2,291 hold buffers were left, against the bar of 1,500. Followed back from the pins they pad:

- about 1,235 padded the prediction and intra inputs into their port registers. The inputs arrive at the mean
  clock arrival with a minimum delay of 0, and the port registers, far from the clock root at the west edge, were
  clocked about 11 ps after the mean at FF (173 to 175 ps against 162.7 ps after the tree), so each of the 400
  inputs took two or three of the smallest buffers;
- about 300 padded the register port's address and write data, eight buffers on each, where they reach the
  ``clk_core`` flops that take an access. The shift mode times these paths with both clocks from the tester on
  one edge, and the ``clk_reg`` tree of 37 flops reached them about 200 ps before the ``clk_core`` tree at SS;
- 89 padded scan inputs, against 3,492 in 1.0.

Two changes followed, both in the layout scripts. Hold repair may use the kit's delay cells, which every other
repair still may not: one pads a path as far as two or three of the smallest buffers, in about the area of one.
The clock-tree stage puts buffers ahead of the ``clk_reg`` tree until its mean arrival at SS is within 10 ps of
``clk_core``'s; outside shift the clocks are asynchronous and every crossing is bounded without clock latency, so
no functional path moves.

Run 19: delay cells for hold, the clk_reg tree delayed
------------------------------------------------------

Eight buffers brought the ``clk_reg`` tree to 294.2 ps at SS against 299.4 ps on ``clk_core``. The hold repair of
the clock-tree stage put in 371 cells where run 18's put in 1,709, and the final netlist holds 1,110: 833 HB1,
27 HB2, one HB3 and 241 HB4 delay cells, and eight buffers. ``make signoff`` on commit 0010f77 then passed every
check but the record, whose figures the change was meant to move (cell area, power and wire length), and the
project's own checks all passed on the same layout, the hold-buffer count among them. The record was renewed from
this layout with ``signoff run signoff/cpb.toml --only
bench,size,placement,routing,power,slack,exceptions,goals,constrained,record --record``.

The ECO stage's report of the macro clock pins, with extracted wires:

::

  macro clock pin (driver)          nearest leaf net            pin SS flops SS diff SS  pin FF flops FF diff FF
  macro[0]/wclk (clkbuf_macro_0)    clknet_leaf_158_clk_core     276.3   274.0    +2.3   134.5   136.3    -1.8
  macro[0]/rclk (clkbuf_macro_1)    clknet_leaf_158_clk_core     276.1   274.0    +2.1   134.5   136.3    -1.8
  macro[1]/wclk (clkbuf_macro_2)    clknet_leaf_188_clk_core     278.0   274.4    +3.7   135.9   136.2    -0.3
  macro[1]/rclk (clkbuf_macro_3)    clknet_leaf_188_clk_core     277.8   274.4    +3.5   135.9   136.2    -0.3
  macro[2]/wclk (clkbuf_macro_4)    clknet_leaf_177_clk_core     287.5   282.0    +5.5   140.2   139.6    +0.6
  macro[2]/rclk (clkbuf_macro_5)    clknet_leaf_177_clk_core     285.5   282.0    +3.5   139.3   139.6    -0.2
  macro[3]/wclk (clkbuf_macro_6)    clknet_leaf_178_clk_core     287.4   280.4    +7.0   139.5   139.1    +0.4
  macro[3]/rclk (clkbuf_macro_7)    clknet_leaf_178_clk_core     288.6   280.4    +8.2   139.8   139.1    +0.8

The path from macro 2's read data into the mask weights, the worst of 1.0 at +20.8 ps, has +38.7 ps at SS; the
other macros' read paths have +44.7 to +61.9 ps, and the write data meets hold at FF by +18.8 to +22.0 ps. These
four figures come from a session of the layout tool on the sign-off's own extracted parasitics, and are estimates,
since the macro has a typical-only model. The worst setup path of the sign-off is now inside the mask generator
(+31.0 ps).

Run 20: release
---------------

Run 20 was ``make signoff`` from a clean clone of commit 837fd3a, with a fresh build folder, at 8 threads. The flow
repeated run 19 to the last byte of the final DEF (ECO setup +24.3 ps and hold +10.7 ps, 1,110 hold buffers).
The sign-off command gave ``SIGNOFF PASS cpb: 29 passed``, the record within its 2%, and the project's own checks
all passed on the same layout. Then ``signoff run signoff/cpb.toml --release`` on that build gave ``SIGNOFF PASS
cpb: 29 passed`` under the release bars, with the same figures. The report lines are in
``signoff_report_1_1.txt`` and ``release_report_1_1.txt``, and the figures of the README are run 20's.

Run 21: the release run on a new machine
----------------------------------------

Run 21 repeated the release run on a new machine, from a clean clone of commit 46bb02b (the records of run 20 on
top of the release commit 837fd3a), with a fresh build folder, at 8 threads. The flow gave the figures that run
20 recorded (placement setup +14.9 ps, ECO setup +24.3 ps and hold +10.7 ps, no overflow at the end of global routing,
no violation after detailed routing, 1,110 hold buffers in 1,052 chains). ``make signoff`` gave ``SIGNOFF PASS
cpb: 29 passed``, the record within its 2% and every own check passing, and ``signoff run signoff/cpb.toml
--release`` on that build gave ``SIGNOFF PASS cpb: 29 passed`` again, with setup +31.0 ps at SS, hold +10.2 ps
at FF, 39.6 mW and 47,829 cells after synthesis. The continuous-integration script, run on the same machine
from another clean clone with an empty home folder and a minimal path, passed all nine of its steps.

Before and after
----------------

Release 1.0 is run 17. The figures of run 19 are its sign-off's; those of run 18 come from the sign-off command's
placement, routing and power checks run on its layout alone, its ECO log, and the count script. The gated macro
clocks gave run 18 its power already (40.2 mW), and the delay cells and the delayed ``clk_reg`` tree of run 19
took a little more off with the cells they saved. Hold buffers are counted
by ``tests/count_hold_buffers.py``, by the kind of pin at which their chain ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 17)
     - Run 18
     - Run 19
   * - hold buffers (chains)
     - 5,067 (4,205)
     - 2,291 (1,100)
     - 1,110 (1,052)
   * - of them in chains ending at a scan input
     - 3,520
     - 89
     - 92
   * - at a flop's data input
     - 831
     - 1,596
     - 853
   * - at a buffer or logic input
     - 516
     - 455
     - 11
   * - at a buffer macro input
     - 192
     - 144
     - 154
   * - at an output port
     - 8
     - 7
     - 0
   * - area of the hold buffers
     - 409 um2
     - 200 um2
     - 76 um2
   * - placed cells
     - 58,139
     - 54,585
     - 53,416
   * - cell area
     - 9,549.2 um2
     - 9,270.7 um2
     - 9,142.8 um2
   * - power, workload at TT (estimate)
     - 53.9 mW
     - 40.2 mW
     - 39.6 mW
   * - of it in the four macros (estimate)
     - 32.8 mW
     - 20.0 mW
     - 20.0 mW
   * - setup slack, func SS
     - +20.8 ps
     - +20.5 ps (the ECO's own)
     - +31.0 ps
   * - hold slack, FF
     - +8.8 ps
     - +9.9 ps (the ECO's own)
     - +10.2 ps
   * - macro clock pins against their flops, SS
     - +10.3 to +14.5 ps
     - +2.8 to +9.0 ps
     - +2.1 to +8.2 ps
   * - macro clock pins against their flops, FF
     - +5.2 to +7.2 ps
     - -1.5 to +1.1 ps
     - -1.8 to +0.8 ps
   * - wire length
     - 290,268 um
     - 274,646 um
     - 273,910 um

The macro clock pins of 1.0 are measured with the same report on that layout; its pins hung on their own buffers
at the leaf level, one level below the 1.1 gates. The cells and area of runs 17 to 19 are counted from the final
DEF as the sign-off counts them (equal for run 17 and run 19). In the macros, the internal power of each fell from
6.07 to 2.87 mW, the two clock pins at 1.345 pJ an edge now toggling only for a written or read column, and the 2
mW per macro that the specification adds for IR drop stays in the figure.

Mutants
-------

The same two mutants as in 1.0 survive, within the bar: bit 1 of the subblock tag stuck at
1, and the write enable of buffer macro 2 stuck at 1. The second now sits in the new wrapper of the macro, and is
equivalent in the functional mode: the macro's write clock is gated by the same write enable, so the clock reaches
the macro only in a cycle in which the enable is high already. In the shift mode the gate is open, but an entry
written while shifting is never read for an output column. No bench case can catch it. Coverage stayed at 99.8%
of lines and branches.
