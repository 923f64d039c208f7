Sign-off of the routed block
============================

The full sign-off ran four times on routed layouts. Runs 7 and 8 (as numbered in the table) were stopped in
their constraint audit, once their failures were known and a newer RTL or grid was waiting. Runs 9 and 10, on the
frozen RTL, ran to their end. Run 10 passed, and its report lines are in ``signoff_report_eight_lanes.txt``.

Run 7 failed four checks:

::

  fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": pred_desc[25], ...
  fail unlisted/func: 1 crossings with no [[crossing]] entry: register_port.reg_rdata[19] (clk_reg) to scan_out[0]
  fail qualified/reg_write: register_port.reg_rdata[0] takes reg_write with no select, enable or clock gate ...
  fail rule/M6.W.2: 76 of 'Max. vertical width of M6 : 640nm' at (101.49, 90.28) in cpb, ...
  fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
  fail drop/VDD: 9.3846 % (at most 3), 65.7 mV at front.delay_buffer.macro[3].ram.macro (100.29, 15.024)

- Descriptor bits 47:25 are reserved and ignored by the specification, so they are listed as unread inputs.
- The register-port flops close the first scan chain, so that chain's scan output leaves from a ``clk_reg``
  flop. It is listed as a crossing of scheme other, since the output carries data only while shifting.
- The read data register sampled ``reg_write`` on the ``clk_reg`` side. The RTL now loads it on every
  acknowledge, and the qualified entry names the core-side capture registers.
- The stacks from the M5 straps to the M8 straps drew their via arrays over the whole 1.6 um of an M8 strap,
  which made each M6 landing 1.54 um tall and left the outer V7 cut without its enclosure. The stacks now have
  seven rows of cuts at most.
- The IR drop came from stacks that pdngen had left out: at a pitch of 12 um the M8 straps drifted across the
  M6 pairs, and where a strap met the other supply's M6 strap every stack on it was dropped. Six of the 11 VDD
  straps had none, so the south and north bands of rows hung on M5 alone. The M8 straps now run at the M6
  pitch in the space between the M6 pairs, and every one has its 31 stacks.

Run 8 passed all of these but the IR drop, which fell from 9.4% to 3.7% on VDD and rose to 3.1% on VSS:

::

  FAIL  ir           0 of 2 items passed, 1372 s
          fail drop/VDD: 3.6874 % (at most 3), 25.8 mV at front.delay_buffer.macro[1].ram.macro (100.452, 113.856)
          fail drop/VSS: 3.1097 % (at most 3), 21.8 mV at front.delay_buffer.macro[1].ram.macro (100.452, 113.856)

The worst standard cell dropped 13.7 mV (2.0%). Each macro's 2 mW enters one M5 pair, and the largest currents,
2.5 mA, ran through single stacks of six cuts next to the macros. For run 9 the grid puts an M8 strap of each
supply every 5.4 um and a seventh row of cuts in each stack, so a macro's current spreads over about twice as
many stacks. The drop fell to 2.38% on VDD and 2.33% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
   * - structure
     - 23 unread inputs
     - pass
     - pass
   * - crossings
     - 2 items fail
     - pass
     - pass
   * - drc (45 of 221 windows)
     - 79 markers in 2 rules
     - pass
     - pass
   * - IR drop VDD / VSS
     - 9.38% / under 3%
     - 3.69% / 3.11%
     - 2.38% / 2.33%
   * - slack, 48 items
     - pass
     - pass
     - pass

Run 9 ends in ``SIGNOFF FAIL`` on two checks:

::

  FAIL  mutants      1 of 2 items passed, 413 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  FAIL  clocks       14 of 16 items passed, 2429 s
          fail slew/func/TT: 60.244 ps (at most 60), control_back_line.stages[9].data[1]$_DFF_P_/CLK; 2 of 15616 pins over

The mutant draw moved with the frozen RTL, and the bench misses one more than the bar allows. Two clock pins
are 0.24 ps over the typical-corner slew limit. They sit on a leaf near a buffer macro, and the likely cause is
the macro clock pin that the tree stage hangs on that leaf after the tree is built. Upsizing each leaf buffer that
takes a macro pin, or giving each macro pin a buffer of its own, should clear it, and that has not been tried.

.. list-table::
   :header-rows: 1

   * - Figure (run 9)
     - SS
     - TT
     - FF
   * - setup slack, func
     - +23.7 ps
     - +185.3 ps
     - +268.4 ps
   * - hold slack, func and shift
     - +28.9 ps
     - +18.0 ps
     - +8.4 ps
   * - setup slack, shift
     - +4.68 ns
     - +4.77 ns
     - +4.81 ns

Port skew was 26.3 ps against the 30 ps bar, clock skew 38 ps, insertion delay 251 ps. Power at the typical
corner on the workload is 61.3 mW, 32.9 mW of it in the four macros.

Clock slew at the macro clock pins
----------------------------------

The two pins over the limit in run 9 were on ``clkbuf_leaf_121_clk_core``, a BUFx8 leaf whose flops reach 29 um
west of it. The tree stage had also hung the ``rclk`` pin of the first buffer macro on that leaf after the tree
was built, 30 um away. A macro clock pin loads 25 fF, against under 1 fF for a flop, so the leaf drove a long
wire with a large load at its end. Measured at the typical corner on the run 9 database, seven of the eight
leaves that carried a macro pin were over 50 ps (54.0 to 60.3 ps), and no other leaf was.

Two things changed in the flow:

- The tree stage gives each macro clock pin a BUFx8 of its own, placed 3 um off the macro's pin side and
  driven from the net that feeds the nearest leaf buffer of the macro's flops. The macro is then clocked at
  the level of the leaves, and no leaf carries a macro pin.
- The ECO stage loads the typical corner beside SS and FF and measures the slew at every pin of the clock
  tree there. Before its repair round it sizes up each clock buffer whose worst pin is over 54 ps, and after
  extraction it reports the worst pin and stops the flow above 60 ps. In run 10 nothing needed sizing:

::

  eco: worst typical-corner clock pin slew 45.5 ps at front.input_stage.port_gate.gate_cell/CLK, 0 drivers over 54 ps

The ECO stage counts clock gate and buffer inputs too, which is why it reads higher than sign-off. To see the
sizing work, the ECO stage ran once more on a scratch copy of the routed database with the target at 40 ps. It
sized up five buffers, the router reported no violation, and the worst pin fell from 45.5 to 41.9 ps, at a cost
of 9 ps of setup slack. That copy was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - clock pin slew at TT (sign-off)
     - 60.24 ps, 2 of 15,616 pins over 60
     - 30.89 ps, none over
   * - leaves carrying a macro pin
     - 8, seven of them over 50 ps
     - none
   * - clock skew
     - 38 ps
     - 21.2 ps
   * - insertion delay (SS)
     - 251 ps
     - 250.7 ps
   * - port skew
     - 26.3 ps
     - 9.2 ps
   * - setup slack, func, SS
     - +23.7 ps
     - +17.9 ps
   * - hold slack, FF
     - +8.4 ps
     - +9.8 ps

Run 10
------

Run 10 redid the layout from the floorplan, with the outline fixed at RTL freeze (480 rows of 3132 sites, a
die of 171.288 x 131.760 um) and the macro clock buffers above. The bench had gained the check that kills the
mutant which survived run 9. The flow's own figures, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Design area
   * - placement
     - +16.5
     - +1.5
     - 12,233 um2, 56%
   * - clock tree
     - +17.5
     - +5.3
     - 12,642 um2, 58%
   * - global route, repaired
     - +12.3
     - +8.6
     - 12,713 um2, 58%
   * - detailed route, extracted
     - +15.5
     - +7.3
     - 12,713 um2, 58%
   * - ECO, extracted
     - +15.5
     - +9.7
     - 12,789 um2, 58%

TNS was 0 at every stage. Global routing ended with no overflow, and the router reported no violation after
either detailed route.

The ECO's hold repair found no hold violation at +7.3 ps, yet it inserted 985 hold buffers and resized 149 cells.
Its log (``build/flow/eco.log`` of this run) says why: the router's hold repair pads endpoints whose hold slack it
judges too narrow for coupling and variation, 1,493 of them here, within a share of the area that it bounds
itself. A hold margin just under zero would leave the padding out. It stays, since FF hold at sign-off is
+9.8 ps with it, and the buffers add 76 um2 (0.6%) to the area.

The sign-off command passed every check:

::

  PASS  mutants      2 of 2 items passed, 390 s
  PASS  slack        48 of 48 items passed, 488 s
  PASS  ir           2 of 2 items passed, 1342 s
  PASS  clocks       16 of 16 items passed, 2401 s
  SIGNOFF PASS cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (run 10)
     - SS
     - TT
     - FF
   * - setup slack, func
     - +17.9 ps
     - +183.7 ps
     - +270.8 ps
   * - hold slack, func and shift
     - +29.2 ps
     - +19.0 ps
     - +9.8 ps
   * - setup slack, shift
     - +4.68 ns
     - +4.77 ns
     - +4.81 ns

The worst setup path runs from the read data of the second buffer macro into the mask weights, so it rests on
the macro's typical-only view and is an estimate. Clock slew at TT was 30.9 ps (limit 60), clock skew 21.2 ps,
insertion delay 251 ps at SS, and port skew at most 9.2 ps against 44.45 ps. Static IR drop was 2.38% (16.6 mV)
on VDD and 2.33% (16.3 mV) on VSS, against 3%. Power at the typical corner on the workload is 61.4 mW, 32.9 mW of
it in the four macros, so power and IR drop are estimates too. The layout holds 73,486 placed cells (63,041 by
the sign-off count, buffers and ties aside) at 58.3% utilization, 55.8% at placement. SLVT cells are 8.4% of all
cells, LVT 20.1%. DRC passed on the 51 windows drawn, and 23,774 markers in 13 rules that stock blocks break too
were not judged.

The project's own checks passed on the final layout: scan flush of all eight chains, four-state reset of the
synthesized and the final netlist, no offset or mode copy register over 24 loads (22 at most), SLVT within 32%,
and the floorplan check on the final DEF. The floorplan check, given a copy of the final DEF with the first
macro moved two M4 pitches off the north edge and a signal wire on M8, failed on the edge, the keep-out and the
wire.

Mutants that survive
--------------------

Run 10 caught 26 of 30 mutants over all modules and 19 of 20 in control
logic, within the bars of 85% and 70%. Three survivors of earlier runs got
better tests (a cut mask-store write, a burst of unsolved subblocks, the
test-mode reset bypass, and the read data after a write), and each new test
was seen to fail on its mutant.

One survivor of run 10 got a better test after it. Bit 17 of the y multiplier's low partial product stuck at 1
adds 2^17 to a product that is rounded by 37 bits, so it shows only within 2^17 of a rounding boundary, which no case reached. The refine_sizes run
now ends with one subblock per axis whose quotient product lies just under such a boundary, found by a search in
the case generator and checked through the model. On the simulator the run fails on that mutant (15 column
errors) and on the same fault in the x multiplier (13), and passes on the RTL. A function run of the sign-off
(``--only lock,design,bench,coverage,mutants`` at commit adb7734) then caught 27 of 30 mutants, this one by
refine_sizes, and 19 of 20 in control logic, with line and branch coverage at 99.8% and 99.7%.

The control survivor leaves the core-side acknowledge out of the register-port reset. In the functional mode it
changes nothing at the ports, because the requester holds ``reg_req`` low during the reset and the core drops
the acknowledge within a few core cycles, long before the ``clk_reg`` side leaves its own reset. The bench now
checks that ``reg_ack`` never rises while ``reg_req`` is low, drops a read held by a core reset with a
register-port reset, and, with ``scan_mode`` high and both clocks at 10 ns, resets the port over one edge of each
clock while an acknowledged read still holds ``reg_req`` high. Only that last step shows this mutant: the
register_reset run then fails on it with ``reg_ack`` high after the reset. The step rests on the rule that a
reset made in a test spans at least one rising edge of each clock it resets, which the interface description
now states. A function run at commit c245d7f (``--only lock,design,bench,coverage,mutants,gatesim``) passed the
bench on the RTL and the netlists and caught 27 of 30 mutants and all 20 judged in control logic. These remain:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - subblock tag bit 1 stuck at 1
     - The offsets now expire 8 cycles after they are loaded, and at most
       four subblocks start in 8 cycles, so 16 distinct tags still tell every
       pair apart. It is taken as equivalent, but the sign-off's proof did not
       settle it in its time.
   * - write enable of buffer macro 2 stuck at 1
     - It writes the macro in idle cycles too. Those entries are read with
       their valid bit low and never reach an output.
   * - reset value of lane 0's refine copy at S3 inverted
     - It opens one clock gate during reset. The registers behind it are
       overwritten by the next refined column before any use.

Release run
-----------

``make signoff`` from a clean clone of commit e7d0653 rebuilt the block from the RTL in about 13 minutes
and ran the sign-off and the project's own checks on it. The flow's figures were the same as run 10's (setup
+15.5 ps and hold +9.7 ps after the ECO), and the sign-off ended in ``SIGNOFF PASS cpb: 29 passed``, with the
record check finding every figure within 2% of ``signoff.csv``. The scan flush, four-state reset, fanout,
SLVT and floorplan checks passed on the rebuilt layout.

The release run was made again at commit b214b20, which holds the new bench steps and the cell-list order of
the netlist simulations. It took 45 minutes, rebuilt the same layout (setup +15.5 ps and hold +9.7 ps after the
ECO) and ended in ``SIGNOFF PASS cpb: 29 passed``, with setup +17.9 ps at SS and hold +9.8 ps at FF as in run 10,
27 of 30 mutants and every judged control mutant caught, and line and branch coverage at 99.8% and 99.7%. The
project's own checks passed on it:

::

  SIGNOFF PASS cpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan flush of every chain in build/flow/cpb.v
  PASS  four-state reset of .../build/synth/cpb.v
  PASS  four-state reset of build/flow/cpb.v
  PASS  offset and mode copy registers within 24 loads in build/flow/final.def
  PASS  SLVT share within 32% in build/flow/final.def
  check_floorplan: all passed
