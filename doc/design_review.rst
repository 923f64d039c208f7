Design review
=============

Before any design work, the plan was reviewed by readers who had no part in it
and who were given only the requirements and the plan. Each reader hunted one
kind of fault: ordinary operation, limits with errors and mode changes, or
budgets. They worked concrete cases through the plan step by step and reported
only faults that they could show with a failing case. Findings that two readers
made are merged. The plan was then fixed, and the fixes stand in the
specification. A second reading of the specification, by reading only, found
the cases S1 to S4, which were fixed in the same way.

When the block was taken to four lanes, the plan's derivation for four lanes
was reviewed in the same way by one reader, given only the requirements, the
plan and the sign-off limits, who hunted faults of all three kinds. The
findings that held are L2 to L4, and two other points needed no change. A
reading of the landed 8-lane repository, with no flow run, found the cases W1
to W7.

A reading of release 1.0 (commit 848beeb) and its sign-off reports found two
kinds of waste, V1 and V2, which release 1.1 removes. Its plan was then read
by one reader, given the requirements, the whole plan and the released
repository, who hunted faults of all three kinds in the change and found P1
and P2.

Release 1.2 adds the 8-lane grade, ``cpb8``, as a second hard macro. Its plan
was read by one reader, given the requirements and the whole plan, who hunted
faults of all three kinds in the new level. The reader found no fault in the
8-lane hardware itself, and the four findings D1 to D4 concern how the new
level is locked, judged and tested.

Release 1.3 puts spare-cell islands into the base layouts of both grades and
makes revision 2 as a metal-only ECO on them. Its plan was read by one reader,
given the requirements, the whole plan and the released repository, who
hunted faults of all three kinds in the change and synthesized the register
logic alone to see how the counter is built. Two findings held, E1 and E2.
A third, E3, did not hold and is kept with the reason.

Release 1.4 adds ``cpb_fast``, the 4-lane block of revision 2 closed at
1.25 GHz in the outline and with the pins of ``cpb``. Its plan was read by one
reader, given the requirements, the whole plan, the draft limits of the grade,
the released repository and a timing of the 1.3 layout of ``cpb`` at 800 and
833 ps, who hunted faults of all three kinds and recomputed the timing gaps,
the clock's share of them, the power scaling, the outline and the port
budgets. Five findings held. They carry the plan review's names S1 to S5 and
stand last in the table, after E3, marked with the release. The earlier rows
S1 to S4 are those of the second reading of the specification.

Release 1.5 adds ``cpb_compact``, the 4-lane block of revision 2 at 1.125 GHz
in an outline of its own, 85% of the area of ``cpb``. Its plan was read by one
reader, given the requirements, the whole plan, the draft limits of the
derivative and the released repository, who hunted faults of all three kinds
and recomputed the outline, rows, sites, aspect, pin pitches, M7 tracks, IR
drop and power. Three findings held. They carry the plan review's names R1 to
R3 and stand last in the table, marked with the release. The earlier rows R1
to R11 are those of the first plan review.

Release 1.6 adds ``cpb_flopbuf``, the 4-lane block of revision 2 at
1.125 GHz in the outline and with the pins of ``cpb``, with its delay buffer in
scan flops instead of register-file macros. Its plan was read by one reader,
given the requirements, the whole plan and the released repository, who
hunted faults of all three kinds, traced the buffer's write and read enables in
the RTL and recomputed the indexing, area, rows, scan lengths and power. Three
findings held, F1 to F3. A fourth, F4, was not taken and is kept with the
reason. The four stand last in the table, marked with the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - With a fixed entry offset and one buffer write per column, the delay
       follows the traffic. A 10-cycle gap between strips moves column 57 of a
       64 x 64 block from cycle 88 to 98, a subblock latency of 34. After a
       4-cycle gap the read takes column 60 in place of 64, and the last 22
       columns of a frame never leave.
     - high
     - The buffer is a fixed delay in cycles. Both addresses advance in every
       ``clk_core`` cycle, each column's valid bit travels beside the
       buffer, and the address counters stay outside the clock gates. Fixed
       in the specification (Delay buffer).
     - gaps run, with gaps between strips and blocks and an idle tail after
       the last block, and the ``latency_spread_cycles`` goal
   * - R2
     - Chroma weights taken from the chroma samples. In a
       difference-weighted 4:2:0 block with luma P0 = P1 the luma weights are
       38, while chroma samples of 256 and 768 give 46. The output is 400
       where the standard gives 464.
     - high
     - Chroma weights are the luma mask averaged over 2 x 2. The wedge mask is
       computed again from the position, and the difference-weighted mask
       comes from a store of 32 x 32 entries of 5 bits, kept from the last
       such luma block. The Cb and Cr blocks follow their luma block. Fixed in
       the specification (Weights).
     - masks_chroma run, wedge and difference-weighted luma then chroma at
       every size with the inverted mask, and ``tests/test_model.py``
   * - R3
     - Rounding of the normalized sums can make det negative. On a straight
       edge with gx = 21 and gy = 42 the exact det is 0, but the sums shifted
       by one give det = -27,783 and offsets near 1.0 and -0.38 samples in
       place of zero. An anti-diagonal ramp gives -40,025.
     - medium
     - A det of zero or less gives zero offsets. The symmetric rounding of the
       shift is defined once, for the model and the RTL alike. Fixed in the
       specification (Solver). With that rounding the straight edge and the
       ramp of the failing case give det exactly 0, but negative values still
       occur where v is twice u and the sums are shifted by 2 or 3 bits (det
       of -3,598 to -16 in the refine_sizes run).
     - ``tests/test_model.py`` with singular and near-singular sums, and
       directed subblocks in the refine_sizes run
   * - R4
     - A 4-wide chroma subblock ends 3 columns after it starts, so with the
       31-cycle column latency its subblock latency is 28. That is over the
       limit of 27 and unlike the 24 of 8-wide subblocks.
     - high
     - Blocks 4 wide are sent padded to 8 interior columns, and the padding
       gives no output. Every subblock is then 8 columns wide, and the
       subblock latency is the same in every case (24 with 8 lanes, 26 with
       4). Fixed in the specification (Block format).
     - small_chroma run with 4 x 4, 4 x 8 and 8 x 4 chroma,
       and the ``bench_max_latency_cycles`` and ``latency_spread_cycles`` goals
   * - R5
     - The fallback to 4 lanes was undefined against the limits. A 64 x 64
       block takes 1056 cycles against the 528 of the limits, and doubling
       every per-column figure would give a latency of 48. Worked stage by
       stage, the latency is 26 to 27 cycles with no margin for placement.
     - medium
     - The 4-lane latency was derived stage by stage as 27 cycles, and the
       throughput goal was to be rewritten for 1056 cycles if 4 lanes were
       chosen. The specification (Latency and throughput) now builds 4 lanes
       (W1). At 4 lanes the four-input column trees and the accumulator share
       one stage, so the latency is 26 cycles, one under the limit.
     - run records of the first synthesis and of the lane count synthesis,
       and the ``bench_max_latency_cycles`` goal
   * - R6
     - The latency goal read a figure from the workload run alone, so an
       inter-intra run at 25 cycles beside a workload run at 24 would pass.
     - medium
     - The goals are ``bench_max_latency_cycles``, at most 27, and
       ``latency_spread_cycles`` over all runs, which must be zero. Every run
       prints its latency. Fixed in the sign-off limits.
     - ``bench_max_latency_cycles`` and ``latency_spread_cycles`` goals
   * - R7
     - The first column after a core reset was undefined. With a release
       between edges E0 and E1, the synchronizer lets the port registers
       capture from E3, or from E4 inside the recovery window. A block whose
       first column comes in the first cycle after the release loses its
       descriptor, and its other 527 columns count as errors.
     - medium
     - A release first sampled at E1 gives the first accepted column at E3,
       and columns before the first ``pred_start`` are dropped without an
       error. Fixed in the specification (Core reset).
     - core_reset and register_reset runs, each with a column and a register
       access in the first accepted cycle after the reset
   * - R8
     - The core is too small. At 130 x 100 um and 54% utilization, 9,000 flops
       at scan size (0.3645 um2) and four macros (936 um2) leave 0.068 um2
       for each other cell, less than a NAND2x1 (0.0875 um2).
     - medium
     - The core estimate is raised to about 145 x 112 um, and the outline is
       set from the first synthesis with flops counted at scan size. Fixed in
       the specification (Floorplan).
     - runs/ record of the first placement, and the floorplan
       check script
   * - R9
     - Two 8.36 x 28 um macros stacked on one edge are 56 um tall and overlap
       the other pair. Side by side, the east macro's 208 pins face the west
       macro's back.
     - low
     - Each pair stands back to back, flush with the north or the south edge,
       with the west macro in R0 and the east one in MY. About 150 wires
       cross each pair on M6, against 437 tracks. Fixed in the specification
       (Floorplan).
     - floorplan check script for the macro orientation, and the
       runs/ record of the first placement for congestion
   * - R10
     - An 8 x 8 luma block with two 4 x 4 chroma blocks takes 22 cycles, so a
       frame of only 8 x 8 blocks at 8K120 needs 1.37 G cycles per second,
       and 1.9 G with padding, against 1.125 G.
     - low
     - 8K120 is claimed for blocks of 16 x 16 and larger only (8K60 with
       4 lanes), and the interface description gives the small-block figure in
       its integration notes. Fixed in the specification (Latency and
       throughput).
     - workload run, block cycles figure
   * - R11
     - The cells limit of 100,000 is twice the estimate of about 50,000, so a
       netlist well beyond the size that the outline was planned for would
       still pass it.
     - none
     - No change. The limit is a ceiling on synthesis, whose settings alone
       move the count by half. The outline is sized from the real netlist at
       54%, and the README reports the count.
     - runs/ record of the first synthesis
   * - S1
     - An untimed release of ``rst_core_n`` can drop the first block. A slow
       chip captures the release one edge later than the simulation, so a
       ``pred_start`` at E3 is ignored and the block's other 527 columns are
       dropped without an error.
     - high
     - ``rst_core_n`` gets an input delay on ``clk_core``, and recovery and
       removal are checked at its synchronizer in the functional mode. The
       E3 rule is stated. Fixed in the specification (Core reset).
     - core_reset run, and the recovery and removal checks of the
       sign-off timing
   * - S2
     - The 16-bit prediction sum overflows at bright edges. Two samples of
       17,000 add to 34,000, which wraps to a negative sum.
     - high
     - The sum S is formed at full width in the offset format
       (P = x - 8192) and saturated to 16 bits. The specification shows that
       the saturation never changes an output. Fixed in the specification
       (Gradient stage).
     - overshoot run, and ``tests/test_model.py``
   * - S3
     - Inverting the stored chroma mask after the 2 x 2 average gives weights
       off by one whenever the four luma weights sum to 2 modulo 4. Weights of
       38, 38, 39 and 39 average to 39, which inverts to 25, where the
       standard gives 26.
     - medium
     - Each luma weight is inverted before the average, and the store keeps
       the average less its base, 38 for a normal mask and 0 for an inverted
       one. Fixed in the specification (Difference-weighted).
     - masks_chroma run, and ``tests/test_model.py``
   * - S4
     - A core reset during a register read can return the acknowledge with
       cleared read data.
     - medium
     - The core side of the handshake and its read data are reset by
       ``rst_reg_n`` synchronized into ``clk_core``. A core reset only holds
       off new accesses. Fixed in the specification (Core reset and
       Register-port reset).
     - core_reset and register_reset runs, which sweep a reset across an
       access
   * - L2
     - The zero-spread latency goal fails on a correct design. A refined
       subblock has its columns 0 to 4 at cycles 100 to 108, then a gap inside
       the strip puts columns 5 to 7 at 111, 113 and 115. Every column still
       leaves 40 cycles after it came, so the first output column is at 140
       and the subblock latency is 25 against 26 elsewhere. A bench run of the
       8-lane build beside it would print 24. Either gives a spread above
       zero.
     - medium
     - The latency figure is taken over subblocks that carry no protocol
       error, and it is 26 with 4 lanes, one cycle under the limit. The
       column latency (40 cycles with 4 lanes) is asserted for every accepted
       column in every run, error runs included. The short bench run of the
       8-lane build stays outside the sign-off's bench. Fixed in the
       specification (Latency and throughput) and the interface description
       (Output). Since release 1.2 the 8-lane runs form the bench of
       ``cpb8``, whose latency goals are its own.
     - the column latency assertion and the latency figure of every bench
       run, over subblocks without an error, the errors, gaps, early_column
       and parity runs, and the latency goals of ``cpb`` and of ``cpb8``,
       each over its own runs
   * - L3
     - The small-block throughput was understated. The figure of 1.37 G cycles
       per second for frames of 8 x 8 blocks assumed 4 x 4 chroma strips of
       6 columns, but 4-wide chroma is always padded to 8 interior columns,
       10 with its borders. Such a frame needs 622 M for luma and 1,244 M for
       chroma, 1.87 G. Frames of 16 x 8 blocks need 1.18 G and frames of
       8 x 16 or 8 x 32 blocks 1.24 G, all above the 1,125 M of a pipe.
     - low
     - The specification states 1.87 G, 1.18 G and 1.24 G (Throughput), and
       the integration notes list them per block shape.
     - integration notes
   * - L4
     - The plan's text had the solver start one cycle later than with 8 lanes,
       while its budget starts it 10 cycles after the last column against 8.
       A buffer delay derived from the text gives a 26-cycle budget and reads
       every column one cycle early.
     - low
     - The solver start is derived stage by stage, and the text and the
       budget agree. Column c + 1 comes two cycles after c, and the odd rows
       trail the even rows by a cycle, which adds two cycles. The four-input
       column trees and the accumulator share one stage, which takes one back,
       so the solver starts one cycle later than with 8 lanes and the 4-lane
       latency is 26. Fixed in the specification (Half-column sequencing),
       which also derives the buffer delay from the budget (Delay buffer).
     - latency figure of every bench run, and the column latency assertion
   * - W1
     - The block was built over its size. The 8-lane netlist counted 63,069
       cells after synthesis and 73,486 placed, against about 50,000, while a
       4-lane unit was estimated near 44,000, which is nearer. The
       throughput goal was locked for 8 lanes, which kept the block at 8.
     - high
     - The throughput goal now reads 1,056 cycles per 64 x 64 block, and the
       block is built at the lane count nearest the estimate, ``LANES`` = 4.
       Synthesized with the same script and settings, 4 lanes gave 48,260
       cells and 8 lanes 63,150. ``LANES`` = 8 stays legal as the faster
       grade and is not laid out. Fixed in the specification (Latency and
       throughput). Release 1.2 adds the faster grade back as the second
       hard macro ``cpb8`` (D1 to D4).
     - the Lane count synthesis record in runs/, and the 4-lane layout
   * - W2
     - A chroma difference-weighted block 64 wide or high has no luma block in
       this unit to take its mask from. The specification left its weights
       undefined and counted no error.
     - low
     - Such a descriptor is bad, counted like the other reserved combinations,
       and its block is processed as an unrefined average block. Fixed in the
       specification (Block descriptor).
     - errors run, and the model unit tests
   * - W3
     - The standard excludes inter-intra at 8 x 32 and 32 x 8 (4 x 16 and
       16 x 4 for chroma), and the unit accepted these sizes as inter-intra.
     - low
     - Such a descriptor is bad, counted like the other reserved combinations.
       Fixed in the specification (Block descriptor).
     - errors run, and the model unit tests
   * - W4
     - The timing views lack the register-port paths. Paths that pass through
       or end at a timing exception are left out of the Liberty views, so an
       integrator who times the top with the SS and FF views has no arcs for
       the register port and the resets.
     - medium
     - The Liberty views are written from their own constraints, which time
       every port as a plain budget without the crossing exceptions, so every
       input has setup and hold and every output a clock-to-output arc in
       both views. ``scan_mode`` (a constant in each mode) and the reserved
       ``pred_desc[47:25]`` have none, as the integration notes say.
     - ``make check-views`` on the hand-off views, and its fault case with the
       hold arcs of ``rst_reg_n`` taken out
   * - W5
     - The layout picture colours cells by unit, and nothing says which colour
       is which unit.
     - low
     - A legend right of the die names the colour of each unit.
     - the layout picture in ``runs/``
   * - W6
     - The equivalence check has never been seen to find a difference. Its
       only bad input, one gate changed, ended undecided at the time budget.
       That counts as a failure, but it is not a counterexample.
     - low
     - A bad input on which the check fails with a counterexample:
       ``out_valid`` driven inverted gave one in frame 9 (exit 1). The
       undecided case stays beside it in the tool notes.
     - equivalence bad-input cases in the tool notes of ``tools/``
   * - W7
     - Chip integration had no integration notes of their own. The documents
       were the specification, the interface description, whose last section
       held a few notes for the decoder top, and this table.
     - medium
     - Integration notes written as their own document.
     - the integration notes in ``doc/``

   * - V1
     - 5,067 hold buffers, about 4% of the cell area. 3,443 of their 4,205
       chains end at a scan input, because the chains were stitched in
       placement order across the gated branches of the mask store's 256
       groups and of the pipeline stages.
     - medium
     - The chains are stitched by clock gate, then in placement order inside
       a group. Fixed in the specification (Clocks, clock gating and scan),
       with the clk_reg tree's insertion matched to clk_core's and hold
       padded with the kit's delay cells (Clocking).
     - ``make hold-buffers`` (at most 1,500, seen to fail on a netlist with
       1,501 more), and the hold-buffer table in the run records
   * - V2
     - Both clock pins of each buffer macro toggle in every cycle. At 1.345 pJ
       an edge of each pin that is about 24 mW of the 32.8 mW in the macros,
       although a column is written once and read once in two cycles, and
       nothing in gaps.
     - medium
     - Each macro's write clock is gated by the write of a column and its read
       clock by the read of an output column, with the valid bit kept beside
       the buffer. Fixed in the specification (Delay buffer).
     - the ``power_mw`` goal of at most 45 mW in the sign-off configuration,
       and the gaps, parity, early_column, core_reset and workload runs of
       the bench, unchanged
   * - P1
     - The clock-tree stage took a macro clock pin off before the tree by the
       flops on the pin's net. Behind a gate that net holds only the pin, so
       the stage stops with no flop found; a search that looks through the
       gate instead rewires the pin to an ungated leaf buffer, the gate drives
       nothing and no power is saved.
     - high
     - The stage takes each gate's clock input off, finds the flops on the
       gate's input net, and after the tree hangs the gate one level above the
       leaf buffers with a buffer between gate and pin. It stops if a pin is
       not driven by its gate through that buffer. Fixed in the specification
       (Clocking).
     - the clock-tree stage's report of each macro pin's arrival, and the
       power figure of the sign-off
   * - P2
     - A gate of the smallest drive driving the 25 fF pin gives a clock slew
       near 260 ps against the 60 ps limit and about 165 ps more delay at SS,
       so the worst path of 1.0 (macro 2's read data into the mask weights,
       +20.8 ps) goes to about -145 ps. Behind a gate driving a buffer, 30 ps
       more at SS still takes it negative, and 14 ps more at FF on the write
       clock adds about one hold buffer on each of 284 write pins.
     - high
     - A buffer between gate and pin, the gate fed one level above the leaf
       buffers so that gate and buffer match leaf driver and leaf buffer
       within the 20 ps skew target, and each macro pin's arrival against its
       flops reported at SS and FF. Fixed in the specification (Clocking).
     - the clock-tree and ECO reports of the macro pins' arrival, setup at SS
       and hold at FF in the sign-off, clock slew, and the hold-buffer count
   * - D1
     - Release 1.1 locked the testbench. The 8-lane level needs a define in
       it, so the lock check fails at both levels and nothing can land.
     - high
     - The testbench leaves the lock for release 1.2, and is to be locked
       again once the 8-lane bench has landed. The define ``CPB8``, given in
       the design description of ``cpb8``, selects 8 lanes and ``cpb8`` as the
       device under test. Without it the bench is that of release 1.1, with
       the same runs and FIGURE lines. The specification describes the define
       (The 8-lane grade).
     - the lock check, the bench check at ``cpb`` and at ``cpb8``, and the
       FIGURE lines of the 4-lane bench, which must stay at release 1.1's
       1,056 block cycles and latency of 26
   * - D2
     - The plan held ``cpb8`` to every limit of ``cpb``. Taken as an include
       of the limits of ``cpb``, that brings the die area goal of 18,347 um2
       into ``cpb8``, whose netlist needs about 22,600 um2 of die at 54%. The
       goal then fails in every run, and a goal is never relaxed.
     - high
     - The limits of ``cpb8`` state every limit in full and do not include
       those of ``cpb``. They differ from them only in the throughput goal,
       528 cycles per 64 x 64 block, and in leaving out the die area goal of
       ``cpb``. The die width and height of ``cpb8``, fixed at its first
       synthesis, are goals of its sign-off configuration. Fixed in the
       sign-off limits of ``cpb8``, with the outline derived in the
       specification (Outline and floorplan of cpb8).
     - the goals check of ``cpb8``, whose sign-off configuration includes
       ``signoff/cpb8.limits.toml`` and not the limits of ``cpb``
   * - D3
     - A CI of lock, design and bench alone at the new level passes a landing
       that turns a north macro of ``cpb8`` to R0, or that drops the only
       8-lane run reaching a branch. The fault shows only in ``make signoff``.
     - high
     - CI runs at ``cpb8`` all that it runs at ``cpb``, with the two levels
       side by side: the lock, design, bench, coverage and mutants checks, the
       flow through global placement, the floorplan and scan script, the
       project's own checks, the early sign-off and the equivalence check.
       Fixed in ``make test``, which CI runs, and ``tests/run_checks.sh``. A
       run at both levels took 401 s against the aim of about 20 minutes
       (the run records, Release 1.2).
     - ``make test`` in CI, with a line for each check at ``cpb`` and at
       ``cpb8``
   * - D4
     - A size setting of 126,000 cells, twice the 63,069 of the first 8-lane
       synthesis, puts the size bar at 189,000, far above the estimate of
       about 50,000 cells for the unit, which is planned at 8 lanes.
     - low
     - ``cpb8`` keeps the size setting of ``cpb``, 100,000 cells, so the size
       check holds its synthesized netlist to at most 150,000 cells. The first
       synthesis of ``cpb8`` counted 64,548. Fixed in the sign-off limits.
     - the size check of ``cpb8``
   * - E1
     - Saturation needs more gates than a uniform grid of islands puts near
       the counter. The count's enable may enter at the root of a long carry
       chain, and no net may hold the all-ones test of the count alone, so
       the test takes 12 to 15 new two- and three-input gates. With one
       NAND3, NAND2 and NOR2 an island and a 15 um cover, three or four
       islands 20 to 30 um away would be needed.
     - medium
     - A denser grid of richer islands over the block control, the register
       port and the registers, with at least 15 two- and three-input gates
       and a few four-input gates within 10 um of every register of that
       logic. The change was sized against each grade's base netlist before
       the islands were fixed, and the rerouted-net goal derived from that
       gate list. Revision 2 now adds a flop and is laid out anew (Revision
       2), so the sizing stands only for the metal-only ECO of releases 1.3
       to 1.6.
     - the spare-cell check on each base layout
   * - E2
     - The bench checks that ERROR_COUNT wraps. On the patched RTL it holds
       at the maximum, so the bench fails for a correct ECO.
     - low
     - The bench patch turns the wrap check into the saturation check: loaded
       just below the maximum, the count reaches 0xFFFFFFFF, holds there over
       further error cycles, and counts again after a write. It also checks
       the identifier 0x43504202 at both grades. The patched bench fails on
       the revision 1 RTL at each of these checks.
     - the bench check of ``cpb_eco`` and ``cpb8_eco``
   * - E3
     - A locked pending row ``*`` would not let a check of the sign-off
       command stand open, since a key without a colon reads as one of the
       project's own scripts.
     - none
     - Did not hold. Under a locked ``*`` row the project may list keys of
       the sign-off's checks as well as its own, and without a locked row the
       same list fails the lock. The row stays.
     - the lock check on a scratch copy of the project and its lock. With
       the locked ``*`` row, a pending list of ``cpb:record``,
       ``cpb:structure:spare_*`` and an own key passed it, and with the row
       taken out of the lock the same list failed it.
   * - S1 (1.4)
     - No area budget in a fixed outline. ``cpb`` is at 56.9% after
       placement and 57.9% at the end, and the floorplan check holds it to 53
       to 57% after placement, so an 800 ps netlist that grows by more than
       about 0.2% fails that check at its first landing.
     - high
     - The specification (Speed grade, Budgets) derives a standard-cell
       budget of 8,390 um2 for the 800 ps netlist and the grade's bounds of
       53 to 62% after placement and 50 to 66% at the end, which
       ``flow/blocks/cpb_fast.mk`` gives to the floorplan check. The released
       grades keep theirs. Timing is closed by flavour swaps before upsizing.
     - the floorplan check of ``cpb_fast`` at its own bounds (57.5% and 58.4%
       in run 38, where the released bound of 57% would have failed), its
       planted utilization fault, and the area at synthesis, placement and
       the end in the run records (Release 1.4)
   * - S2 (1.4)
     - The clock tree was budgeted at two to three times what it can
       recover. On the worst solver path launch and capture differ by 38 ps,
       18 ps after reconvergence pessimism, and on the worst macro read path
       by 50 ps, 31 ps after it.
     - medium
     - The specification budgets the tree at what it can recover: the read
       clocks ahead of their flops for the macro read paths (31.5 ps), 0 to
       7 ps elsewhere, and puts the rest on synthesis and the flavours, with
       the SLVT share derived from the failing cones (at most 20%).
     - the specification's budget table, and the speed and read clock
       reports of runs 34 to 38 (Release 1.4). The read clocks came 24 to
       38 ps ahead of their flops and the mask path's launch 1.5 ps before
       its capture, the datapath differences stayed, and SLVT is 14.0%.
   * - S3 (1.4)
     - Two hard macros named ``cpb`` with different timing. A library
       holding both links the first Liberty read and merges the first GDS, so
       a 1.25 GHz top can be timed on one and built with the other.
     - medium
     - The grades stay ``cpb``, pin for pin, since a new top name would need
       a change to the locked bench. Each grade's views form a library of
       their own, with the Liberty libraries ``cpb_fast_ss`` and
       ``cpb_fast_ff``, and the integration notes say that a chip links
       exactly one 4-lane grade.
     - the views check of each block, which holds every Liberty view to its
       grade's library name and fails on an FF view named for another grade,
       and the integration notes (The speed grade)
   * - S4 (1.4)
     - Port budgets scaled with the period (324, 400 and 324 ps) are kinder
       than the statement of work's 360, 445 and 360 ps, and the sign-off's
       constraint check would pass constraints 36 to 45 ps kinder.
     - medium
     - The locked limits of ``cpb_fast`` keep 360, 445 and 360 ps in
       ``func``, and its configuration keeps 360 ps for the core reset and
       the 1.125 GHz grade's 177.8 ps for the scan ports. The constraints
       keep those figures at every period.
     - the ``sdc`` and ``slack`` checks of ``cpb_fast`` (run 38 and the
       release run)
   * - S5 (1.4)
     - Nothing held the released layouts unchanged: a shared flow change
       without a block setting would rebuild ``cpb`` and ``cpb8`` with other
       clocks and still pass, and a locked ``*`` row would let any item of a
       released level stand open.
     - medium
     - Every step that only ``cpb_fast`` takes is keyed on a setting of its
       block settings whose default is the released behaviour, and the
       Makefile clears those settings before a block's own are read, so
       that none leaks into another block's build. The release run's record
       compares the final DEFs of the four released configurations with
       release 1.3's. The locked pending row is ``cpb_fast:*``.
     - the release run's record (Release 1.4, run 39) and the lock check.
       A first abstract check built ``cpb`` at 800 ps through the
       environment, with another final DEF. The settings are cleared since,
       and ``cpb`` rebuilt gives release 1.3's DEF.
   * - R1 (1.5)
     - The first placement stops at the fixed density. At 397 rows the rows
       left after the halos, taps and islands hold about 13,680 um2 for about
       8,650 um2 of movable cells, a floor of 0.632 against the placer's fixed
       0.62. Uniform padding (+1,400 um2), wider macro channels (+226 um2) and
       a lower density raise the floor further.
     - high
     - The specification (Compact derivative, Density) derives the rows'
       area, the floor of 0.631 and the derivative's own target density of
       0.66, a setting (``PLACE_DENSITY``) that the Makefile clears with the
       other grade settings. Every area lever is budgeted in um2, those that
       cost no area first, and the lever that follows an overflow of the first
       global route is named before it.
     - ``make BLOCK=cpb_compact row-budget`` on the floorplan, the first
       placement and global route (run 40: placed at 0.66, no overflow after
       3 extra rounds), and the floorplan check at the derivative's bounds
       (66.8% placed, 68.3% final, bounds 64 to 69% and 64 to 71%), with its
       planted utilization fault (Release 1.5)
   * - R2 (1.5)
     - The plan claimed every target of ``cpb`` at an outline that is not
       ``cpb``'s: the statement of work sizes the outline at 54% starting
       utilization, and the derivative starts at 64%.
     - medium
     - The derivative's outline is its own requirement, tighter than
       ``cpb``'s, which stays released at 54%. The specification says that
       every other target holds and that the derivative does not claim the
       54% start.
     - the README's targets table of ``cpb_compact`` and the locked die area
       goal (15,548 um2 against at most 15,594 um2 in the sign-off of runs 40
       and 41)
   * - R3 (1.5)
     - Pins spread over the shorter edge leave their lane bands. Lanes 0 and
       3 carry 96 pins each, which at 0.29 um span 27.6 um against bands of
       25.3 um, and 0.29 um is off the M4 grid.
     - medium
     - The pins keep ``cpb``'s plan: one band per lane at 0.192 um on the M4
       grid, 18.4 um of the 25.3 um bands in lanes 0 and 3, spread only within
       a band (Compact derivative, Pins).
     - the floorplan check's pin bands at ``cpb_compact`` (prediction and
       output pins in one band per lane, with its planted fault), the pin
       plan check against ``cpb``'s abstract (with its planted fault), and the
       integration notes' pin table
   * - F1 (1.6)
     - A write-side check of the buffer slice stops the bench in ordinary
       runs. The write enable is every accepted column's valid bit, border and
       padding columns included, and the read enable is set for output
       columns only. A left border column written at address 6 (index 3) is
       never read, and the column written 32 cycles later at address 38 takes
       index 3, so a check of overwrites fires in the workload run. After a
       core reset in mid-traffic the counters restart and the slice, which
       has no reset, fires again.
     - high
     - The check is on the read side (Macro-less derivative, Buffer slice):
       in every cycle whose read enable is high, the entry read was last
       written exactly 27 cycles before, from the same 6-bit address. It
       needs no reset.
     - the slice's read-side check in ``flopbuf/cpb_buffer_ram.v``, which did
       not fire in the 12 bench runs at ``cpb_flopbuf`` in Verilator and in
       the four-state simulator, and ``make BLOCK=cpb_flopbuf slice-fault``,
       where it stops the workload in cycle 95 on a copy of the slice indexed
       by address bits 3:0
   * - F2 (1.6)
     - The depth proof's lemma is off by one. Two columns written within 32
       cycles need not differ in address bits 4:1: 31 cycles apart from an
       odd address they meet, as addresses 1 and 32 do. The design holds,
       since the read comes at 27 cycles, but the proof and its margin were
       wrong.
     - medium
     - The lemma covers writes 2 to 30 cycles apart, which leaves 3 cycles
       over the read delay of 27, and the slice may serve a read delay of at
       most 30.
     - the specification's depth proof (Macro-less derivative, Buffer slice)
       and the slice's read-side check, as for F1
   * - F3 (1.6)
     - A seventh level was not budgeted in CI. CI took 1,078 s at six
       configurations (270 processor-minutes on 15 cores) and 1,289 s on a
       slower machine. One more function check and flow chain adds about 50
       processor-minutes, about 21 minutes in all.
     - medium
     - The function checks run once for configurations whose design
       descriptions are equal byte for byte (Macro-less derivative,
       Continuous integration). That of ``cpb_compact`` equals that of
       ``cpb_eco``, so one run stands for both.
     - ``tests/run_checks.sh``, which runs the function checks once for equal
       design descriptions, and the CI time in the README
   * - F4 (1.6)
     - The cell ceiling of the new level, 112,000, is above the 100,000 of
       ``cpb``.
     - none
     - Not taken. The ceiling is twice the level's own estimate of about
       55,700 cells, as for every level, since its 4,096 buffer bits are
       flops. The statement of work's 50,000 cells is an estimate for the
       block with four SRAM macros, and the derivative keeps every target of
       the statement of work.
     - the locked limits of ``cpb_flopbuf``

The readers also recomputed the following and found them sound:

- 528 cycles per 64 x 64 block, and 778 M cycles per second at 8K120
- the 8-lane stage budget of 24 cycles, 31 cycles per column and about
  22 buffer entries in flight
- 32-bit buffer rows in every mode, and the reciprocal table from 16,384 down
  to 8,192
- the limit names, modes and port prefixes against the plan
- the logic depth per stage at the slow corner, about 695 ps
- the port budgets against the edge registers, and the M7 capacity for the
  wires that cross the center
- the low phase of the four-phase handshake against the core clock

At four lanes the reader recomputed the following and found them sound:

- 1056 cycles per 64 x 64 block, and 778 M cycles per second at 8K60
- the plan's 4-lane stages adding to exactly 27 cycles, and its column
  latency of 41
- the 256-bit buffer width, and about 28 to 30 entries in flight
- the reuse of the offset registers, since the next subblock's offsets arrive
  in the cycle after the last odd rows use the current ones
- mask store reads at least 12 cycles after the write for an 8 x 8 chroma
  block that follows its luma block
- strips that start on either cycle parity against the two-cycle spacing
- pin counts of 371 west, 81 north, 82 east and 95 south
- a core of 143 x 110 um for 8,500 um2 at 54%, and the M6 crossing of the
  macro pairs

The RTL has since put the four-input column trees and the accumulator in one
stage, which brings the 4-lane budget to 26 cycles, the column latency to 40
and the buffer's read address to 27 behind its write address. The
specification (Half-column sequencing and Delay buffer) derives these, and
every bench run checks the two latencies.

The cases S1 to S4 do not depend on the lane count, and the same runs cover
them with 4 lanes: core_reset for S1 and S4, overshoot for S2, masks_chroma
for S3 and register_reset for S4. The masks_chroma run also covers the mask
store write that is formed from two half-columns with 4 lanes.

The runs and checks named for L2 to L4 and W1 to W7 are those of the 4-lane
build.

For release 1.1 the reader found the following sound: the power estimate
(24.2 mW of macro clock power, about 12.3 mW saved at a column every two
cycles, about 41.6 mW in all); enabling the read clock in the cycle before the
read; early columns, gaps, both cycle parities, a core reset in mid-traffic,
the first cycle after a reset, scan shift with the gates held open by
``scan_en``, and the 8-lane value; the latencies of 26 and 40 cycles; and hold
at scan inputs when both flops are on one leaf. The figures that cover V1 to
P2 are in the run records' "Release 1.1".

For release 1.2 the reader recomputed the following and found them sound:

- the core of the earlier 8-lane netlist, 21,785 um2 at 54% for its
  11,764 um2
- the latencies of 24 and 31 cycles, and 528 cycles per 64 x 64 block
- the 24.2 mW of macro clock power that the gates cannot save at 8 lanes

The reader also noted that the ``cpb8`` top adds a level above every instance
name, so a constraint or script anchored at the top of ``cpb`` may match
nothing in ``cpb8``. The specification (The 8-lane grade) says so.

For release 1.5 the reader recomputed the following and found them sound:

- 85% of 18,347 um2, 15,594.95 um2
- 397 rows by 2,593 sites: a core of 140.022 x 107.190 um (15,009 um2) and a
  die of 142.182 x 109.350 um (15,548 um2) at an aspect of 1.300, and a
  start of 63.9% on its netlist figure (63.8% on the floorplan's)
- about 741 M7 tracks left free for the top
- IR drop near 1.8% and power under 40.1 mW, as estimates, and CI well under
  20 minutes

For release 1.6 the reader recomputed the following and found them sound:

- accepted columns at least 2 cycles apart in every mode at 4 lanes, and read
  and write indices 13 or 14 apart in every cycle
- the read and write timing of the gated macro that the slice replaces, and
  unknown values only in entries never loaded
- about 2,250 flops per scan chain, about 1,940 um2 of slices, 59.5% of the
  core of ``cpb`` at the start and a density floor of about 0.60
- workload power well under 45 mW

The reader also named the hold paths of the slices' write data as a risk, and
the specification (Macro-less derivative, Scan, hold and power) budgets them.
