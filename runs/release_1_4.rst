Release 1.4: the 1.25 GHz speed grade cpb_fast
===============================================

Release 1.4 adds ``cpb_fast``, the 4-lane block of revision 2 closed with ``clk_core`` at 800 ps in the outline
and with the pins of ``cpb``. The specification (Speed grade) derives its budgets. Every run below is at 8
threads. Setup and hold are the worst slacks of the flow's extraction after routing, at SS and FF. Sign-off
figures are marked as such.

Where the time goes
-------------------

``flow/speed_report.tcl`` times a final DEF at SS with the SPEF named by ``SPEED_SPEF`` and the constraints at
``CORE_PERIOD``, and groups the failing endpoints, or those under ``SPEED_MARGIN``, by unit. On the 1.3 layout of
``cpb`` (the final DEF of run 33, MD5 218e54ef...) with the parasitics of its sign-off:

::

  CORE_PERIOD=800 SPEED_DEF=build/cpb/flow/final.def SPEED_SPEF=build/signoff/cpb/parasitics/SS.spef \
      SPEED_REPORT=... openroad -no_init -exit flow/speed_report.tcl

  setup at the slow corner, clk_core period 800.0 ps, build/cpb/flow/final.def
  worst slack -63.2 ps, total negative slack -14.9 ns, 516 failing endpoints

  unit                         endpoints  worst ps     TNS ns  worst endpoint
  blend[*]                            62     -56.2      -1.95  blend[3].blend_lane.product_s30[24]$_DFF_P_/D
  front.accumulator                   28     -50.6      -0.58  front.accumulator.s_uv[17]$_DFF_P_/D
  front.input_stage                    7     -21.2      -0.09  front.input_stage.center_difference[117]$_DFF_P_/D
  front.lane_rows[*].gradient        114     -63.2      -3.84  front.lane_rows[0].gradient.weighted_x_s3[17]$_DFF_P_/D
  front.lane_rows[*].product          44     -55.1      -1.28  front.lane_rows[1].product.uv[15]$_DFF_P_/D
  mask_generator                     100     -58.1      -2.68  mask_generator.weights[7]$_DFF_P_/D
  solver                             161     -60.7      -4.52  solver.af_multiplier.high_product[16]$_DFF_P_/D

  unit                            slack   launch  capture     crpr stages  data delay by flavour (ps)
  blend[*]                        -56.2    279.5    231.8     18.6     20  LVT 320, RVT 273, SLVT 166
  front.accumulator               -50.6    273.4    241.0     13.8     19  LVT 491, RVT 240, SLVT 48
  front.input_stage               -21.2    273.7    240.1     17.3     21  LVT 556, RVT 0, SLVT 185
  front.lane_rows[*].gradient     -63.2    278.7    240.1      8.6     23  LVT 254, RVT 146, SLVT 367
  front.lane_rows[*].product      -55.1    275.1    236.8     24.8     20  LVT 235, RVT 420, SLVT 135
  mask_generator                  -58.1    285.0    234.5     19.0     18  LVT 266, RVT 26, SLVT 227
  solver                          -60.7    278.5    240.8     19.9     18  LVT 335, RVT 400, SLVT 55

  cells on paths under 0.0 ps: 15849 of 54963 (28.8%); by flavour LVT 7599, RVT 5367, SLVT 2879, other 4;
  all cells by flavour LVT 11057, RVT 39520, SLVT 4382, other 4

At 833 ps the same layout has a worst slack of -30.2 ps, a total negative slack of -2.8 ns and 229 failing
endpoints (solver 65, gradient lanes 67, mask generator 35, blend lanes 34, product lanes 23, accumulator 5). The
worst path of the mask generator starts at the read clock of macro 1, 50.5 ps after its capture clock. The other
units' worst paths start at flops. The specification turns these figures into the
budgets of the tree, the cells, the SLVT share, the area and the power.

First synthesis at 800 ps
-------------------------

``make BLOCK=cpb_fast synth`` at commit 50886b2 synthesized the patched copy of revision 2 at 800 ps and medium
effort. The counts of this report include the four macros, which the sign-off's count leaves out (49,402).

.. list-table:: Synthesis at both periods (areas include the four macros' 917.3 um2 of Liberty area)
   :header-rows: 1

   * - Netlist
     - Cells
     - Area
     - Standard cells
     - Estimate's slack
     - Flavours (LVT, RVT, SLVT)
   * - ``cpb`` at 889 ps (revision 1)
     - 47,833
     - 8,546.9 um2
     - 7,629.6 um2
     - 0 ps
     - 10,056, 37,210, 563
   * - ``cpb_eco`` at 889 ps (revision 2)
     - 47,928
     - 8,557.8 um2
     - 7,640.5 um2
     - +2 ps
     -
   * - ``cpb_fast`` at 800 ps
     - 49,406
     - 8,691.3 um2
     - 7,774.0 um2 (+1.7% over revision 2)
     - +4 ps
     - 12,846, 35,290, 1,266

The standard cells lie within the budget of 8,390 um2. A build at high effort, in a scratch folder and not laid
out, gave 46,992 cells and 8,530.8 um2 with the estimate's slack at 0 ps. The grade keeps medium, which met 800
ps in the first layout.

Two more builds in scratch folders, not laid out, tried a default flavour after the first layout had met the
clock. With every flavour but LVT barred (the clock gates of the RTL aside), synthesis gave 49,021 cells and
8,731.3 um2 with the estimate's slack at +3 ps, no better than the mixed netlist's +4 ps, and its standard cells
leak 51 uW at TT against 21 uW. With RVT alone barred, 99% of the cells came out SLVT, far over the 32% cap. The
grade keeps the mixed netlist, in which synthesis puts LVT and SLVT on the paths that need them.

Run 34: first layout
--------------------

Commit 50886b2 laid out the netlist above with the floorplan, placement, tree and repair of ``cpb``, at 800 ps.

::

  place: setup 16.1 ps, hold 2.7 ps
  cts: setup 13.0 ps, hold 7.8 ps
  global_route: setup 8.6 ps, hold 7.0 ps      (no overflow at the end of global routing)
  route: setup 8.6 ps, hold 8.9 ps             (0 router violations)
  eco: setup 12.6 ps, hold 9.6 ps

SLVT was 11.7% of cells, with 1,127 hold buffers and a utilization of 57.5% after placement and 58.5% at the end,
all within the budgets. The read clocks came 16.7 to 26.8 ps after the earliest flop that their read data feeds at SS.
The mask generator's worst path under 40 ps started at a flop (``base_y_copies_s25[7]``) and launched 39.3 ps
after its capture clock; the commit message of 1f6ae37 counts that path as a read clock's, which it was not. The sign-off's
slack and electrical checks passed on this layout at 800 ps; its clock and constraint checks were stopped, since
the next run overwrote the layout under them.

Run 35: read clocks ahead of their flops
----------------------------------------

Commit 1f6ae37 feeds the read clock gates two levels above the leaf buffers (``MACRO_READ_CLOCK_LEVELS`` = 2)
and bounds the tree's skew at 10 ps in place of 20.

::

  place: setup 16.1 ps, hold 2.7 ps
  cts: setup 14.0 ps, hold 8.6 ps
  global_route: setup 9.6 ps, hold -1.5 ps     (no overflow at the end of global routing)
  route: setup 9.6 ps, hold 9.0 ps             (0 router violations)
  eco: setup 13.6 ps, hold 8.5 ps

  read clock pin                            flops    pin SS  first SS   mean SS  diff SS    pin FF  first FF
  front.delay_buffer.macro[0].ram.macro/rclk     71     246.6     270.9     280.0    -24.3     120.5     136.0
  front.delay_buffer.macro[1].ram.macro/rclk     71     246.0     270.7     281.6    -24.7     119.9     135.9
  front.delay_buffer.macro[2].ram.macro/rclk     71     234.2     271.6     277.1    -37.5     113.6     136.3
  front.delay_buffer.macro[3].ram.macro/rclk     71     238.8     271.6     277.5    -32.8     115.7     136.3

Every read clock now comes 24 to 38 ps ahead of the flops that its data feeds, and the mask generator's worst path,
from macro 2's read data, launches 1.5 ps before its capture clock. SLVT was 14.0% of cells, with 1,068 hold
buffers and a utilization of 57.5% and 58.4%.
The sign-off's slack, electrical, clock and constraint checks (``--only slack,electrical,clocks,sdc``) passed:
setup +18.3 ps at SS, hold +8.5 ps at FF.

Paths under 40 ps of slack, with the flow's parasitics (``SPEED_MARGIN=40``):

::

  worst slack 13.9 ps, 212 endpoints under 40.0 ps (their slack summed: 6.5 ns)

  unit                            slack   launch  capture     crpr stages  data delay by flavour (ps)
  blend[*]                         16.8    281.0    235.2     12.9     18  LVT 385, RVT 110, SLVT 192
  front.accumulator                37.9    271.5    236.6     12.8     17  LVT 368, RVT 254, SLVT 54
  front.input_stage                27.2             234.4      0.0      0  (from the intra port)
  front.lane_rows[*].gradient      13.9    271.1    236.4     12.8     26  LVT 253, RVT 0, SLVT 448
  front.lane_rows[*].product       14.3    275.6    235.0     12.8     17  LVT 478, RVT 118, SLVT 98
  mask_generator                   21.0    234.2    235.7     18.4     16  LVT 178, RVT 63, SLVT 252
  solver                           15.6    279.3    239.5     25.0     22  LVT 349, RVT 66, SLVT 292

  cells on paths under 40.0 ps: 4259 of 56229 (7.6%); by flavour LVT 1847, RVT 430, SLVT 1978, other 4;
  all cells by flavour LVT 13239, RVT 35275, SLVT 7711, other 4

RVT is 63% of all cells in this count (61.9% with the spare cells left out) and 10% of the cells within 40 ps
of the clock. The near-critical cones are LVT and SLVT, and RVT lies off them. The datapath units' launch clocks still come 35 to 46 ps after their capture clocks,
13 to 25 ps of it given back as reconvergence pessimism, as the budget expected.

Run 36: an SLVT clock tree
--------------------------

Run 36 took the settings of run 35 with ``CTS_BUFFER_FLAVOUR`` = SL, in a scratch clone. Every tree buffer and
the macros' pin buffers are SLVT, to shorten the insertion delay.

::

  cts: mean arrival at SS 271.1 ps on clk_core (run 35: 310.8 ps)
  cts: setup 18.4 ps, hold 6.2 ps
  route: setup 6.5 ps, hold 8.6 ps
  eco: setup 9.2 ps, hold 8.6 ps

  unit                            slack   launch  capture     crpr
  blend[*]                         14.3    241.0    205.7     21.7
  front.accumulator                23.6    241.9    210.3     21.5
  front.lane_rows[*].gradient       9.6    242.7    211.9     11.1
  front.lane_rows[*].product       20.6    244.3    208.1      7.3
  mask_generator                   15.8    245.9    210.8     10.9
  solver                           16.9    238.0    213.4     11.1

The clock came about 40 ps earlier on average (310.8 to 271.1 ps) and the datapath units' launch-to-capture
differences fell by 3 to 15 ps. The read clocks' lead shrank to 14 to 26 ps, the worst slack fell by 4.4 ps, and
hold repair took 1,297 buffers in place of 1,068. SLVT fell to 12.8% of cells, the tree's own buffers included
(14.0% in run 35). The tree stays LVT.

Run 37: the skew bound
----------------------

Run 37 took the settings of run 35 with the tree's skew bound back at 20 ps, in a scratch clone. The final DEF
equals run 35's byte for byte (MD5 9e0b7bf7...). The tree builder holds its skew within both bounds, so the setting
was dropped (commit 410e7be) and the grade keeps the released tree settings.

Run 38: record
--------------

``make BLOCK=cpb_fast finish picture`` at commit 410e7be rebuilt the layout of runs 35 and 37 (the same final DEF),
and ``signoff run signoff/cpb_fast.toml --record`` judged it in 11 min 31 s:

::

  SIGNOFF PASS cpb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_latency_cycles=26 bench_block_cycles=1056 synth_cells=49402 die_area_um2=18347
    core_area_um2=17762 cell_area_um2=9362.5 wire_length_um=2.7497e+05 power_mw=43.285 period_ns=0.8
    setup_slack_ns=0.018314 hold_slack_ns=0.008536 timed_endpoints=56072 exceptions=11
    excepted_endpoints=292 max_delays_ns=13.6 latency_spread_cycles=0

The IR drop is 1.58%, the leakage 0.61 mW of the 43.3 mW and the sign-off's clock skew figure 29.1 ps. The DRC
ran on 39 of the die's 192 windows, and the rtl check rests 991 of 41,577 compare points on random cycles, as at
``cpb``. The project's own checks passed on the layout: scan flush of all eight chains, four-state reset of both netlists, fanout, SLVT 14.0%, 1,068 hold
buffers, 63 spare islands with 1,212 cells, the floorplan check at the grade's bounds (57.5% and 58.4%), the
abstract equal to ``cpb``'s, every port's arcs in both views with the libraries ``cpb_fast_ss`` and
``cpb_fast_ff``, and every planted fault, the new utilization fault among them.

.. list-table:: Budgets against run 38 (sign-off figures where the sign-off has them)
   :header-rows: 1

   * - Item
     - Budget (Speed grade)
     - Run 38
   * - read clocks against their flops at SS
     - at or before the earliest flop
     - 24.3 to 37.5 ps ahead (flow's extraction)
   * - datapath launch less capture
     - 0 to 7 ps recovered
     - none recovered (35 to 46 ps, 13 to 25 ps of it pessimism given back)
   * - setup at SS
     - 0 or more
     - +18.3 ps
   * - SLVT share
     - at most 20% (cap 32%)
     - 14.0%
   * - standard cells of the 800 ps netlist
     - at most 8,390 um2
     - 7,774.0 um2
   * - utilization after placement, at the end
     - 53 to 62%, 50 to 66%
     - 57.5%, 58.4%
   * - workload power at TT
     - about 45 mW, at most 50
     - 43.3 mW (estimate)
   * - hold buffers
     - at most 1,500
     - 1,068

No placement region was used, since no unit's paths failed at any stage after placement and so the records
show no unit whose placement spread costs slack. No timing exception was added for the grade.

Run 39: release run
-------------------

A clean clone of commit 6a30868 (tag ``v1.4``), with ``build/`` a link to an empty folder and a copy of the
locked files beside it, ran ``make signoff``. It rebuilt all five configurations from the RTL to GDS and the
hand-off views, and ran the sign-off command and the project's own checks on each, in 4,402 s (73 minutes):

::

  SIGNOFF PASS cpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on each of the five, and each record check compared its figures with ``runs/signoff.csv``
within 2%. The final DEFs against release 1.3 (the rebuild of f76bb47) and run 38:

.. list-table:: Final DEFs of the release run
   :header-rows: 1

   * - Configuration
     - MD5
     - Against
   * - ``cpb``
     - 218e54ef711ca3b5686d0121a4a8a328
     - equal to release 1.3
   * - ``cpb8``
     - ff531677f48c01ee898604b535ec1586
     - equal to release 1.3
   * - ``cpb_eco``
     - a351364f531860c73814b8d498ce6e10
     - equal to release 1.3
   * - ``cpb8_eco``
     - ace37e3f076da0f2479c5d03fe2c783d
     - equal to release 1.3
   * - ``cpb_fast``
     - 9e0b7bf70aefe93089695d1d5ba512e7
     - equal to runs 35, 37 and 38

The figures of ``cpb_fast`` equal run 38's. Its mutant survivors are those of ``cpb`` (a stuck bit of the
subblock tag and a buffer macro's write enable stuck at 1), and its rtl check rests 991 of 41,577 compare points
on random cycles.

Then ``signoff run signoff/NAME.toml --release`` ran at each configuration alone, one after another, so that no
two sign-off runs shared the machine's memory:

::

  SIGNOFF PASS cpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          637 s
  SIGNOFF PASS cpb8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults         831 s
  SIGNOFF PASS cpb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              640 s
  SIGNOFF PASS cpb8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults             858 s
  SIGNOFF PASS cpb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     630 s

Every figure of the README was compared with this run's reports. The whole run, clone to the last release
verdict, took from 03:39 to 05:53 UTC.

The report lines are in ``signoff_report_1_4.txt`` (``make signoff``) and ``release_report_1_4.txt``
(``--release``).
