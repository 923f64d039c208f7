Sign-off at four lanes
======================

Run 16 was a full ``make signoff`` from a clean clone of commit 0f29d07, beside
a copy of the specification's locked limits, at 8 threads: synthesis of the
frozen RTL, the flow on the frozen outline to the ECO and the hand-off views,
then the sign-off command and the project's own checks. The flow repeated run
15 to the picosecond (placement +10.3 ps, ECO setup +13.4 ps and hold +10.2
ps). The report lines of the release run below, which gave the same figures,
are in ``signoff_report.txt``.

The sign-off command passed 28 checks and failed one:

::

  FAIL  record       8 of 18 items passed, 0 s
          fail bench_block_cycles: 1056, recorded as 528 (within 10.6)
          fail bench_latency_cycles: 26, recorded as 24 (within 0.48)
          fail cell_area_um2: 9549.2, recorded as 11773 (within 235)
          ...
  SIGNOFF FAIL cpb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
  levels, faults

The record still held run 10's figures of the 8-lane block, which the 4-lane
block was built to move. It was renewed from this layout with
``signoff run signoff/cpb.toml --only bench,size,placement,routing,power,slack,exceptions,goals,record --record``,
the checks that give the recorded figures, and committed the new
``signoff.csv``. The project's own checks all passed on the same layout: scan
flush of all eight chains, four-state reset of the synthesized and final
netlists, the offset and mode copies (at most 23 loads over 934 copy
registers), the SLVT share (9.6%), the floorplan and free M7 tracks, and the
ports' arcs in both timing views with its fault case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
   * - setup slack, func SS
     - +20.8 ps, from the read data of buffer macro 2 into the mask weights
       (an estimate, since it rests on the macro's typical-only model)
   * - hold slack, SS, TT and FF
     - +29.9, +17.8 and +8.8 ps, func and shift
   * - shift setup
     - +4.67 ns
   * - recovery and removal of ``rst_core_n``
     - +326 ps and +56 ps
   * - port registers against the mean clock arrival
     - 5.5 ps at SS (bar 44.45 ps)
   * - clock tree
     - 29.4 ps slew at TT, 15.1 ps skew, 260 ps insertion at SS
   * - IR drop
     - 2.42% VDD, 2.20% VSS, at macro 3 (estimate)
   * - power, workload at TT
     - 53.9 mW, 32.8 mW of it in the macros (estimate)
   * - cells
     - 47,982 after synthesis, 58,139 placed
   * - utilization
     - 59.4% final
   * - wire length
     - 290,268 um, 11,761 um of it on M7
   * - DRC and LVS
     - 0 violations, the deck on 39 of the die's 192 windows; 0 opens and
       shorts of 62,366 nets
   * - rtl check
     - 988 of 41,569 compare points rest on 20,000 random cycles
   * - coverage
     - 99.8% of lines, 99.8% of branches
   * - mutants
     - 28 of 30 caught, 17 of 20 in control logic

Hold buffers
------------

The flow put in 5,067 hold buffers over the clock tree, routing and the ECO.
Of the 4,205 chains of them, 3,443 end at a scan input, 1,677 of those in the
mask store. The chains are stitched by placement, so a chain passes from flop to
flop across the clock gates of the mask store's 256 groups and of the
pipeline stages, whose gated clocks reach the flops at different times, and
the fast corner needs padding between the output of one flop and the scan
input of the next. The buffers cost about 4% of the cell area and no setup
slack. Ordering each chain by clock gate would save most of them, which was left
for a later layout.

Mutants that survive
--------------------

Run 16 caught 28 of 30 mutants over all modules and 17 of 20 in control logic,
within the bars of 85% and 70%.

The three control survivors load the block's type, mask type and wedge
inter-intra flag from the descriptor register when no block starts. That
register takes the descriptor of every column with ``pred_start``, an early
column's too, so they show only when an early column with ``pred_start``
carries a different descriptor in the middle of a block. The early-column run
now has such columns inside a difference-weighted, an inter-intra and a wedge
block, each with a descriptor unlike its block's in every mode field (commit
370f12d). It passes on the RTL and fails on each of the three mutants on the
simulator (11, 30 and 30 errors).

Two survivors remain, each unobservable at the ports under legal stimulus:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - subblock tag bit 1 stuck at 1
     - A column takes offsets only while they are valid, 16 cycles from
       their load, and only columns of the same subblock reach the blend
       stage in that time, because the next subblock's columns come at least
       16 cycles after the last one. A tag with one bit stuck is still the
       same for a subblock's columns and its offsets, so the tags never
       decide.
   * - write enable of buffer macro 2 stuck at 1
     - The macro is also written in idle cycles. Each address is written
       once every 64 cycles and read 28 cycles after a column's write, so
       an idle write never reaches an entry that is read for an output
       column.

Release run
-----------

Run 17 was the release run of commit 848beeb, which holds the renewed record
and the early-column test above, tagged ``v1.0``. ``make signoff`` from a clean
clone with a fresh build folder, beside a copy of the locked limits, rebuilt
the block from the RTL to the hand-off views at 8 threads and ended in
``SIGNOFF PASS cpb: 29 passed``. Every figure equals run 16's (setup +20.8 ps,
hold +8.8 ps, 47,982 cells, 1,056 cycles per block, 53.9 mW), and the record
passed 18 of 18 items. The bench now catches 28 of 30 mutants and all 20 in
control logic, with the two survivors above. The project's own checks all
passed on the same layout. Then ``signoff run signoff/cpb.toml --release`` on
that build gave ``SIGNOFF PASS cpb: 29 passed`` under the release bars, with the same figures; its report lines are in ``release_report.txt``.
