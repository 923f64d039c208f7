Release 1.6: the macro-less derivative cpb_flopbuf
==================================================

Release 1.6 adds ``cpb_flopbuf``, the 4-lane block of revision 2 at 1.125 GHz with its delay buffer in scan flops
instead of the four register-file macros, in the outline and with the pins of ``cpb``. The specification
(Macro-less derivative) derives its budgets. Every run below is at 8 threads. Setup and hold are the worst slacks
of the flow's extraction after routing, at SS and FF. Sign-off figures are marked as such.

Budgets
-------

The specification's figures come from the derivative's first synthesis and floorplan:

- Synthesis at 889 ps: 55,057 cells, 17,976 of them registers, 9,250.6 um2 before the scan swap. The floorplan's
  outline line counts 10,560.6 um2 with the flops at scan size, 59.5% of the core of ``cpb``.
- ``make BLOCK=cpb_flopbuf row-budget`` on the floorplan:

  ::

    row budget: macro 0 cells, 0.0 um2
    row budget: tap 2166 cells, 63.2 um2
    row budget: spare 1212 cells, 89.5 um2
    row budget: movable 55057 cells, 10560.6 um2
    row budget: rows left for movable cells 17609.3 um2, density floor 0.600

  The derivative is placed at 0.63 (``PLACE_DENSITY``), 533 um2 of room over the floor.
- Hold: at most 324 delay cells for the slices if the clock tree keeps the gated entries with the ungated sinks,
  against the bar of 1,500 (``cpb``: 748).
- Power: about 23 mW on the workload at TT, with no macro term.

The section was written beside the derivative's first build in the working tree and committed (2071f09) before
run 44, the first layout from committed files. The earlier build gave run 44's figures, but for the constraints'
read by the sign-off (below).

Run 44: first layout
--------------------

Commit 664fd83: the flow of release 1.5 with every macro step keyed on ``FLOP_BUFFER``, the derivative's density
and bounds, and nothing else changed. No placement region. The floorplan placed no macro, and the pins, taps,
power grid, M7 reservation and spare islands follow the rules of ``cpb``.

.. list-table:: Run 44 against ``cpb`` (revision 1 base, the layout of release 1.5, rebuilt on this machine with
   its final DEF equal to release 1.5's)
   :header-rows: 1

   * - Figure
     - ``cpb``
     - ``cpb_flopbuf``
   * - start, after placement, at the end (floorplan check)
     - 53.9%, 56.9%, 57.9%
     - 59.5%, 62.5%, 63.9% (bounds 59 to 65% and 59 to 67%)
   * - setup after placement, after the tree, at global route
     - +14.1, +17.9, +13.5 ps
     - +20.3, +17.3, +15.2 ps
   * - first global routes: overflow
     - 728 tracks on 543 gcell edges
     - 24 tracks on 24 gcell edges
   * - global route's end
     - no overflow after 3 extra rounds; tightest area at 107% of what detailed routing fills
     - no overflow after 2 extra rounds; tightest area (130.0, 3.4) to (132.2, 5.7) um at 77%
   * - detailed route
     - no violation
     - no violation
   * - setup and hold after routing (flow extraction)
     - +21.6 ps, +8.5 ps
     - +18.9 ps, +10.4 ps
   * - hold buffers (tree, route, ECO)
     - 748 (354, 330, 64)
     - 1,046 (312, 669, 65)
   * - SLVT share (own check)
     - 8.2%
     - 5.4%
   * - workload power at TT (sign-off)
     - 40.1 mW, 20.0 mW of it in the macros (estimate)
     - 21.7 mW, no macro

Placement. ``make BLOCK=cpb_flopbuf placement-picture`` draws the first placement. The placer set the four slices
in one column between the front's lanes and the blend lanes, slices 0 and 1 in the north half and 2 and 3 in the
south half, in row order from the north. No slice is spread over another unit: the middle 90% of each slice's
flops lies within 630 to 698 um2, and 96 to 97% of the flops there are the slice's own. The column stands 18 to
26 um west of the centre line, where the solver stood in ``cpb``. Without the macro pairs and their halos in the
middle of the north and south edges, the solver took the south strip, the mask store the east third, and the
blend lanes the band between the slices and the mask store:

.. list-table:: Centroids of the registers by unit after placement (um; the core's centre is at 77.2, 59.4)
   :header-rows: 1

   * - Unit
     - Run 44
     - Run 45 (regions)
   * - buffer slices (4,352)
     - 54.5, 67.3
     - 106.9, 59.6
   * - input stage (1,686)
     - 13.4, 63.3
     - 14.3, 58.6
   * - gradient and product lanes (1,211)
     - 27.7, 45.7
     - 26.6, 43.0
   * - solver (1,369)
     - 100.0, 17.2
     - 107.2, 23.3
   * - mask store (5,440)
     - 129.7, 71.5
     - 64.3, 74.9
   * - mask generator (701)
     - 112.6, 73.2
     - 101.5, 80.8
   * - blend lanes and output (940)
     - 88.3, 66.6
     - 140.6, 71.8

Slice clocks. The ECO stage's slice clock report (``eco.slice_clock.txt``) puts the mean of every slice's entry
and read-data flops within 6 ps of the ungated tree's flops at SS and within 3 ps at FF, and every such flop within
8 ps of that mean:

::

  group                     flops  mean SS   min SS   max SS  diff SS  mean FF   min FF   max FF  diff FF
  ungated tree               1048    266.5        -        -        -    133.1
  slice 0 entries            1024    266.2    259.5    270.8     -0.2    132.9    129.5    135.9     -0.1
  slice 0 read data            64    260.7    259.5    261.7     -5.8    130.1    129.0    130.8     -3.0
  slice 1 entries            1024    268.1    264.4    271.9     +1.7    134.4    131.5    137.4     +1.3
  slice 1 read data            64    268.6    267.1    269.8     +2.1    131.8    130.8    132.5     -1.3
  slice 2 entries            1024    267.4    263.4    271.2     +1.0    132.4    130.3    135.3     -0.6
  slice 2 read data            64    267.1    265.6    268.6     +0.7    132.9    131.9    134.0     -0.2
  slice 3 entries            1024    265.9    263.1    268.8     -0.6    132.4    130.3    134.7     -0.7
  slice 3 read data            64    263.0    261.0    264.8     -3.4    130.5    129.2    131.8     -2.6

Hold. The slices' write data took no delay cell: no hold buffer ends at an entry's data input, and 5 end at the
slices' scan inputs. The read path took 66, at the flops that hold the odd rows a cycle beside the buffer, which
the macro's long clock-to-output covered in ``cpb`` and a slice's read-data flop does not. The rest of the rise
over ``cpb`` lies in units that the placement moved: 509 chains end in the input stage (``cpb``: 323) and 151 in
the mode line that feeds the back end (28). By the hold-buffer check, 899 chains end at flop data inputs, 104 at
scan inputs and 4 at other inputs. 1,046 is 70% of the bar, within the specification's budget of the slices.

Congestion. ``make BLOCK=cpb_flopbuf congestion-picture`` (``cpb_flopbuf_congestion.png``):

::

  congestion: horizontal layers M2+M4+M6, 36.6 tracks a gcell of 0.570 um; mean 18.5%, max 73.7% at (40.8, 27.6) um,
      0.00% of gcells at 80% or more, 0.00% at 100% or more
  congestion: vertical layers M3+M5+M7, 33.6 tracks a gcell of 0.570 um; mean 20.1%, max 74.3% at (82.9, 71.0) um,
      0.00% of gcells at 80% or more, 0.00% at 100% or more

The macros' M6 crossing is gone with the macros, and no gcell reaches 80% on either set of layers. The slices'
selection shows as a field of 20 to 40% over the slice column, and the densest gcells lie in the gradient lanes
and the solver's south strip, under 75%.

Worst paths by unit. ``flow/speed_report.tcl`` at 889 ps with the flow's SS parasitics and a margin of 40 ps on
both final layouts:

::

  cpb_flopbuf: worst slack 21.1 ps, 152 endpoints under 40.0 ps (their slack summed: 5.0 ns)
  unit                         endpoints  worst ps     TNS ns  worst endpoint
  blend[*]                            15      27.9       0.52  blend[1].blend_lane.product_s30[21]$_DFF_P_/D
  front.accumulator                    9      26.1       0.31  front.accumulator.s_vd[19]$_DFF_P_/D
  front.input_stage                    6      28.8       0.20  front.input_stage.center_difference[134]$_DFF_P_/D
  front.lane_rows[*].gradient         40      24.4       1.34  front.lane_rows[2].gradient.weighted_x_s3[18]$_DFF_P_/D
  front.lane_rows[*].product           9      31.6       0.32  front.lane_rows[2].product.uv[15]$_DFF_P_/D
  mask_generator                      31      21.1       0.98  mask_generator.corners_s26[76]$_DFF_P_/D
  solver                              42      24.0       1.37  solver.ac_multiplier.high_product[21]$_DFF_P_/D

  cpb: worst slack 21.8 ps, 126 endpoints under 40.0 ps (their slack summed: 4.2 ns)
  blend[*]                            18      29.3       0.62  blend[3].blend_lane.product_s30[24]$_DFF_P_/D
  front.accumulator                    4      31.5       0.13  front.accumulator.s_uv[17]$_DFF_P_/D
  front.lane_rows[*].gradient         33      21.8       1.05  front.lane_rows[0].gradient.weighted_x_s3[17]$_DFF_P_/D
  front.lane_rows[*].product          15      26.6       0.52  front.lane_rows[1].product.uv[15]$_DFF_P_/D
  mask_generator                      16      27.3       0.51  mask_generator.weights[7]$_DFF_P_/D
  solver                              40      22.6       1.35  solver.af_multiplier.high_product[16]$_DFF_P_/D

No path runs through a slice among them: the slices' paths are a flop, a 16-to-1 selection and a flop. The
closest units are those of ``cpb``, within a few ps.

Lever: none; the first layout met every target of the flow.

The constraints. The first sign-off of this layout, before commit 664fd83, failed the sign-off's sdc check in both
modes (``cell 'fakeregfile_64x64' not found`` at the two derate lines of the macro). The derates now apply unless
``FLOP_BUFFER`` is set, which the flow takes from the block's settings and the sign-off from the modes' variables
of ``signoff/cpb_flopbuf.toml``. The released grades read the same constraints, and ``cpb`` rebuilt to the final
DEF of release 1.5 with them.

Sign-off of run 44, ``signoff run signoff/cpb_flopbuf.toml --record`` at commit 664fd83, on the final DEF with
MD5 a032afb6895989e620baabf8924d09e6:

::

  SIGNOFF PASS cpb_flopbuf: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

in 1,586 s (26 minutes). The macros check has nothing to judge ("the layout holds no macro"). Sign-off figures:
setup +24.6 ps (func, SS), hold +32.3, +19.1 and +10.3 ps at SS, TT and FF (func and shift), 21.7 mW on the
workload at TT with no macro term (13.9 mW internal, 7.7 mW switching, 4.9 mW of it in the clock network), static
IR drop 0.33% (2.29 mV), die 18,347.5 um2, 62,488 placed cells with 11,293 um2 of cell area, 63.9% utilization,
clock skew 19.7 ps and clock-pin slew 32.9 ps, router and DRC violations 0 (the DRC on 39 of the die's 192
windows). The one surviving mutant is that of every level, ``block_control.current_tag[1]`` stuck at 1.

The own checks on run 44's layout, ``make BLOCK=cpb_flopbuf project-checks check check-views check-views-fault
check-faults``, all passed: scan flush of the eight chains (seven of 2,247 flops and one of 2,241), four-state
reset of the synthesized and the routed netlist, fanout within 24 loads, SLVT 5.4%, 1,046 hold buffers, 63 spare
islands, the floorplan check at the derivative's bounds with the slices in their halves, the abstract equal to
``cpb``'s and the pin plan with it, the arcs of every port in views named ``cpb_flopbuf_ss`` and
``cpb_flopbuf_ff``, and every planted fault found, the slice fault (``make slice-fault``) among them. The report
lines are in ``signoff_report_1_6.txt``.

Run 45: slices in regions east of the centre line
-------------------------------------------------

The specification names one trial for slices set away from the macro pairs' place. Run 44's netlist, floorplan and
settings with ``SLICE_REGION := 4.0 40.0`` added to the block's settings, in a build folder of its own, to
placement: slices 0 and 1 in a region of the north half and slices 2 and 3 in one of the south half, from 81.2 to
117.2 um (4 to 40 um east of the centre line).

The slices took their regions, each within 482 to 518 um2, but the other units did not keep the data flow of
``cpb`` around them: the mask store moved into the west half between the front and the slices, and the blend lanes
to the east edge, 34 um beyond the slices that feed them (table above). Setup after placement fell from +20.3 to
+16.3 ps. The regions are not kept, and ``cpb_flopbuf`` is placed without them. The slices therefore stand 18 to 26
um west of the centre line, not where the macro pairs stood, with the data flow of ``cpb`` otherwise intact.

Run 46: first release run, not completed
----------------------------------------

A clean clone of commit 3989b42 (tagged ``v1.6``) in a folder of its own, with a fresh build folder and a copy of
the locked files beside the clone, on the machine of runs 44 and 45. ``make signoff`` started there at 00:16; from
the minute after, ``make BLOCK=NAME finish picture`` built the other six configurations in the same clone, one
after another (148 to 365 s each), so that the loop found them built. All seven final DEFs equalled those of the
table below. ``make signoff`` gave ``SIGNOFF PASS`` at ``cpb`` (29 checks) and ``cpb8`` (29 checks), with the own
checks passing, and the machine stopped during the sign-off of ``cpb_eco``, before any ``--release`` run; the build
folder was lost with it. Run 47 made the release run again from the start.

Run 47: release run
-------------------

The release run made again on a new machine (15 cores, 47 GB) by the same steps: a clean clone of commit 3989b42
(tagged ``v1.6``) in a folder of its own, with a fresh build folder and a copy of the locked files beside the
clone. ``make signoff`` started there at 01:40 and rebuilt ``cpb`` from synthesis; from 01:41, ``make BLOCK=NAME
finish picture`` built the other six in the same clone, one after another (``cpb8`` in 385 s, ``cpb_fast`` in 468
s, ``cpb_compact`` in 441 s, ``cpb_flopbuf`` in 321 s, ``cpb_eco`` in 180 s and ``cpb8_eco`` in 220 s), so that the
loop found them built and went straight to their sign-offs. The final DEFs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, MD5
     - Equal to
   * - ``cpb``
     - 218e54ef711ca3b5686d0121a4a8a328
     - release 1.5
   * - ``cpb8``
     - ff531677f48c01ee898604b535ec1586
     - release 1.5
   * - ``cpb_eco``
     - a351364f531860c73814b8d498ce6e10
     - release 1.5
   * - ``cpb8_eco``
     - ace37e3f076da0f2479c5d03fe2c783d
     - release 1.5
   * - ``cpb_fast``
     - 9e0b7bf70aefe93089695d1d5ba512e7
     - release 1.5
   * - ``cpb_compact``
     - 755a2008eb30813fade52e1dc24189c7
     - release 1.5
   * - ``cpb_flopbuf``
     - a032afb6895989e620baabf8924d09e6
     - run 44

The six released configurations' final DEFs equal release 1.5's byte for byte, and that of ``cpb_flopbuf`` equals
run 44's.

``make signoff`` ended with exit status 0 after 12,990 s (3 h 36 min), at 05:16. Each sign-off compared the lock
itself (3 of 3 items passed), and the project's own checks passed at every configuration: scan flush, four-state
reset of the synthesized and the routed netlist, broadcast fanout, SLVT share, hold buffers, spare cells, the
floorplan check, the ports' arcs and library names in both views with their faults, at ``cpb_compact`` the pin
plan against ``cpb``'s and at ``cpb_flopbuf`` the abstract and the pin plan against ``cpb``'s.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - Sign-off time (s)
     - ``--release``
     - ``--release`` time (s)
   * - ``cpb``
     - ``SIGNOFF PASS``, 29 checks
     - 1,785
     - ``SIGNOFF PASS``, 29 checks
     - 1,534
   * - ``cpb8``
     - ``SIGNOFF PASS``, 29 checks
     - 1,685
     - not run
     - -
   * - ``cpb_eco``
     - ``SIGNOFF PASS``, 30 checks
     - 1,248
     - not run
     - -
   * - ``cpb8_eco``
     - ``SIGNOFF PASS``, 30 checks
     - 1,887
     - not run
     - -
   * - ``cpb_fast``
     - ``SIGNOFF PASS``, 29 checks
     - 1,500
     - not run
     - -
   * - ``cpb_compact``
     - ``SIGNOFF PASS``, 29 checks
     - 1,420
     - not run
     - -
   * - ``cpb_flopbuf``
     - ``SIGNOFF PASS``, 28 checks
     - 1,834
     - ``SIGNOFF PASS``, 28 checks
     - 1,867

The sign-off times are those of each run's last check; those of ``cpb`` and ``cpb8`` ran beside the builds of
the other configurations. The checks not applicable were frozen (but at the two configurations of the metal-only
ECO), antenna, rebuilt, levels and faults, and at ``cpb_flopbuf`` also macros (the layout holds no macro).
``cpb_flopbuf`` passes one check more than in run 44: its record check, which run 44 wrote.

``signoff run signoff/NAME.toml --release --out build/signoff_release_NAME`` then ran at ``cpb_flopbuf`` and at
``cpb``, in the same clone, on the build that ``make signoff`` had signed off, each alone once the loop had ended
(05:16 to 06:14). Each gave the verdict of ``make signoff`` on the same checks.
The other five released configurations did not run ``--release`` in this release: with an empty pending list and
no release-only check, ``--release`` at a released level repeats the verdict of ``make signoff`` on the same build,
as runs 39 and 43 showed at every level, and their final DEFs are those of release 1.5, whose ``--release`` runs
(run 43) passed.

Against the records: the 16 figures that ``runs/signoff.csv`` holds for each configuration (latency, block
cycles, cells, areas, wire length, power, period, setup and hold slack, endpoints, exceptions and the latency
spread) are the same in the loop's report of each of the seven and in the ``--release`` reports of
``cpb_flopbuf`` and ``cpb``, to the six digits of the file. At ``cpb_flopbuf`` the report gives the README's
figures: die 18,347.5 um2 (154.440 x 118.800 um), 62,488 placed cells with 11,293 um2 of cell area, 63.9%
utilization, setup +24.6 ps (func, SS), hold +32.3, +19.1 and +10.3 ps at SS, TT and FF, 21.7 mW with no macro
term, IR drop 0.33% (2.29 mV), clock skew 19.7 ps and clock-pin slew 32.9 ps, router and DRC violations 0, 99.8%
of lines and branches and 29 of 30 mutants; ``make hold-buffers`` counts 1,046 and the spare-cell check 63
islands with 1,212 cells. The floorplan check found the chains of run 44 (seven of 2,247 flops and one of 2,241),
each slice of 1,088 flops in its half between the front's lanes and the blend lanes, 18.2 to 25.8 um west of the
centre line, and none spread.

The report lines are in ``signoff_report_1_6.txt``, after run 44's (the loop, in the order of ``make signoff``),
and ``release_report_1_6.txt`` (the two ``--release`` runs). Both keep, of each log, the lines that the sign-off
command and the project's own checks print, with the filter::

  grep -E '^(signoff 1\.|PASS  |FAIL  |N/A   |OPEN  |SIGNOFF |figures: |        note: |      [a-z]|check_floorplan: |faulty_view: |check_pin_plan|pin_plan)'

CI
--

``.ci/run`` from a clean clone of commit 3989b42 (tagged ``v1.6``), with an empty HOME and a minimal PATH, on the
machine of runs 44 and 45, with nothing else running:

::

  SKIP cpb_compact function: its design description equals cpb_eco's, whose function run stands for it
  PASS cpb_flopbuf function (918 s)
  PASS cpb_flopbuf early (775 s)
  33 passed, 0 failed, 1 skipped in 1048 s

The seventh configuration added five checks, and the skipped function run of ``cpb_compact`` took one away: 1,048 s
against 1,078 s for 28 checks at six configurations at release 1.5. The longest chains are the early sign-off
(716 to 775 s, after 140 to 159 s of placement) and the function checks (862 to 933 s).

``.ci/run`` again from a clean clone of commit bde8971 (the release run's records and the README; the code is that
of 3989b42), with an empty HOME and a minimal PATH, on the machine of run 47 after the release run, with nothing
else running:

::

  SKIP cpb_compact function: its design description equals cpb_eco's, whose function run stands for it
  PASS cpb_flopbuf function (1098 s)
  PASS cpb_flopbuf early (912 s)
  33 passed, 0 failed, 1 skipped in 1275 s

with 1,285 s for the whole of ``.ci/run``. That is 75 s over the aim of 20 minutes on this machine, whose
function checks took 1,047 to 1,110 s against 862 to 933 s on the machine of runs 44 and 45 for the same code, and
its early sign-offs 819 to 912 s against 716 to 775 s. The cause was not found: the sign-offs of run 47's loop
took no longer than those of run 43 on the earlier machine. No check was changed for it.
