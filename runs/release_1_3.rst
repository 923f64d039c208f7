Release 1.3: spare cells and revision 2
=======================================

Release 1.3 puts islands of spare gates into the base layouts of both grades and signs them off, then makes
revision 2 of both macros as a metal-only ECO on those bases, with a sign-off configuration of its own for each.
Every run below is at 8 threads, on the machine of the earlier records.

Run 25: spare cells in cpb
--------------------------

The islands go in at the floorplan, after the taps, the power grid and the M7 blockages, and are fixed and marked
dont-touch. The specification (Spare cells) derives the grid, the mix and the control area. The floorplan report:

::

  spare cells: 63 islands (30 over the control area), 1212 cells, every sampled point within 13.9 um

The flow closed with the islands in place and without a change of any other setting. Every stage against its
figure in release 1.1, whose layout release 1.2 kept:

::

  place: setup 14.1 ps, hold 2.9 ps
  cts: setup 17.9 ps, hold 7.6 ps
  route: setup 13.4 ps, hold 9.4 ps     (no overflow at the end of global routing, 0 router violations)
  eco: setup 21.6 ps, hold 8.5 ps       (1.1: setup 24.3 ps, hold 10.7 ps)

Run 26: spare cells in cpb8, first control area
-----------------------------------------------

The control area of ``cpb8`` was first taken from the flops of the control logic in the 1.2 layout, which lay
within 48.5 um of the west edge, with a strip 52 um wide. The new placement put two block-control copy registers
at x 53.5 and 58.4 um and the core reset synchronizer at (65, 53) um, outside the strip, and the spare-cell check
found three registers with fewer than 15 two- and three-input gates within 10 um. The strip was widened to 66 um
from the west edge, the layout's own spread with a margin, and the flow was run again.

Run 27: spare cells in cpb8
---------------------------

::

  spare cells: 14.5 um from an island at 109.0 131.0, island added
  spare cells: 14.5 um from an island at 157.0 131.0, island added
  spare cells: 14.5 um from an island at 133.0 131.0, island added
  spare cells: 93 islands (55 over the control area), 1907 cells, every sampled point within 13.7 um
  place: setup 8.1 ps, hold 3.7 ps
  cts: setup 20.8 ps, hold 6.4 ps
  route: setup 16.1 ps, hold 11.4 ps    (no overflow, 0 router violations)
  eco: setup 21.4 ps, hold 11.4 ps      (1.2: setup 11.8 ps, hold 9.2 ps)

The block control of this layout reaches x 53.1 um, and the synchronizers came back to x 25 to 28 um.

Sign-off of both bases
----------------------

``signoff run signoff/cpb.toml --record`` and the same for ``cpb8`` on the layouts of runs 25 and 27 (commit
748f9b4, which froze the bases):

::

  SIGNOFF PASS cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cpb8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, the floorplan check, the views check and every planted fault passed on both, among them
the spare-cell check:

::

  PASS  spare-cell islands, ties, cover and control area in build/cpb/flow/final.def
        islands: 63, 30 of them with four-input gates, 1212 spare cells, 2.26% of 53747 placed design cells
  PASS  spare-cell islands, ties, cover and control area in build/cpb8/flow/final.def
        islands: 93, 55 of them with four-input gates, 1907 spare cells, 2.66% of 71797 placed design cells
  PASS  spare faults (two islands moved onto a third, a gate made SLVT, an input off its tie) found

The sign-off's structure check saw no constant or open output of the spare cells that it judges, so the
configurations need no entry for them.

.. list-table:: Bases against release 1.2 (sign-off figures; power, IR drop and the macro paths are estimates)
   :header-rows: 1

   * - Figure
     - ``cpb`` 1.2
     - ``cpb`` 1.3
     - ``cpb8`` 1.2
     - ``cpb8`` 1.3
   * - setup slack, SS
     - +31.0 ps
     - +25.8 ps
     - +15.2 ps
     - +32.8 ps
   * - hold slack, SS, TT, FF
     - +32.2, +18.0, +10.2 ps
     - +27.3, +14.8, +4.6 ps
     - +29.2, +17.8, +9.1 ps
     - +33.7, +20.0, +11.4 ps
   * - hold buffers (bar)
     - 1,110 (1,500)
     - 748 (1,500)
     - 1,043 (1,722)
     - 1,357 (1,722)
   * - placed cells, utilization
     - 53,416, 57.2%
     - 54,959, 57.9%
     - 70,832, 56.8%
     - 73,704, 57.8%
   * - spare cells
     - none
     - 1,212
     - none
     - 1,907
   * - SLVT share
     - 9.7%
     - 8.2%
     - 9.3%
     - 9.3%
   * - power at TT
     - 39.6 mW
     - 40.1 mW
     - 58.6 mW
     - 59.7 mW
   * - IR drop, VDD and VSS
     - 1.48%, 1.35%
     - 1.49%, 1.35%
     - 2.24%, 2.22%
     - 2.24%, 2.22%
   * - port registers from the mean clock arrival
     - 5.7 ps
     - 7.4 ps
     - 13.9 ps
     - 6.9 ps
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The hold slack of ``cpb`` at FF is thinner, on the path from ``scan_in[5]`` to a mask-store flop, which passes
through no spare cell. The SLVT share counts the design's cells without the spare cells, which are all RVT.

Runs 28 to 32: the metal-only ECO
---------------------------------

``eco/metal_eco.tcl`` reads the base's final database, picks for each gate of the grade's connection table the
nearest free spare of its kind, moves its inputs off the tie nets and its output onto a new net, moves the base
pins that the table names, and routes the touched nets again. It fails before it saves if a cell changed, a
neighbour's wire moved beyond the area it copied, or a violation remains.

Run 28 (routing method, on a scratch copy of the 1.2 layout of ``cpb`` with a few spare cells placed by hand, not a
project layout): with the touched nets' wires destroyed inside an incremental global route, the router also moved
a patch of one untouched net (``_015333_``) to make room. Neither dont-touch marks on every other net nor routing
the touched nets first stopped it, and holding the moved neighbours as special-net obstructions diverged (1, 2, 10
and then 26 nets moved, with 17 violations). The script therefore copies every wire near the touched nets before
routing and puts back any neighbour that the router moved where the old wire stays clean.

Run 29 (``cpb``, first table, on the base of run 25): the all-ones test was one NOR2 on the end of the
incrementer's carry chain and the output of bit 31, with an AOI31 and an inverter into the hold term, three gates.
The chain's end arrives at 887 ps, and the new path missed setup by 151.5 ps at SS. The timing repair had also
rebuilt the hold term that the first table named, so no name of a repair cell could stand in a table.

Run 30 (``cpb``, the table as released): the all-ones test is a tree of its own from the chain's early end and
the flops of ``count[31:13]``, and the hold term's "no error event" input becomes "no error event or all ones"
through one OAI21. The table names nets by synthesis or by a register's pin only.

::

  gate count_ones_0_15: spare spare_i003_nor4_0 (NOR4xp75_ASAP7_75t_R) of island spare_i003, 0.6 um from its loads
  gate count_ones_20_23: spare spare_i006_nor4_0 (NOR4xp75_ASAP7_75t_R) of island spare_i006, 13.8 um from its loads
  gate identifier_bit_1: spare spare_i000_nand2_2 (NAND2xp5_ASAP7_75t_R) of island spare_i000, 6.8 um from its loads
  pin _052674_/C: _015338_ -> spare_i003_low_0
  neighbouring wires moved by the router and put back 0
  router violations 0, after the wires were put back 0 in the touched regions
  cells added, removed, moved or resized 0
  before  ss setup 21.6 ps  ss hold 29.1 ps  ff setup 290.8 ps  ff hold 4.7 ps
  after   ss setup 21.6 ps  ss hold 29.1 ps  ff setup 290.8 ps  ff hold 4.7 ps

The worst setup path through a new gate, ``error_count[3]`` to ``error_count[16]``, has 98.9 ps of slack at SS,
and the worst hold path, ``error_count[1]`` to ``read_hold[1]``, 62.2 ps at FF.

Run 31 (``cpb8``, first table): the table moved only the hold term's input, and a random-vector simulation of
the ECO netlist against the patched RTL failed, since bit 30 of ``cpb8`` reads "no error event" straight into its
input multiplexer.

Run 32 (``cpb8``, the table as released): the table moves every reader of that net. The address-zero decode has
no net of its own in ``cpb8``, so a NOR2 forms it for bit 1.

::

  gate count_ones_20_23: spare spare_i005_nor4_0 (NOR4xp75_ASAP7_75t_R) of island spare_i005, 14.5 um from its loads
  gate identifier_read_n: spare spare_i000_nand4_0 (NAND4xp75_ASAP7_75t_R) of island spare_i000, 1.2 um from its loads
  pin _108673_/A3: _016824_ -> eco_count_no_step
  pin remap7722/C: _016824_ -> eco_count_no_step
  pin _070651_/B1: _016778_ -> spare_i005_low_0
  router violations 0, after the wires were put back 0 in the touched regions
  cells added, removed, moved or resized 0
  before  ss setup 21.4 ps  ss hold 33.3 ps  ff setup 282.9 ps  ff hold 11.4 ps
  after   ss setup 21.4 ps  ss hold 33.3 ps  ff setup 282.9 ps  ff hold 11.4 ps

.. list-table:: The ECO of each grade
   :header-rows: 1

   * - Figure
     - ``cpb_eco``
     - ``cpb8_eco``
   * - spare gates used
     - 12 (3 NOR4, 3 NOR3, 3 NAND3, INV, OAI21, NAND2)
     - 13 (3 NOR4, 3 NOR3, 2 NAND3, INV, OAI21, NOR2, NAND4, NAND2)
   * - base pins moved
     - 3
     - 4
   * - nets rerouted (goal)
     - 48 (48)
     - 50 (50)
   * - untouched nets whose wiring changed
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - worst path through a new gate, setup at SS and hold at FF
     - +98.9 ps, +62.2 ps
     - +106.5 ps, +62.0 ps

The connection tables name the moved readers of ``cpb8`` through the net, so the timing repair's ``remap7722``
appears only in the report.

CI
--

``make test`` now also runs the lock, design, bench, coverage and mutants checks at ``cpb_eco`` and ``cpb8_eco``,
on the patched copy, beside the four function runs and the two flows it ran before. Its first run failed at
``cpb8_eco``: the two revision 2 blocks checked the patched copy at the same moment, and one removed the other's
sum file. The copy is now made once before the blocks start, and each make writes its sum to a file of its own.
From a clean clone of 292beb5 with an empty HOME and a minimal PATH, ``.ci/run`` then passed all 16 checks in
414 s (6 min 55 s), with the release run's first flow on the same machine, against the aim of about 20 minutes:

::

  PASS cpb function (288 s)
  PASS cpb_eco function (293 s)
  PASS cpb8 function (315 s)
  PASS cpb8_eco function (326 s)
  16 passed, 0 failed in 414 s

Run 33: the release run
-----------------------

``make signoff`` ran from a clean clone of 292beb5 (tag ``v1.3``) with ``build/`` a fresh link under /var/cache,
beside a copy of the shared folder for the lock. It rebuilt both bases from the RTL to GDS and the hand-off views,
made both ECOs on them, and ran the sign-off and the project's own checks at all four configurations, in 3,945 s
(66 minutes) at 8 threads, with at most 13.3 GB in one process.

The sign-off of ``cpb8`` in that run stopped after its coverage check without a verdict: the kernel ended it for
want of memory, because a ``--release`` run of ``cpb`` had been started beside it. Its own checks passed, and
``make signoff`` ended with exit 2. ``make BLOCK=cpb8 signoff-block`` was then run alone on the same build, which
redid nothing of the layout, in 1,025 s, and passed. Every ``--release`` run was then made alone, one after the
other.

::

  SIGNOFF PASS cpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cpb8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of each of the four equals that of runs 25, 27, 30 and 32 byte for byte, and the abstract of each
revision 2 equals its base's. Every own check passed at each configuration, with every planted fault found. The
lines are in ``signoff_report_1_3.txt``, which holds the sign-off's and the own checks' lines of the logs (those
that begin with ``signoff``, ``PASS``, ``FAIL``, ``N/A``, ``SIGNOFF``, ``figures:`` or a note).

``signoff run signoff/NAME.toml --release`` on that build, each run alone once ``make signoff`` had finished with
it (the lines are in ``release_report_1_3.txt``):

::

  SIGNOFF PASS cpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (910 s)
  SIGNOFF PASS cpb8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (882 s)
  SIGNOFF PASS cpb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults            (646 s)
  SIGNOFF PASS cpb8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults           (892 s)

The ``--release`` run of ``cpb`` was the one that ran beside the sign-off of ``cpb8``, and it passed. Every figure
of the README's targets table was compared with this run's reports and the hand-off views that it built, and each
equals the figure of the runs that recorded it.
