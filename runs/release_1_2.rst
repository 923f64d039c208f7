Release 1.2: the 8-lane grade cpb8 beside cpb
=============================================

Release 1.2 adds the 8-lane grade as a second hard macro, ``cpb8``, built from the same RTL, constraints and
flow as ``cpb``, with an outline of its own. The flow now holds its stage scripts once and a settings file for
each block in ``flow/blocks``, and ``make BLOCK=cpb8`` builds the new block in ``build/cpb8``. Both runs below
are at 8 threads.

Run 22: cpb after the split
---------------------------

The split had to leave ``cpb`` where release 1.1 put it. ``make BLOCK=cpb finish`` from commit 6726b56 rebuilt it
from the RTL, and every file of the flow came out equal, byte for byte, to those of run 21 (the release run of
1.1 repeated from a clean clone of 46bb02b, whose flow inputs are those of the release commit 837fd3a):

::

  build/cpb/synth/cpb.v           equal
  build/cpb/flow/floorplan.def    equal
  build/cpb/flow/place.def        equal
  build/cpb/flow/final.def        equal  (MD5 2b67be9b70e6e3f4949bbea01fcff33f)
  cpb.v cpb.lef cpb_ss.lib cpb_ff.lib cpb_ss.spef cpb_func.sdc   equal

So ``cpb`` keeps the layout, figures and record of release 1.1.

Run 23: first layout of cpb8
----------------------------

Synthesis of ``cpb8`` counted 64,548 cells with the four macros (64,544 without them, the sign-off's count),
15,668 of them registers, and 10,734.7 um2. With the flops at the
size of their scan twins and the four macros the netlist needs 11,895.4 um2, which at 54% and a 1.3:1 die gives
482 rows of 3,145 sites inside the 1.08 um margin: a die of 171.990 x 132.300 um at 53.8% (commit 302beb5). Run
10's netlist had needed 11,764 um2 and a die of 171.288 x 131.760 um.

The floorplan is that of ``cpb`` scaled: one band of pins for each of the eight lanes on the west and east edges,
the macro pairs back to back on the north and south edges 4 um east of the centre line, and the pin sides,
reserved M7 tracks and power grid of ``cpb``. The flow went from synthesis to the hand-off views without a
change, and each stage was judged before the next:

::

  place: setup 22.3 ps, hold 3.2 ps
  cts: mean arrival at SS 299.4 ps on clk_core, 84.7 ps on clk_reg
  cts: 9 buffers ahead of the clk_reg tree, mean arrival at SS 315.1 ps against 299.4 ps on clk_core
  cts: setup 16.0 ps, hold 8.1 ps
  route: setup 8.1 ps, hold 9.3 ps     (no overflow at the end of global routing, 0 router violations)
  eco: setup 11.8 ps, hold 9.2 ps

The macro clock pins after the ECO, against the flops of the nearest leaf:

::

  macro clock pin (driver)          nearest leaf net            pin SS flops SS diff SS  pin FF flops FF diff FF
  macro[0]/wclk (clkbuf_macro_0)    clknet_leaf_158_clk_core     294.5   285.9    +8.6   143.7   143.2    +0.6
  macro[1]/rclk (clkbuf_macro_3)    clknet_leaf_158_clk_core     298.0   285.9   +12.1   145.7   143.2    +2.5
  macro[2]/wclk (clkbuf_macro_4)    clknet_leaf_134_clk_core     285.2   273.6   +11.6   139.8   137.9    +1.9
  macro[3]/wclk (clkbuf_macro_6)    clknet_leaf_173_clk_core     285.5   279.2    +6.3   137.9   136.3    +1.7

The other four pins lie between these. The north-east macro's pins arrive up to 12.1 ps after their flops at
SS, which is inside the 20 ps skew target of the tree, and its read data paths pass the sign-off.

``make BLOCK=cpb8 signoff-block`` on commit 88cc992 then passed every check of the sign-off but the record, which
has no ``cpb8`` rows until the first ``--record``, and every own check passed on the same layout:

::

  SIGNOFF FAIL cpb8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan flush of every chain in build/cpb8/flow/cpb8.v
  PASS  four-state reset of build/cpb8/flow/cpb8.v
  PASS  offset and mode copy registers within 24 loads in build/cpb8/flow/final.def
  PASS  SLVT share within 32% in build/cpb8/flow/final.def
  PASS  at most 11% hold buffers in build/cpb8/flow/cpb8.v
  PASS  every port with its arcs in both Liberty views

Its figures against run 10, the last 8-lane layout, which had neither the gated macro clocks nor the chains by
clock gate nor the delay cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 23
   * - cells after synthesis
     - 63,069
     - 64,544
   * - die
     - 171.288 x 131.760 um
     - 171.990 x 132.300 um
   * - setup slack, func SS
     - +17.9 ps
     - +15.2 ps
   * - hold slack, FF
     - +9.8 ps
     - +9.1 ps
   * - hold buffers (bar: 11% of 15,662 scan flops, 1,722)
     - 985
     - 1,043
   * - power, workload at TT (estimate)
     - 61.4 mW
     - 58.6 mW, of which 30.7 mW in the four macros
   * - static IR drop, worst rail
     - not noted
     - 2.24%
   * - clock skew (sign-off figure, no limit)
     - not noted
     - 30.0 ps
   * - SLVT share
     - not noted
     - 9.3% of 70,832 cells
   * - coverage, lines and branches
     - not noted
     - 99.8%
   * - mutants, general and control
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20

The macros take 30.7 mW of the 58.6 mW. At 8 lanes they are written and read in every cycle of a strip, so their
clock gates save only in the gaps between strips and blocks.

Three mutants survived the 8-lane bench in this run. The first (``write_status`` loaded on a read of the status
register) now fails the configuration run, since the bench drives ones on ``reg_wdata`` during reads. The other
two stay, within the bar, and no legal stimulus shows them at the ports:

- the clock of one mask store group's gate inverted. The group's write moves half a cycle, inside a window that
  no chroma block reads, since the chroma blocks follow the luma block that writes it;
- the reset value of the accumulator's ``start`` inverted. It adds one solve of zeroed sums after reset, whose
  offsets expire within 8 cycles, about 19 cycles before the first column reaches the blend stage.

Run 24: release
---------------

Run 24 was ``make signoff`` from a clean clone of commit 8d0d352, with a fresh build folder, at 8 threads. It
rebuilt both blocks from the RTL. ``cpb``'s final DEF came out equal to release 1.1's byte for byte (MD5
2b67be9b70e6e3f4949bbea01fcff33f), and ``cpb8``'s equal to run 23's (MD5 d6b2d7f32ef983e5562064938b722d3a). The
sign-off gave ``SIGNOFF PASS cpb: 29 passed`` and ``SIGNOFF PASS cpb8: 29 passed``, each with its record within
the 2%, and every own check passed on both layouts. The make took 48 minutes for both blocks. Then ``signoff run signoff/cpb.toml --release`` and
``signoff run signoff/cpb8.toml --release`` on that build gave ``SIGNOFF PASS cpb: 29 passed`` and ``SIGNOFF PASS
cpb8: 29 passed`` under the release bars, with the same figures. The
report lines are in ``signoff_report_1_2.txt`` (``make signoff``) and ``release_report_1_2.txt`` (``--release``).

Continuous integration at both levels
-------------------------------------

``make test`` now runs each block's checks beside the other's: the lock, design, bench, coverage and mutants
checks, the flow through global placement with the floorplan and scan script, the early sign-off, equivalence of
the placed netlist and the own checks. ``.ci/run`` from a clean clone of commit 405963e, with an empty home
folder and a minimal path, on this machine (15 cores):

::

  PASS model-test (1 s)
  PASS cases-check (16 s)
  PASS cpb place (51 s)
  PASS cpb8 place (57 s)
  PASS cpb check (16 s)
  PASS cpb8 check (21 s)
  PASS cpb function (257 s)
  PASS cpb early (226 s)
  PASS cpb8 function (301 s)
  PASS cpb equiv (22 s)
  PASS cpb project-checks (8 s)
  PASS cpb8 early (267 s)
  PASS cpb8 equiv (29 s)
  PASS cpb8 project-checks (10 s)
  14 passed, 0 failed in 401 s

The run took 401 s in all against the aim of about 20 minutes.
