Compound prediction blender integration notes
=============================================

The compound prediction blender (cpb) is one flat ASAP7 hard macro with four
lanes, closed at 1.125 GHz, and the decoder top places it once in each of its
two pipes. Release 1.2 adds a second macro, ``cpb8``, with eight lanes, which
takes a column in every cycle. It has the ports, clocks, modes, constraints and
pin edges of ``cpb`` and an outline of its own. The top may place either grade
in either pipe, and one library can hold both macros, since their names differ.
This does not hold for ``cpb`` and ``cpb_fast`` (The speed grade).
The two instances share no state. Each has its own streams, its own
register port and its own resets, and a reset of one has no effect on the
other. These notes give what the top needs to place, route, power, time, reset
and test the macro. They hold for every grade, and The 8-lane grade gives what
differs for ``cpb8``. Release 1.4 adds ``cpb_fast``, the 4-lane macro ``cpb``
of revision 2 closed at 1.25 GHz in the same outline and with the same pins,
and The speed grade gives what differs for it. Release 1.5 adds ``cpb_compact``,
the 4-lane macro ``cpb`` of revision 2 at 1.125 GHz in an outline of its own
with the same pins, and The compact derivative gives what differs for it.
Release 1.6 adds ``cpb_flopbuf``, the 4-lane macro ``cpb`` of revision 2 at
1.125 GHz in the outline and with the pins of ``cpb``, whose delay buffer is in
scan flops instead of four register-file macros, and The macro-less derivative
gives what differs for it. The behaviour at the pins is fixed in the interface
description and the arithmetic in the specification.

Every layout figure here is that of revision 2 (Revision 2), from
|run-signoff| and the hand-off views of the layouts that they judged, for
``cpb``, ``cpb8`` and ``cpb_fast``. The figures of ``cpb_compact`` are those of
|run-signoff-compact|, and those of ``cpb_flopbuf`` of |run-signoff-flopbuf|.
The layouts of revision 2 were laid out anew from revision 2's RTL in release
1.7, and the layouts of revision 1 are those of release 1.6, byte for byte.
Such figures appear as named slots, and all of them are listed together at the
end of these notes. Rules and budgets hold whatever the run
gives.

Placement
---------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle of |fig-die-width| x |fig-die-height|, wider than
tall, with the origin at its south-west corner. The rows and cells lie in a
core 1.08 um inside the outline on every side.

Both instances are placed in R0, the orientation of the LEF, with the
predictions west, intra north, output east and the register port, scan,
clocks and resets south. A mirrored or rotated instance would swap pin edges
and move the free M7 tracks and the supply pins off the top's grids. The block's
tracks follow the kit's grid from its own origin, so each instance's origin
must lie on a multiple of 0.192 um in x and 0.048 um in y. Its M4 and M5 pins
and its free M7 tracks then lie on the top's tracks.

Halo and keep-outs
~~~~~~~~~~~~~~~~~~

The top keeps a placement halo of 2 um around each instance, so that its wires
reach the edge pins on M4 and M5 without detours and its own cells stay off
the block's edge. Inside the outline the LEF obstructs M1, M2 and M8 over
nearly the whole core, and M3 to M6 over the block's own wires. The gaps that
it leaves on M3 to M6 are not free for the top, which puts a routing blockage
on M1 to M6 and M8 over each instance.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The top may cross the block on two layers:

- M7, on the tracks that the block leaves free for the decoder top's
  reference-fetch bus. One M7 track in three is free over the whole outline,
  every third track of the kit's M7 grid, which gives |fig-m7-free-count|
  vertical tracks at a pitch of |fig-m7-free-pitch| from |fig-m7-free-offset|
  east of the origin. A wire there has M7's least width, since the opening in
  the LEF is one track with its spacing on each side. The block's own M7
  wires and its supply via landings keep off these tracks.
- M9, between the supply pairs described under Power. The LEF obstructs M9 over
  each VSS and VDD pair and leaves the space between pairs open.

The top uses no other layer over the block.

Pins
----

Every pin is on the outline. West and east pins are on M4, north and south
pins on M5, at a pitch of 0.192 um unless the table says otherwise. The LEF
gives each pin's exact place.

.. list-table:: Pins by interface
   :header-rows: 1
   :widths: 14 22 7 6 35 16

   * - Interface
     - Ports
     - Edge
     - Layer
     - Order
     - Budget
   * - predictions, controls
     - ``pred_start``, ``pred0_valid``, ``pred1_valid``, ``pred_desc[47:0]``
     - west
     - M4
     - from the north end of the core, in this order, at 0.096 um
     - 360 ps in, ``clk_core``
   * - predictions, samples
     - ``pred0_data[159:0]``, ``pred1_data[159:0]``
     - west
     - M4
     - four lane bands from north to south below the controls. Band ``k``
       holds rows ``2k`` and ``2k + 1``, the first band also the border row
       above and the last also the border row below, in row order. Sample
       ``s`` of the column (0 for the border row above, 1 to 8 for rows 0 to
       7, 9 for the border row below) is bit ``b`` of ``pred0_data`` and then
       of ``pred1_data`` for ``b = 16s`` to ``16s + 15``, so the two
       predictions of a row sit side by side.
     - 360 ps in, ``clk_core``
   * - intra
     - ``intra_valid``, ``intra_data[79:0]``
     - north
     - M5
     - west half, from 4 um east of the core edge, ``intra_valid`` first,
       then bit 0 to bit 79 (row 0 first)
     - 445 ps in, ``clk_core``
   * - output
     - ``out_valid``, ``out_start``, ``out_data[79:0]``
     - east
     - M4
     - ``out_valid`` and ``out_start`` at the north end, then four lane
       bands from north to south, band ``k`` holding rows ``2k`` and
       ``2k + 1``, bits ``20k`` to ``20k + 19``
     - 360 ps out, ``clk_core``
   * - register port
     - ``rst_reg_n``, ``clk_reg``, ``reg_req``, ``reg_write``,
       ``reg_addr[5:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - south
     - M5
     - from 4 um east of the core edge, in this order, buses from bit 0
     - 2.0 ns in and out, ``clk_reg`` (see Register port and resets)
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - 2 um east of the register port, in this order, buses from bit 0
     - a fifth of the period of the mode (177.8 ps functional, 2.0 ns in
       shift)
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south
     - M5
     - ``clk_core`` at the middle of the core, ``rst_core_n`` 2 um west of it
     - ``rst_core_n`` 360 ps in, ``clk_core``

That makes 371 pins on the west edge, 81 on the north, 82 on the east and 95 on
the south, with the supply pins apart.

Timing
------

Port budgets
~~~~~~~~~~~~

A budget is the delay outside the block, counted from the mean arrival of the
block's own clock at its port registers. An input must be at its pin no later
than the budget after the clock edge reaches the port registers. An output
leaves the block in time for a path of the budget's length outside it, setup
of the capturing register included, when that register is clocked at the same
moment as the block's port registers. The minimum of every budget is 0, so the
top may change an input right at the edge. The port registers lie within
|fig-port-skew| of the mean arrival at SS. The budgets assume a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load at each pin.

The top therefore times its interface registers against the clock at the
block's port registers. That clock arrives one insertion delay after the edge
at the block's clock pin.

.. list-table:: Clock insertion delay, from the pin to the registers
   :header-rows: 1

   * - Clock
     - SS, latest and earliest
     - FF, latest and earliest
   * - ``clk_core``
     - |fig-ss-insertion-core|
     - |fig-ff-insertion-core|
   * - ``clk_reg``
     - |fig-ss-insertion-reg|
     - |fig-ff-insertion-reg|

The figures are the views' ``max_clock_tree_path`` and ``min_clock_tree_path``
arcs, read at a 40 ps slew at the clock pin. The views give them for every
slew. Buffers ahead of the ``clk_reg`` tree bring its mean arrival to that of
``clk_core``, so that in the shift mode, where the tester drives both clocks
from one edge, the register port's inputs reach the ``clk_core`` flops without
hold padding.

Arcs in the views
~~~~~~~~~~~~~~~~~

Each Liberty view models the functional mode at its corner. The arcs already
carry the block's 5% on-chip variation (10% on the buffer macros), so a derate
that the top puts on the two instances counts it twice. The ``minimum_period``
of ``clk_core`` includes the block's 27 ps setup uncertainty. The top times
every port as the table says.

.. list-table:: Arcs by port
   :header-rows: 1
   :widths: 30 34 36

   * - Ports
     - Arcs in the SS and FF views
     - Timed by the top as
   * - ``pred*`` but ``pred_desc[47:25]``, ``intra*``, ``rst_core_n``,
       ``scan_in[7:0]``
     - setup and hold against ``clk_core``
     - synchronous inputs on ``clk_core``, with the budgets above
   * - ``out*``, ``scan_out[7:1]``
     - clock to output from ``clk_core``
     - synchronous outputs on ``clk_core``
   * - ``scan_en``
     - setup and hold against ``clk_core`` and ``clk_reg``
     - a synchronous input, held low by case analysis in the functional mode
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - setup and hold against ``clk_core``, where the core side takes them
     - a crossing from the requester's ``clk_reg`` registers: at most
       2.889 ns (the 2.0 ns budget and one core period) with clock latency
       ignored, and no hold check
   * - ``reg_ack``, ``reg_rdata``, ``scan_out[0]``
     - clock to output from ``clk_reg``
     - synchronous outputs on ``clk_reg``, with the 2.0 ns budget
   * - ``rst_reg_n``
     - setup and hold against ``clk_reg`` and ``clk_core``, the recovery and
       removal of its synchronizers
     - asynchronous, at most 889 ps with clock latency ignored, and no hold
       check
   * - ``scan_mode``
     - none
     - a constant in each mode, set by case analysis
   * - ``pred_desc[47:25]``
     - none
     - nothing, since the block never reads these reserved bits

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``, which is
asynchronous to ``clk_core``. The requester launches ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` from ``clk_reg`` registers and
must have them at the pins within 2.0 ns of its edge. ``reg_req`` crosses
through a two-stage synchronizer, and the other three are taken by core
registers once the synchronized request has risen, which is why their arcs
are against ``clk_core``. They must stay stable from the rise of ``reg_req``
to its fall. ``reg_ack`` and ``reg_rdata`` come from ``clk_reg`` registers and
are ordinary outputs on that clock.

``rst_core_n`` is asserted asynchronously and released from a ``clk_core``
register of the top, so its release is timed like a prediction input and its
arcs are the recovery and removal checks of the core reset synchronizer.
``rst_reg_n`` is asynchronous to both clocks and reaches only reset
synchronizers, one in each clock. Its assertion is never timed.

Power
-----

The supply pins are VDD and VSS on M8 and M9. The M9 pins are vertical straps
|fig-m9-width| wide over the core's height, in VSS and VDD pairs at a pitch of
|fig-m9-pitch|, with the first VSS strap centred |fig-m9-vss-x| and the first
VDD strap |fig-m9-vdd-x| east of the origin. The M8 pins are horizontal
straps at a pitch of |fig-m8-pitch| under them.

The top feeds the block through its M9 pins. Its own M9 VDD and VSS straps run
over each instance exactly on the block's M9 pins, with their x and width, and
join the top's grid beyond the north and south edges. Every M9 pin strap must
be fed. The LEF obstructs M8 over the core, so the top's M8 straps end at the
halo.

The static IR-drop limit is 3% per rail, and drops add through the hierarchy.
The block's own drop is measured from its M9 pins at the typical corner, with
the workload run's power and 2 mW for each buffer macro.

.. list-table:: Static IR drop, 3% per rail
   :header-rows: 1

   * - Rail
     - Drop inside the block, from its M9 pins
     - Left for the top's grid, to those pins
   * - VDD
     - |fig-ir-vdd|
     - |fig-ir-top-vdd|
   * - VSS
     - |fig-ir-vss|
     - |fig-ir-top-vss|

The top's grid must keep its own drop to the M9 pins of each instance within
what the block leaves. Each instance draws |fig-power| on the workload run at
the typical corner, |fig-power-macros| of it in the four buffer macros. Both
figures and the drop rest on the buffer macro's typical-only model, so they
are estimates.

Resets and start-up
-------------------

At power-up the top holds ``rst_core_n`` and ``rst_reg_n`` low and
``scan_mode`` and ``scan_en`` low, and starts both clocks. The two resets may
be released in either order.

- ``rst_core_n`` is released synchronously to ``clk_core``. If the block first
  samples it high at edge ``E1``, the first column that can be taken is the
  one on the ports at edge ``E3``, and columns before ``E3`` are ignored
  without an error. From ``E3`` on, columns before the first ``pred_start``
  are dropped without an error. A block may start with the column at ``E3``.
  Its first column is a border column and its first interior column comes two
  cycles later, so the receiver samples the first output column after a core
  reset at edge ``E3 + 42`` at the earliest.
- ``out_valid`` and ``out_start`` are low from the first ``clk_core`` edge
  after ``rst_core_n`` falls, and columns in flight are lost.
- A register access that the core has not performed by the first
  ``clk_core`` edge after ``rst_core_n`` falls waits, and it is performed no
  earlier than ``E4``.
- ``rst_reg_n`` is asserted and released asynchronously. The requester holds
  ``reg_req`` low while it is low, and may raise it at any ``clk_reg`` edge
  after the release. ``reg_ack`` is low from the first ``clk_reg`` edge after
  ``rst_reg_n`` falls until the next access is acknowledged.

In the functional mode each synchronizer clears as soon as its reset falls and
holds its logic in reset until its second clock edge after the release, so a
reset of one period of each clock that it resets is enough. With
``scan_mode`` high the synchronizers are bypassed and the registers take the
reset at their clock edges, so a reset must then span a rising edge of each
clock that it resets.

.. list-table:: Reset width with ``scan_mode`` high
   :header-rows: 1

   * - Reset
     - Clocks that it resets
     - Low across at least
   * - ``rst_core_n``
     - ``clk_core``
     - one rising edge of ``clk_core``
   * - ``rst_reg_n``
     - ``clk_reg`` and ``clk_core``, one synchronizer in each
     - one rising edge of ``clk_reg`` and one of ``clk_core``

Both clocks run at 10 ns in test, so a test reset of 10 ns or more that starts
before a rising edge of each clock meets both rules.

Streams at four lanes
---------------------

The block processes a column in two cycles, the even rows of the strip in the
first and the odd rows in the second. The rows' order inside the block does
not show at the pins. The streams follow these rules:

- The columns of a strip come exactly two cycles apart, on the same ports, one
  cycle with ``pred0_valid`` high and one without. The intra column comes in
  the cycle of its prediction column.
- Gaps of any length may fall between strips and between blocks. A strip or a
  block may start on either cycle parity.
- A column in the cycle right after an accepted column is an early column. It
  is not accepted, changes no block state (a ``pred_start`` with it starts
  nothing and is not counted), gives no output, sets STATUS bit 5
  (EARLY_COLUMN) and adds one to ERROR_COUNT. The cycle after a rejected
  column is judged normally.
- With a block open and a strip under way, a cycle without a column exactly
  two cycles after the last accepted column is a gap inside the strip (STATUS
  bit 2, found once). The idle cycle right after an accepted column is no
  error.
- ``out_valid`` is high for one cycle for each output column, so in a steady
  strip output columns leave two cycles apart. The receiver takes
  ``out_data`` in every cycle in which ``out_valid`` is high, since the output
  has no backpressure.
- The column latency is 40 cycles. A column sampled at edge ``E`` is on
  ``out_data`` from edge ``E + 39``, for the receiver to sample at edge
  ``E + 40``, in every mode, block size and gap pattern. Output columns leave
  in the order of their input columns. The subblock latency is 26 cycles.
- Two kinds of descriptor are bad descriptors: a chroma
  difference-weighted block 64 wide or high, and an inter-intra block whose
  width is four times its height or the reverse (luma 8x32 and 32x8, chroma
  4x16 and 16x4). Such a block is processed as an unrefined average block of
  the clamped size.

STATUS uses bits 5 to 0, and bits 31 to 6 read as zero.

Throughput
~~~~~~~~~~

A 64x64 block takes 8 x 66 x 2 = 1,056 cycles, and the workload run measured
|fig-block-cycles| cycles per 64x64 block over back-to-back refined blocks.
For 8K at 60 frames per second with every block compound and 4:2:0 chroma, a
pipe needs the cycles below against the 1,125 M that ``clk_core`` gives. Small
blocks cost more per sample, because every strip has two border columns and
chroma blocks 4 wide are padded to 8 interior columns.

.. list-table:: Cycles for 8K60, every block compound, 4:2:0
   :header-rows: 1

   * - Luma block
     - Cycles, luma and both chroma blocks
     - Cycles per second
   * - 64x64
     - 1,056 + 2 x 272 = 1,600
     - 778 M
   * - 32x32
     - 272 + 2 x 72 = 416
     - 809 M
   * - 16x16
     - 72 + 2 x 20 = 112
     - 871 M
   * - 16x8
     - 36 + 2 x 20 = 76
     - 1.18 G
   * - 8x16
     - 40 + 2 x 20 = 80
     - 1.24 G
   * - 8x32
     - 80 + 2 x 40 = 160
     - 1.24 G
   * - 8x8
     - 20 + 2 x 20 = 60
     - 1.87 G (622 M luma, 1,244 M chroma)

8K60 therefore holds in one pipe for frames of blocks of 16x16 and larger. A
frame made only of 16x8, 8x16, 8x32 or 8x8 blocks needs more cycles than one
pipe has, and the decoder top must plan for such frames. The two pipes
together give 2.25 G.

Test
----

The block has full scan in eight chains, from ``scan_in[k]`` to
``scan_out[k]``, stitched by clock gate and in placement order inside each
gate's group. Their lengths are
|fig-chain-lengths| flops, from chain 0 to chain 7. Chain 0 ends with the
``clk_reg`` flops of the register port behind one lockup latch, so
``scan_out[0]`` comes from a ``clk_reg`` flop. The hand-off netlist holds the
order of every chain. Each flop's QN drives the next scan input, so a pattern
is inverted once for every flop that it passes. The lockup latch is open while
``clk_core`` is low.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk_core`` 889 ps, ``clk_reg`` 4 ns
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz) from the tester
   * - capture
     - 1
     - 0
     - both from the tester

In shift the scan ports have a fifth of the 10 ns period as their budget, and
the functional ports keep theirs. The clock gates take ``scan_en`` as their
test enable and are open during shift. ``scan_mode`` bypasses the reset
synchronizers, so the tester drives the reset of every register directly and
each reset must meet the widths above.

The 8-lane grade
----------------

``cpb8`` is ``cpb`` built with eight lanes, under the instance ``u_cpb`` of
its own top. Everything above holds for it except what this section gives.

- The outline is |fig8-die-width| x |fig8-die-height|. The core margin of
  1.08 um and the grid for the instance's origin are those of ``cpb``.
- |fig8-m7-free-count| M7 tracks are free over the outline, at the pitch of
  ``cpb`` from |fig8-m7-free-offset| east of the origin.
- The supply pins on M8 and M9 have the widths, pitches and first positions
  of ``cpb``, and their pairs continue across the wider outline.
- The prediction and output pins keep the order of ``cpb``, in eight bands of
  one row each instead of four bands of two rows (the specification, Outline
  and floorplan of cpb8).
- The port registers lie within |fig8-port-skew| of the mean arrival at SS.
  None of the port budgets changes.
- The streams take a column in every cycle, and the column latency is 31
  cycles. The first output column after a core reset is sampled at
  ``E3 + 32`` at the earliest. The interface description gives the stream
  rules where they differ from those at four lanes.
- A 64x64 block takes 8 x 66 = 528 cycles, and the workload run measured
  |fig8-block-cycles|. The cycle counts of the table in Throughput halve, so
  its cycles per second hold for 8K at 120 frames per second.
- The chains are |fig8-chain-lengths| flops, from chain 0 to chain 7.

.. list-table:: Clock insertion delay of ``cpb8``, from the pin to the registers
   :header-rows: 1

   * - Clock
     - SS, latest and earliest
     - FF, latest and earliest
   * - ``clk_core``
     - |fig8-ss-insertion-core|
     - |fig8-ff-insertion-core|
   * - ``clk_reg``
     - |fig8-ss-insertion-reg|
     - |fig8-ff-insertion-reg|

.. list-table:: Static IR drop of ``cpb8``, 3% per rail
   :header-rows: 1

   * - Rail
     - Drop inside the block, from its M9 pins
     - Left for the top's grid, to those pins
   * - VDD
     - |fig8-ir-vdd|
     - |fig8-ir-top-vdd|
   * - VSS
     - |fig8-ir-vss|
     - |fig8-ir-top-vss|

Each instance of ``cpb8`` draws |fig8-power| on the workload run at the
typical corner, |fig8-power-macros| of it in the four buffer macros. The
macros are written and read in every cycle of a strip at eight lanes, and
their clock gates save power only in the gaps. Both figures and the drop rest
on the buffer macro's typical-only model, and they are estimates.

Revision 2
----------

Revision 2 of both macros is laid out from revision 2's RTL with the settings,
outline and pin plan of its grade. The macro names stay ``cpb`` and ``cpb8``,
and a library holds one revision of each. Software tells the revisions apart by
bits 7:0 of the ID register, which read 0x01 in revision 1 and 0x02 in
revision 2. In revision 2, ERROR_COUNT holds at 0xFFFFFFFF instead of wrapping
to zero, and the registers take the core reset one ``clk_core`` edge after the
pipeline, so that a register access that meets a core reset is performed
exactly once. The interface description (Revisions) gives both behaviours.

For the top, revision 2 is a layout of its own behind the same abstract.

- The outline, the pins and their order, the obstructions and the supply pins
  are those of revision 1, and the abstract of each revision equals revision
  1's (``make check-views`` compares them). A top placed and routed against
  revision 1's abstract needs no change.
- The port budgets, clocks, modes and resets do not change. The cells, the
  clock tree and the scan chains are revision 2's own, so its insertion
  delays, timing views, SPEF and netlist are its own, and the top takes the
  views of the revision that it instances.

The views of revision 2 come from its layouts in ``build/cpb_eco/flow`` and
``build/cpb8_eco/flow``, under the same file names as revision 1's.

From release 1.3 the abstract blocks M1 to M6 over the whole outline, where
release 1.2 followed the block's wires shape by shape. From release 1.4 it also
blocks the threshold-voltage implant layers over the whole outline, where
release 1.3 followed the cells' implants, so that the two 4-lane grades share
one abstract. The layouts did not change. M4 and M5 stop 0.1 um
short of the edges that hold their pins, so that every pin stays open. The top
routes over the block only on the free M7 tracks and on M8 and M9, as before.

The speed grade
---------------

``cpb_fast`` is the hard macro ``cpb`` of revision 2, closed with ``clk_core``
at 800 ps (1.25 GHz) for a decoder whose pipes run at that clock. It takes the
place of ``cpb`` unchanged: everything above holds for it except what this
section gives.

- Outline, pins, pin order, supply pins, free M7 tracks and obstructions are
  those of ``cpb``, and its abstract equals that of ``cpb`` (``make
  check-views`` compares them). A top placed and routed against the abstract
  of ``cpb`` needs no change of floorplan or routing.
- ``clk_core`` runs at 800 ps in the functional mode. ``clk_reg`` stays at
  4 ns, and both run at 10 ns in the shift mode. The port budgets, the
  uncertainty (27 ps setup, 8 ps hold) and the derates are those of ``cpb``,
  since the top's registers and wires at the pins are the same. The register
  port's crossing bound becomes 2.8 ns (the 2.0 ns budget and one core
  period), and that of ``rst_reg_n`` 800 ps.
- Its function is that of revision 2 (Revision 2): the ID register reads
  0x43504202, as in ``cpb_eco``. Latency is 26 cycles (20.8 ns) and a 64x64
  block takes 1,056 cycles (845 ns), as the workload run measured.
- The port registers lie within |fast-port-skew| of the mean arrival at SS in
  the functional mode.

A chip links the views of exactly one 4-lane grade. Both grades are the macro
``cpb``, with the same Liberty cell and GDS top cell, so a library that held
both would link whichever it read first and could time a 1.25 GHz top on the
1.125 GHz views or build it with the other layout. The grades' views are kept
apart as libraries of their own: the Liberty libraries of ``cpb_fast`` are
named ``cpb_fast_ss`` and ``cpb_fast_ff`` (``cpb_ss`` and ``cpb_ff`` for
``cpb``), its views lie in ``build/cpb_fast/flow`` under the file names of
``cpb``, and ``make check-views`` holds each view to its grade's library name.

.. list-table:: Clock insertion delay of ``cpb_fast``, from the pin to the registers
   :header-rows: 1

   * - Clock
     - SS, latest and earliest
     - FF, latest and earliest
   * - ``clk_core``
     - |fast-ss-insertion-core|
     - |fast-ff-insertion-core|
   * - ``clk_reg``
     - |fast-ss-insertion-reg|
     - |fast-ff-insertion-reg|

The earliest ``clk_core`` arrivals are the buffer macros' read clocks, whose
gates are fed two levels above the leaf buffers so that each comes ahead of
the flops that its read data feeds. The flops themselves arrive as in ``cpb``.
The SS view's ``minimum_period`` of ``clk_core`` is |fast-min-period|, the
27 ps setup uncertainty included.

.. list-table:: Static IR drop of ``cpb_fast``, 3% per rail
   :header-rows: 1

   * - Rail
     - Drop inside the block, from its M9 pins
     - Left for the top's grid, to those pins
   * - VDD
     - |fast-ir-vdd|
     - |fast-ir-top-vdd|
   * - VSS
     - |fast-ir-vss|
     - |fast-ir-top-vss|

Each instance of ``cpb_fast`` draws |fast-power| on the workload run at the
typical corner, |fast-power-macros| of it in the four buffer macros, against
the grade's 50 mW. Both figures and the drop rest on the buffer macro's
typical-only model, and they are estimates.

.. list-table:: ``cpb_fast`` against ``cpb`` (sign-off figures of |run-signoff|)
   :header-rows: 1

   * - Figure
     - ``cpb`` (revision 2)
     - ``cpb_fast``
   * - ``clk_core`` period
     - 889 ps
     - 800 ps
   * - worst setup slack at SS, hold slack at FF
     - |eco-setup|, |eco-hold|
     - |fast-setup|, |fast-hold|
   * - SS view's ``minimum_period`` of ``clk_core``
     - |eco-min-period|
     - |fast-min-period|
   * - workload power at TT (estimate)
     - |eco-power|
     - |fast-power|
   * - cells after synthesis
     - |eco-synth-cells|
     - |fast-synth-cells|
   * - SLVT share of cells
     - |eco-slvt|
     - |fast-slvt|
   * - hold buffers
     - |eco-hold-buffers|
     - |fast-hold-buffers|
   * - utilization at the end
     - |eco-utilization|
     - |fast-utilization|

The compact derivative
----------------------

``cpb_compact`` is the hard macro ``cpb`` of revision 2 at 1.125 GHz in an
outline of its own, 85% of the area of ``cpb``, for a decoder whose floorplan
has less room per pipe. Everything above holds for it except what this section
gives.

- Outline: |cmp-die-width| x |cmp-die-height| (|cmp-die-area|), at 1.3:1, with
  the core 1.08 um inside it, against 154.440 x 118.800 um (18,347 um2) for
  ``cpb``. Its abstract has its own size and its own obstructions.
- Pins: the same pins, directions and layers, on the same edges in the same
  order as ``cpb``, at the same 0.192 um pitch in the same lane bands, scaled
  with the edges (table below). ``make check-views`` compares its abstract's
  pin plan with ``cpb``'s. A top routed to ``cpb`` needs its wires to the
  block's pins moved with the new band positions, in the same order.
- Free M7 tracks: one M7 track in three over the whole outline, as in ``cpb``,
  which gives |cmp-m7-free-count| tracks at a pitch of 0.192 um from
  |cmp-m7-free-offset| east of the origin. The reference-fetch bus keeps the
  tracks that fall within the smaller outline.
- Supply pins: VDD and VSS on M8 and M9 at the pitches of ``cpb``, from the
  same offsets, over the smaller outline.
- Clocks, modes, port budgets, function and register map: those of revision 2
  of ``cpb`` (``cpb_eco``), with the ID register at 0x43504202.
  Latency is 26 cycles and a 64x64 block takes 1,056 cycles, as the workload
  run measured.

A chip links the views of exactly one 4-lane grade. ``cpb_compact`` is the
macro ``cpb`` with the same Liberty cell and GDS top cell as ``cpb`` and
``cpb_fast``, so its views are kept apart as a library of their own: the
Liberty libraries are named ``cpb_compact_ss`` and ``cpb_compact_ff``, and its
views lie in ``build/cpb_compact/flow`` under the file names of ``cpb``.

.. list-table:: Pins of ``cpb_compact`` beside those of ``cpb`` (centres, um from the origin)
   :header-rows: 1

   * - Pins
     - Edge, layer
     - ``cpb``
     - ``cpb_compact``
   * - block controls (51)
     - west, M4
     - y 117.228 to 112.428
     - y 107.772 to 102.972
   * - prediction samples, lane 0 (96)
     - west, M4
     - y 107.100 to 88.860
     - y 98.844 to 80.604
   * - lane 1 (64)
     - west, M4
     - y 76.380 to 64.284
     - y 70.476 to 58.380
   * - lane 2 (64)
     - west, M4
     - y 48.732 to 36.636
     - y 45.180 to 33.084
   * - lane 3 (96)
     - west, M4
     - y 24.108 to 5.868
     - y 22.956 to 4.716
   * - intra (81)
     - north, M5
     - x 5.100 to 20.460
     - x 5.100 to 20.460
   * - ``out_valid``, ``out_start``
     - east, M4
     - y 117.228 and 117.036
     - y 107.772 and 107.580
   * - output samples, lanes 0 to 3 (20 each)
     - east, M4
     - y 101.580, 73.404, 45.228 and 17.100 down 3.648 um each
     - y 93.276, 67.500, 41.676 and 15.900 down 3.648 um each
   * - register port (75) and scan (18)
     - south, M5
     - x 5.100 to 19.308 and 21.468 to 24.732
     - the same
   * - ``rst_core_n``, ``clk_core``
     - south, M5
     - x 75.228 and 77.244
     - x 69.084 and 71.100

West and east pins stand on x = 0 and the east edge, north and south pins on
y = 0 and the north edge, each 0.084 um deep into the outline.

.. list-table:: ``cpb_compact`` against ``cpb`` (sign-off figures of |run-signoff-compact|)
   :header-rows: 1

   * - Figure
     - ``cpb`` (revision 2)
     - ``cpb_compact``
   * - die area
     - 18,347 um2
     - |cmp-die-area|
   * - utilization after placement, at the end
     - 56.6%, |eco-utilization|
     - |cmp-utilization-placed|, |cmp-utilization|
   * - worst setup slack at SS, hold slack at FF
     - |eco-setup|, |eco-hold|
     - |cmp-setup|, |cmp-hold|
   * - SS view's ``minimum_period`` of ``clk_core``
     - |eco-min-period|
     - |cmp-min-period|
   * - workload power at TT (estimate)
     - |eco-power|
     - |cmp-power|
   * - static IR drop inside the block, VDD and VSS (estimate)
     - |fig-ir-vdd|, |fig-ir-vss|
     - |cmp-ir-vdd|, |cmp-ir-vss|
   * - SLVT share of cells
     - |eco-slvt|
     - |cmp-slvt|
   * - hold buffers
     - |eco-hold-buffers|
     - |cmp-hold-buffers|
   * - port registers from the mean clock arrival (func, SS)
     - |fig-port-skew|
     - |cmp-port-skew|

.. list-table:: Clock insertion delay of ``cpb_compact``, from the pin to the registers
   :header-rows: 1

   * - Clock
     - SS, latest and earliest
     - FF, latest and earliest
   * - ``clk_core``
     - |cmp-ss-insertion-core|
     - |cmp-ff-insertion-core|
   * - ``clk_reg``
     - |cmp-ss-insertion-reg|
     - |cmp-ff-insertion-reg|

The macro-less derivative
-------------------------

``cpb_flopbuf`` is the hard macro ``cpb`` of revision 2 at 1.125 GHz with its
delay buffer in scan flops instead of the four ``fakeregfile_64x64`` macros,
for a decoder whose memory plan has no 64 x 64 register file or whose chip
would test one only by memory BIST. The block holds no memory macro. Every
storage bit, the buffer's included, is a scan flop on one of the eight chains,
so scan covers the whole block and it needs no memory BIST. It takes the place
of ``cpb`` unchanged: everything above holds for it except what this section
gives.

- Outline, pins, pin order, free M7 tracks, supply pins and obstructions are
  those of ``cpb``, and its abstract equals that of ``cpb`` (``make
  check-views`` compares them). A top placed and routed against the abstract
  of ``cpb`` needs no change.
- Clocks, modes, port budgets, function and register map are those of
  revision 2 of ``cpb`` (``cpb_eco``), with the ID register at 0x43504202.
  Latency is 26 cycles and a 64x64 block takes 1,056 cycles, as the workload
  run measured.
- No power goes to memory macros. The timing, power and IR drop rest on the
  standard cells' corners alone, and none of them on the macro's typical-only
  model. The arcs of the views carry the block's 5% on-chip variation with no
  macro term.
- The chains are |fb-chain-lengths| flops, from chain 0 to chain 7, so a chain
  load at 100 MHz takes about 22.5 us.
- The port registers lie within |fb-port-skew| of the mean arrival at SS in
  the functional mode.

A chip links the views of exactly one 4-lane grade. ``cpb_flopbuf`` is the
macro ``cpb`` with the same Liberty cell and GDS top cell as the other 4-lane
grades, so its views are kept apart as a library of their own: the Liberty
libraries are named ``cpb_flopbuf_ss`` and ``cpb_flopbuf_ff``, and its views
lie in ``build/cpb_flopbuf/flow`` under the file names of ``cpb``.

.. list-table:: ``cpb_flopbuf`` against ``cpb`` (sign-off figures of |run-signoff-flopbuf|)
   :header-rows: 1

   * - Figure
     - ``cpb`` (revision 2)
     - ``cpb_flopbuf``
   * - delay buffer
     - four 64 x 64 register-file macros
     - four slices of 16 x 64 scan flops
   * - cells after synthesis
     - |eco-synth-cells|
     - |fb-synth-cells|
   * - utilization after placement, at the end
     - 56.6%, |eco-utilization|
     - |fb-utilization-placed|, |fb-utilization|
   * - worst setup slack at SS, hold slack at FF
     - |eco-setup|, |eco-hold|
     - |fb-setup|, |fb-hold|
   * - SS view's ``minimum_period`` of ``clk_core``
     - |eco-min-period| (estimate)
     - |fb-min-period|
   * - workload power at TT
     - |eco-power| (estimate)
     - |fb-power|
   * - SLVT share of cells
     - |eco-slvt|
     - |fb-slvt|
   * - hold buffers
     - |eco-hold-buffers|
     - |fb-hold-buffers|
   * - port registers from the mean clock arrival (func, SS)
     - |fig-port-skew|
     - |fb-port-skew|

.. list-table:: Static IR drop of ``cpb_flopbuf``, 3% per rail
   :header-rows: 1

   * - Rail
     - Drop inside the block, from its M9 pins
     - Left for the top's grid, to those pins
   * - VDD
     - |fb-ir-vdd|
     - |fb-ir-top-vdd|
   * - VSS
     - |fb-ir-vss|
     - |fb-ir-top-vss|

The drop is measured with the workload run's power and no macro term.

.. list-table:: Clock insertion delay of ``cpb_flopbuf``, from the pin to the registers
   :header-rows: 1

   * - Clock
     - SS, latest and earliest
     - FF, latest and earliest
   * - ``clk_core``
     - |fb-ss-insertion-core|
     - |fb-ff-insertion-core|
   * - ``clk_reg``
     - |fb-ss-insertion-reg|
     - |fb-ff-insertion-reg|

Hand-off views
--------------

``make`` writes every view of ``cpb`` from the ECO database that the sign-off
judges, into ``build/cpb/flow``, and ``make BLOCK=cpb8`` writes those of
``cpb8`` into ``build/cpb8/flow``. Each Liberty view and each mode's SDC comes
from a session of its own, so that nothing of another corner or mode leaks
into it. The table names the files of ``cpb``. Those of ``cpb8`` carry its name
instead (``cpb8.gds``, ``cpb8.lef``, ``cpb8_ss.lib``, ``cpb8_ff.lib``,
``cpb8.v``, ``cpb8_ss.spef``, ``cpb8_ff.spef``, ``cpb8_func.sdc`` and
``cpb8_shift.sdc``), and each holds and leaves out the same as its counterpart.
``make BLOCK=cpb_fast`` writes those of the speed grade into
``build/cpb_fast/flow`` under the file names of ``cpb``, with the Liberty
libraries named ``cpb_fast_ss`` and ``cpb_fast_ff``. In the same way
``make BLOCK=cpb_compact`` writes those of the compact derivative into
``build/cpb_compact/flow`` (``cpb_compact_ss`` and ``cpb_compact_ff``), and
``make BLOCK=cpb_flopbuf`` those of the macro-less derivative into
``build/cpb_flopbuf/flow`` (``cpb_flopbuf_ss`` and ``cpb_flopbuf_ff``). The
views of ``cpb_flopbuf`` hold no buffer macro: its GDS is the whole layout,
and its netlist and SDC name no macro.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - View
     - File
     - Holds
     - Leaves out
   * - GDS
     - ``cpb.gds``
     - the whole layout with the kit's cell layouts
     - the buffer macros' layout, which the kit lacks. The four
       ``fakeregfile_64x64`` cells are empty.
   * - LEF
     - ``cpb.lef``
     - outline, pins, VDD and VSS on M8 and M9, obstructions on M1 to M6
       and the implant layers over the whole outline (M4 and M5 stopping
       0.1 um short of their pin edges) and on M8 over the core, M7 open on
       the free tracks only, M9 open between the supply pairs
     - the block's wiring
   * - Liberty
     - ``cpb_ss.lib``, ``cpb_ff.lib``
     - the functional mode at SS and at FF: every port's arcs as in the
       table above, the clock insertion delays, minimum period and pulse
       widths, pin capacitances. Each is written from constraints that time
       every port as a plain budget, without the block's crossing exceptions.
     - the shift mode, the crossing bounds (the top sets them), the port
       drivers, and arcs for ``scan_mode`` and ``pred_desc[47:25]``
   * - netlist
     - ``cpb.v``
     - the flat netlist with the stitched chains, the four buffer macros, and
       the fill and tap cells as instances without connections
     - supply connections
   * - SPEF
     - ``cpb_ss.spef``, ``cpb_ff.spef``
     - the parasitics of every net
     - nothing of the corner, since the kit has one set of extraction rules
       and both files come from one extraction
   * - SDC
     - ``cpb_func.sdc``, ``cpb_shift.sdc``
     - clocks, uncertainty, case analysis, the port budgets referenced to the
       port registers' clock pins, the block's crossing exceptions, its
       derates (5%, and 10% on the buffer macros) and its port drivers and
       loads (BUFx4 and 5 fF), for timing the block flat from its netlist and
       SPEF. The top replaces the derates, drivers and loads with its own.
     - nothing that the block's sign-off constraints set

The buffer macro has a typical-only timing and power model. Every figure that
rests on it is an estimate: the paths into and out of the macros and so the
views' ``minimum_period``, the power and the IR drop. No figure of
``cpb_flopbuf`` rests on it.

Figures of the sign-off run
---------------------------

The figures above are these, read from the sign-off report and the hand-off
views of each run. The insertion delays are the rising arcs at a 40 ps slew.

.. |run-signoff| replace:: runs 48 and 49 of the run records, the sign-offs of revision 2 with ``--record`` (run 49 for ``cpb_fast``)
.. |fig-die-width| replace:: 154.440 um
.. |fig-die-height| replace:: 118.800 um
.. |fig-m7-free-count| replace:: 805
.. |fig-m7-free-pitch| replace:: 0.192 um
.. |fig-m7-free-offset| replace:: 0.016 um
.. |fig-port-skew| replace:: 4.8 ps
.. |fig-ss-insertion-core| replace:: 217 to 246 ps
.. |fig-ff-insertion-core| replace:: 131 to 150 ps
.. |fig-ss-insertion-reg| replace:: 280 to 286 ps
.. |fig-ff-insertion-reg| replace:: 166 to 168 ps
.. |fig-m9-width| replace:: 1.6 um
.. |fig-m9-pitch| replace:: 12.0 um
.. |fig-m9-vss-x| replace:: 3.08 um
.. |fig-m9-vdd-x| replace:: 6.28 um
.. |fig-m8-pitch| replace:: 5.4 um (VDD and VSS alternating every 2.7 um)
.. |fig-ir-vdd| replace:: 1.49% (10.4 mV)
.. |fig-ir-vss| replace:: 1.35% (9.4 mV)
.. |fig-ir-top-vdd| replace:: 1.51% (10.6 mV)
.. |fig-ir-top-vss| replace:: 1.65% (11.6 mV)
.. |fig-power| replace:: 39.4 mW
.. |fig-power-macros| replace:: 20.0 mW
.. |fig-block-cycles| replace:: 1,056
.. |fig-chain-lengths| replace:: 1,703 for chains 0 to 6 and 1,700 for chain 7
.. |fig8-die-width| replace:: 171.990 um
.. |fig8-die-height| replace:: 132.300 um
.. |fig8-m7-free-count| replace:: 896
.. |fig8-m7-free-offset| replace:: 0.016 um
.. |fig8-port-skew| replace:: 6.2 ps
.. |fig8-ss-insertion-core| replace:: 238 to 278 ps
.. |fig8-ff-insertion-core| replace:: 143 to 164 ps
.. |fig8-ss-insertion-reg| replace:: 306 to 312 ps
.. |fig8-ff-insertion-reg| replace:: 181 to 184 ps
.. |fig8-ir-vdd| replace:: 2.24% (15.7 mV)
.. |fig8-ir-vss| replace:: 2.21% (15.5 mV)
.. |fig8-ir-top-vdd| replace:: 0.76% (5.3 mV)
.. |fig8-ir-top-vss| replace:: 0.79% (5.5 mV)
.. |fig8-power| replace:: 59.2 mW
.. |fig8-power-macros| replace:: 30.7 mW
.. |fig8-block-cycles| replace:: 528
.. |fig8-chain-lengths| replace:: 1,958 for chains 0 to 6 and 1,957 for chain 7
.. |fast-port-skew| replace:: 8.7 ps
.. |fast-ss-insertion-core| replace:: 192 to 253 ps
.. |fast-ff-insertion-core| replace:: 112 to 153 ps
.. |fast-ss-insertion-reg| replace:: 281 to 287 ps
.. |fast-ff-insertion-reg| replace:: 166 to 169 ps
.. |fast-min-period| replace:: 782.2 ps
.. |fast-ir-vdd| replace:: 1.58% (11.0 mV)
.. |fast-ir-vss| replace:: 1.43% (10.0 mV)
.. |fast-ir-top-vdd| replace:: 1.42% (10.0 mV)
.. |fast-ir-top-vss| replace:: 1.57% (11.0 mV)
.. |fast-power| replace:: 44.1 mW
.. |fast-power-macros| replace:: 21.3 mW
.. |fast-setup| replace:: +24.5 ps
.. |fast-hold| replace:: +9.9 ps
.. |fast-synth-cells| replace:: 49,423
.. |fast-slvt| replace:: 13.7%
.. |fast-hold-buffers| replace:: 1,032
.. |fast-utilization| replace:: 58.5%
.. |eco-setup| replace:: +16.8 ps
.. |eco-hold| replace:: +10.3 ps
.. |eco-min-period| replace:: 877.6 ps
.. |eco-power| replace:: 39.4 mW
.. |eco-synth-cells| replace:: 48,070
.. |eco-slvt| replace:: 8.3%
.. |eco-hold-buffers| replace:: 1,150
.. |eco-utilization| replace:: 57.7%

.. |run-signoff-compact| replace:: run 48 of the run records, the sign-off of ``cpb_compact`` with ``--record``
.. |cmp-die-width| replace:: 142.182 um
.. |cmp-die-height| replace:: 109.350 um
.. |cmp-die-area| replace:: 15,548 um2
.. |cmp-m7-free-count| replace:: 741
.. |cmp-m7-free-offset| replace:: 0.016 um
.. |cmp-port-skew| replace:: 7.9 ps
.. |cmp-ss-insertion-core| replace:: 211 to 244 ps
.. |cmp-ff-insertion-core| replace:: 126 to 143 ps
.. |cmp-ss-insertion-reg| replace:: 258 to 264 ps
.. |cmp-ff-insertion-reg| replace:: 153 to 156 ps
.. |cmp-min-period| replace:: 873.7 ps
.. |cmp-ir-vdd| replace:: 1.47% (10.3 mV)
.. |cmp-ir-vss| replace:: 1.43% (10.0 mV)
.. |cmp-power| replace:: 39.4 mW
.. |cmp-setup| replace:: +23.0 ps
.. |cmp-hold| replace:: +9.9 ps
.. |cmp-slvt| replace:: 8.9%
.. |cmp-hold-buffers| replace:: 1,125
.. |cmp-utilization-placed| replace:: 66.9%
.. |cmp-utilization| replace:: 68.0%

.. |run-signoff-flopbuf| replace:: run 50 of the run records, the sign-off of ``cpb_flopbuf`` with ``--record``
.. |fb-chain-lengths| replace:: 2,247 for chains 0 to 6 and 2,242 for chain 7
.. |fb-port-skew| replace:: 6.1 ps
.. |fb-ss-insertion-core| replace:: 210 to 236 ps
.. |fb-ff-insertion-core| replace:: 126 to 144 ps
.. |fb-ss-insertion-reg| replace:: 260 to 266 ps
.. |fb-ff-insertion-reg| replace:: 155 to 158 ps
.. |fb-min-period| replace:: 870.5 ps
.. |fb-ir-vdd| replace:: 0.39% (2.71 mV)
.. |fb-ir-vss| replace:: 0.32% (2.21 mV)
.. |fb-ir-top-vdd| replace:: 2.61% (18.3 mV)
.. |fb-ir-top-vss| replace:: 2.68% (18.8 mV)
.. |fb-power| replace:: 21.5 mW
.. |fb-setup| replace:: +24.9 ps
.. |fb-hold| replace:: +11.0 ps
.. |fb-synth-cells| replace:: 54,967
.. |fb-slvt| replace:: 9.4%
.. |fb-hold-buffers| replace:: 1,129
.. |fb-utilization-placed| replace:: 62.4%
.. |fb-utilization| replace:: 63.4%
