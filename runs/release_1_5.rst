Release 1.5: the compact derivative cpb_compact
================================================

Release 1.5 adds ``cpb_compact``, the 4-lane block of revision 2 at 1.125 GHz in an outline of its own of at most
15,594 um2, 85% of the area of ``cpb``, with the pins of ``cpb`` on the same edges in the same order. The
specification (Compact derivative) derives its budgets. Every run below is at 8 threads. Setup and hold are the
worst slacks of the flow's extraction after routing, at SS and FF. Sign-off figures are marked as such.

Budgets
-------

The specification's figures come from the derivative's first synthesis and floorplan (run 40), measured before
its placement ran:

- The revision 2 netlist at 889 ps is the netlist of ``cpb_eco``: 47,924 cells, 7,641 um2 of standard cells.
  The floorplan's outline line counts it at 9,569.7 um2 with the flops at scan size and the four macros, which at
  64% needs a core of 14,953 um2: 397 rows by 2,593 sites, a core of 140.022 x 107.190 um (15,009 um2) and a die
  of 142.182 x 109.350 um (15,548 um2, aspect 1.3002), 63.8% at the start.
- ``make BLOCK=cpb_compact row-budget`` (``flow/row_budget.tcl``) on the floorplan:

  ::

    row budget: core 15009.0 um2, rows after the macros and their halos 13830.2 um2
    row budget: macro 4 cells, 936.3 um2
    row budget: tap 2005 cells, 58.5 um2
    row budget: spare 1212 cells, 89.5 um2
    row budget: movable 47924 cells, 8633.4 um2
    row budget: rows left for movable cells 13682.2 um2, density floor 0.631

  against ``cpb``'s 16,421.2 um2 of rows left and a floor of 0.525. At the released grades' 0.62 the placer
  could not land, so the derivative is placed at 0.66 (``PLACE_DENSITY``), 397 um2 of room over the floor.
- Spare cells, by the rule of ``cpb``: 63 islands (30 over the control area, one added east of the south macro
  pair where a point lay 15.0 um from an island), 1,212 cells, every sampled point within 14.0 um.
- The lever named for an overflow of the first global route: padding on the units under the overflowing gcells,
  within the 397 um2 of room, then regions, then the macro pairs' positions.

The section was written with these figures while run 40's layout ran, and committed after it. Run 40's global
route ended with no overflow, so the lever was not used.

Run 40: first layout
--------------------

Commit 487636a's settings, the flow of release 1.4 with the derivative's rows, sites, density and bounds, and
nothing else changed. The floorplan placed the macro pairs 4 um east of the centre as in ``cpb``, flush with the
north and south core edges, with the pins in ``cpb``'s lane bands (the west bands 25.30 um high, lanes 0 and 3
using 18.43 um of theirs).

.. list-table:: Run 40 against ``cpb`` (revision 1 base, the layout of release 1.4, rebuilt on this machine with
   its final DEF equal to release 1.4's)
   :header-rows: 1

   * - Figure
     - ``cpb``
     - ``cpb_compact``
   * - die
     - 154.440 x 118.800 um, 18,347 um2
     - 142.182 x 109.350 um, 15,548 um2
   * - start, after placement, at the end (floorplan check)
     - 53.9%, 56.9%, 57.9%
     - 63.8%, 66.8%, 68.3% (bounds 64 to 69% and 64 to 71%)
   * - setup after placement, after the tree, at global route
     - +14.1, +17.9, +13.5 ps
     - +20.6, +20.0, +16.4 ps
   * - first global routes: overflow
     - 728 tracks on 543 gcell edges
     - 503 tracks on 422 gcell edges
   * - global route's end
     - no overflow after 3 extra rounds; 14.6% of the resources used; tightest area (82.1, 11.4) to (84.4, 13.7) um
       at 107% of what detailed routing fills
     - no overflow after 3 extra rounds; 17.1% used; tightest area (87.8, 11.4) to (90.1, 13.7) um at 104%
   * - detailed route
     - no violation
     - no violation
   * - setup and hold after routing (flow extraction)
     - +21.6 ps, +8.5 ps
     - +20.3 ps, +10.7 ps
   * - hold buffers (tree, route, ECO)
     - 748 (354, 330, 64)
     - 1,382 (561, 663, 158)
   * - SLVT share (own check)
     - 8.2%
     - 10.4%

Congestion map. ``make BLOCK=cpb_compact congestion-picture`` draws the global route's guides per gcell as a share
of the tracks left to the block (``cpb_compact_congestion.png``):

::

  congestion: horizontal layers M2+M4+M6, 36.6 tracks a gcell of 0.570 um; mean 19.6%, max 101.1% at (84.1, 10.0) um,
      0.12% of gcells at 80% or more, 0.01% at 100% or more
  congestion: vertical layers M3+M5+M7, 33.6 tracks a gcell of 0.570 um; mean 20.0%, max 83.2% at (29.4, 61.3) um,
      0.00% of gcells at 80% or more, 0.00% at 100% or more

The only gcells near their tracks lie over the macro pairs, where the macros block M1 to M4 and the write data of
the east macro and the read data of the west one cross each pair on M6 alone: two bands a pair, at 60 to 100% of
M6's tracks. That is where the router reports its tightest area in both outlines, and it does not depend on the
outline. The west half, where the 320 input bits enter and the lanes' sum trees run, stays under 60% with a few
gcells at 60 to 80% in the gradient lanes, and the vertical layers nowhere pass 84%. The block is not short of
tracks, as the specification's cut count expected, and the smaller outline did not make its first routes worse
than ``cpb``'s.

Worst paths by unit. ``flow/speed_report.tcl`` at 889 ps with the flow's SS parasitics and a margin of 40 ps
(``SPEED_MARGIN=40``) on both final layouts:

::

  cpb_compact: worst slack 20.4 ps, 74 endpoints under 40.0 ps (their slack summed: 2.5 ns)
  unit                            slack   launch  capture     crpr stages  data delay by flavour (ps)
  blend[*]                         24.3    280.1    236.0     19.6     20  LVT 421, RVT 233, SLVT 118
  front.lane_rows[*].gradient      20.4    279.8    245.1     20.7     22  LVT 555, RVT 37, SLVT 196
  front.lane_rows[*].product       31.5    279.6    240.0     25.2     17  LVT 453, RVT 300, SLVT 27
  mask_generator                   31.7    293.7    238.7      9.6     23  LVT 0, RVT 0, SLVT 506
  solver                           25.9    281.9    245.5     15.3     15  LVT 388, RVT 209, SLVT 177

  cpb: worst slack 21.8 ps, 126 endpoints under 40.0 ps (their slack summed: 4.2 ns)
  blend[*]                         29.3    283.6    235.7     18.9     20  LVT 321, RVT 274, SLVT 167
  front.accumulator                31.5    277.3    244.5     14.0     19  LVT 495, RVT 243, SLVT 49
  front.lane_rows[*].gradient      21.8    281.4    243.8      8.7     23  LVT 264, RVT 94, SLVT 415
  front.lane_rows[*].product       26.6    278.8    240.6     25.1     20  LVT 238, RVT 424, SLVT 136
  mask_generator                   27.3    288.3    237.7     19.2     18  LVT 268, RVT 26, SLVT 229
  solver                           22.6    281.8    243.6     20.1     18  LVT 337, RVT 403, SLVT 56

The shorter wires took 52 endpoints out of the 40 ps margin and the accumulator out of the list; the worst paths
are those of ``cpb``, a few ps either way. The mask generator's closest path starts at macro 0's read clock, which
comes 5.4 ps after its flops at SS (the tree stage's macro clock report), and runs through SLVT cells alone.

Hold. The hold buffers almost doubled, to 92% of the bar of 1,500. By the hold-buffer check, 976 chains end at
flop data inputs against 467 in ``cpb``, and the macro, scan and other inputs took about as many as before (146,
94 and 56 against 142, 80 and 21). After the tree, hold repair found 484 endpoints (``cpb``: 526) but took 555
buffers for them (332); at global route, 819 endpoints met hold within the router's margin for coupling and
variation (390) and took 659 buffers (330). Register-to-register paths inside the dense units are shorter in
wire, so more of them start under the margin and each needs more delay. Nothing was changed for it: the count is
within the bar, and the specification's expectation of about ``cpb``'s count was wrong.

Lever: none; the first layout met every target of the flow. The outline is fixed at run 40's.

Sign-off of run 40 (``make BLOCK=cpb_compact signoff-block``, without ``--record``): 28 checks passed and the only
failure was the missing record row; every own check passed, the pin plan equal to ``cpb``'s and the libraries
named ``cpb_compact_ss`` and ``cpb_compact_ff``. ``make BLOCK=cpb_compact check-faults`` then found every planted
fault but the spare-cell check's control-area finding: the fault moved the control island nearest the first
block-control register, and another island still lay within 10 um of that register in this layout. The fault
now moves every island within 13 um of that register (``tests/faulty_layout.tcl``), and the check finds it.

Run 41: record
--------------

The layout of run 40, final DEF MD5 755a2008eb30813fade52e1dc24189c7, signed off with ``signoff run
signoff/cpb_compact.toml --record`` at commit 6ea27c0.

::

  SIGNOFF PASS cpb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 1,860 s (31 minutes; the rtl check took 1,162 s and the exceptions check ended at 1,839 s). Sign-off figures:
setup +28.4 ps (func, SS), hold +33.3, +20.9 and +10.3 ps at SS, TT and FF (func and shift), 40.2 mW on the
workload at TT (20.0 mW in the macros, estimate), static IR drop 1.47% (estimate), die 15,547.6 um2, 54,813
placed cells with 9,250.8 um2 of cell area, 68.3% utilization, clock skew 22.0 ps and clock-pin slew 27.2 ps,
router and DRC violations 0 (the DRC on 36 of the die's 165 windows). The own checks of run 40 stand on this
layout, since no file of it changed.

``--release`` on the same build, ``signoff run signoff/cpb_compact.toml --release --out
build/signoff_release_compact``, beside the release run's first sign-off:

::

  SIGNOFF PASS cpb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 42: first release run, not completed
-----------------------------------------

A clean clone of commit ec2ecc0 in a folder of its own with a fresh build folder. ``make signoff`` started there
at 09:13. Before its loop reached each block, ``make BLOCK=NAME finish picture`` built the other five in the same
clone, one after another, so that the loop found them built and went straight to the sign-off; the loop rebuilt
nothing. The final DEFs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, MD5
     - Equal to
   * - ``cpb``
     - 218e54ef711ca3b5686d0121a4a8a328
     - release 1.4
   * - ``cpb8``
     - ff531677f48c01ee898604b535ec1586
     - release 1.4
   * - ``cpb_eco``
     - a351364f531860c73814b8d498ce6e10
     - release 1.4
   * - ``cpb8_eco``
     - ace37e3f076da0f2479c5d03fe2c783d
     - release 1.4
   * - ``cpb_fast``
     - 9e0b7bf70aefe93089695d1d5ba512e7
     - release 1.4
   * - ``cpb_compact``
     - 755a2008eb30813fade52e1dc24189c7
     - runs 40 and 41

No copy of the locked files stood beside the clone when the sign-offs of ``cpb`` and ``cpb8`` started, so their
lock check had nothing to compare (not applicable); ``signoff run signoff/NAME.toml --only lock`` at both, once the
copy was there, passed. The later sign-offs compared the lock themselves.

The loop gave ``SIGNOFF PASS`` at ``cpb`` and ``cpb8`` on 28 checks each (the lock not applicable) and at
``cpb_eco`` and ``cpb8_eco`` on 30, with the project's own checks passing on each. It was then stopped, and
``cpb_fast`` and ``cpb_compact`` were signed off side by side with ``make BLOCK=NAME signoff-block``. The machine
stopped before those two ended and before any ``--release`` run, and the build folder was lost with it. Run 43
made the release run again from the start.

Run 43: release run
-------------------

The release run made again on a new machine (15 cores, 47 GB), from a clean clone of commit ec2ecc0 in a folder of
its own, with a fresh build folder and a copy of the locked files beside the clone. ``make signoff`` started there
at 15:39 and rebuilt ``cpb`` from synthesis; from 15:44, ``make BLOCK=NAME finish picture`` built the other five in
the same clone, one after another (``cpb8`` in 510 s, ``cpb_eco`` in 235 s, ``cpb8_eco`` in 248 s, ``cpb_fast`` in
230 s and ``cpb_compact`` in 214 s), so that the loop found them built and went straight to their sign-offs. All
six final DEFs equal those of run 42's table above: the five released configurations' equal release 1.4's byte
for byte, and that of ``cpb_compact`` equals run 40's (755a2008eb30813fade52e1dc24189c7).

``make signoff`` ended with exit status 0 after 11,564 s (3 h 13 min). Each sign-off compared the lock itself
(3 of 3 items passed), and the project's own checks passed at every configuration: scan flush, four-state reset
of the synthesized and the routed netlist, broadcast fanout, SLVT share, hold buffers, spare cells, the
floorplan check, the ports' arcs and library names in both views with their faults, and at ``cpb_compact`` the
pin plan against ``cpb``'s with its fault.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - Sign-off time (s)
     - ``--release``
     - ``--release`` time (s)
     - Beside
   * - ``cpb``
     - ``SIGNOFF PASS``, 29 checks
     - 1,535
     - ``SIGNOFF PASS``, 29 checks
     - 2,319
     - the loop's sign-off of ``cpb8``
   * - ``cpb8``
     - ``SIGNOFF PASS``, 29 checks
     - 2,325
     - ``SIGNOFF PASS``, 29 checks
     - 2,076
     - nothing
   * - ``cpb_eco``
     - ``SIGNOFF PASS``, 30 checks
     - 1,542
     - ``SIGNOFF PASS``, 30 checks
     - 1,655
     - the loop's sign-off of ``cpb_fast``
   * - ``cpb8_eco``
     - ``SIGNOFF PASS``, 30 checks
     - 1,969
     - ``SIGNOFF PASS``, 30 checks
     - 2,124
     - nothing
   * - ``cpb_fast``
     - ``SIGNOFF PASS``, 29 checks
     - 1,574
     - ``SIGNOFF PASS``, 29 checks
     - 1,369
     - the loop's sign-off of ``cpb_compact``, then nothing
   * - ``cpb_compact``
     - ``SIGNOFF PASS``, 29 checks
     - 1,351
     - ``SIGNOFF PASS``, 29 checks
     - 1,515
     - nothing

The sign-off times are those of each run's last check. The checks not applicable were the same in every run:
frozen (but at the two revision 2 configurations), antenna, rebuilt, levels and faults; ``cpb_compact`` now
passes its record check, which run 41 wrote.

``signoff run signoff/NAME.toml --release --out build/signoff_release_NAME`` ran at each of the six in the same
clone, on the build that ``make signoff`` had signed off, one at a time, each once the loop had finished that
configuration. To finish within the working day, the first three ran beside the loop's later sign-offs, as the
table's last column gives, and not after the loop as release 1.4's did. An 8-lane sign-off with a 4-lane one
beside it came within 5 GB of the machine's 47 GB (42.2 GB with ``cpb``'s ``--release`` beside the loop's
``cpb8``), so the later runs kept the 8-lane ones alone. A first ``--release`` run of
``cpb_eco`` began at 17:22 beside the loop's sign-off of ``cpb8_eco``; a watch on the machine's memory stopped it
at 17:30, when the two together used 44.2 GB, and it was run again whole from 18:06. That stopped run gave no
verdict and is not counted.

Against the records: the 16 figures that ``runs/signoff.csv`` holds for each configuration (latency, block
cycles, cells, areas, wire length, power, period, setup and hold slack, endpoints, exceptions and the latency
spread) are the same in the loop's and in the ``--release`` run's report of each, to the six digits of the file.
At ``cpb_compact`` the report gives the README's figures: die 15,547.6 um2 (142.182 x 109.350 um), 54,813 placed
cells, 68.3% utilization, setup +28.4 ps (func, SS), hold +33.3, +20.9 and +10.3 ps at SS, TT and FF, 40.2 mW of
which 20.0 mW in the macros, IR drop 1.47%, clock skew 22.0 ps and clock-pin slew 27.2 ps, router and DRC
violations 0; ``make hold-buffers`` counts 1,382 and the spare-cell check 63 islands with 1,212 cells. The flow's
own figures equal run 40's: setup +20.6 ps at placement and +20.3 ps after routing, hold +10.7 ps, TNS 0.

The report lines are in ``signoff_report_1_5.txt`` (the loop) and ``release_report_1_5.txt`` (the six
``--release`` runs, in the order of ``make signoff``). Both keep, of each log, the lines that the sign-off command
and the project's own checks print, with the filter::

  grep -E '^(signoff 1\.|PASS  |FAIL  |N/A   |OPEN  |SIGNOFF |figures: |        note: |      [a-z]|check_floorplan: |faulty_view: )'
