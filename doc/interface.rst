Compound prediction blender interface
=====================================

The compound prediction blender comes as two hard macros with the same pins,
``cpb`` and its 8-lane grade ``cpb8``, and the decoder top places one of them
in each of its two pipes. Two compound predictions and an intra
prediction arrive as columns on ``clk_core``, and blended 10-bit columns leave
on the same clock a fixed number of cycles later. A four-phase register port on
``clk_reg`` carries the configuration and the status. The arithmetic behind the
outputs is fixed in the specification. This note gives what is seen at the
pins, and it is written so that the testbench and the decoder top can be built
from it.

``cpb`` is built with ``LANES`` = 4, so it takes a column every two cycles.
``cpb8`` holds the same block with ``LANES`` = 8, the faster speed grade,
which takes a column in every cycle. Where the faster grade behaves
differently, this note says so.

``cpb_fast`` is the 1.25 GHz grade of the 4-lane block: the hard macro ``cpb``
of revision 2 with ``clk_core`` at 800 ps. Its pins, pin positions, outline,
port budgets, cycle behaviour and register map are those of revision 2 of
``cpb``, and only the clock period differs. Where this note speaks of ``cpb``,
it holds for ``cpb_fast`` too, and "the faster grade" still means ``cpb8``.
The ID register reads 0x43504202 in both, since the grade is a build of the
same revision, and only the timing views tell the grades apart (Integration).

``cpb_compact`` is the compact derivative of the 4-lane block: the hard macro
``cpb`` of revision 2 at 1.125 GHz in an outline of its own, 85% of the area
of ``cpb``. Its pins, their edges and their order, its port budgets, clocks,
cycle behaviour and register map are those of revision 2 of ``cpb``, and only
the outline and the pins' positions along each edge differ. Where this note
speaks of ``cpb``, it holds for ``cpb_compact`` too, with the ID register at
0x43504202.

``cpb_flopbuf`` is the macro-less derivative of the 4-lane block: the hard
macro ``cpb`` of revision 2 at 1.125 GHz in the outline and with the pins of
``cpb``, with its delay buffer in scan flops instead of register-file macros.
Its pins, pin positions, port budgets, clocks, cycle behaviour and register map
are those of revision 2 of ``cpb`` (``cpb_eco``), and nothing at the pins tells
the two apart. Where this note speaks of ``cpb``, it holds for ``cpb_flopbuf``
too, with the ID register at 0x43504202.

Ports
-----

Every stream port is registered at the pin, and every output comes straight
from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 42

   * - Port
     - Width
     - Direction
     - Clock
     - Side
     - Input or output delay
   * - ``pred0_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - 360 ps
   * - ``pred0_data``
     - 160
     - in
     - ``clk_core``
     - west
     - 360 ps
   * - ``pred1_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - 360 ps
   * - ``pred1_data``
     - 160
     - in
     - ``clk_core``
     - west
     - 360 ps
   * - ``pred_start``
     - 1
     - in
     - ``clk_core``
     - west
     - 360 ps
   * - ``pred_desc``
     - 48
     - in
     - ``clk_core``
     - west
     - 360 ps
   * - ``intra_valid``
     - 1
     - in
     - ``clk_core``
     - north
     - 445 ps
   * - ``intra_data``
     - 80
     - in
     - ``clk_core``
     - north
     - 445 ps
   * - ``out_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - 360 ps
   * - ``out_start``
     - 1
     - out
     - ``clk_core``
     - east
     - 360 ps
   * - ``out_data``
     - 80
     - out
     - ``clk_core``
     - east
     - 360 ps
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_addr``
     - 6
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - south
     - 2.0 ns
   * - ``scan_en``
     - 1
     - in
     - ``clk_core``, shift
     - south
     - 2.0 ns, in the shift mode only
   * - ``scan_mode``
     - 1
     - in
     - none
     - south
     - constant in each mode
   * - ``scan_in``
     - 8
     - in
     - ``clk_core``, shift
     - south
     - 2.0 ns, in the shift mode only
   * - ``scan_out``
     - 8
     - out
     - ``clk_core``, shift
     - south
     - 2.0 ns, in the shift mode only
   * - ``clk_core``
     - 1
     - in
     - clock
     - south
     - 889 ps period (800 ps in ``cpb_fast``), 10 ns in the shift mode
   * - ``clk_reg``
     - 1
     - in
     - clock
     - south
     - 4 ns period, asynchronous to ``clk_core``, 10 ns in the shift mode
   * - ``rst_core_n``
     - 1
     - in
     - ``clk_core``
     - south
     - 360 ps, for the release, which is synchronous to ``clk_core``
       (recovery and removal checked at its synchronizer)
   * - ``rst_reg_n``
     - 1
     - in
     - none
     - south
     - asynchronous, no budget

A budget is the delay outside the macro, counted from the mean arrival of the
clock at the port registers. The budgets are the same at 800 ps in
``cpb_fast``, since the decoder top's registers and wires at these pins are the
same. The scan budget is a fifth of the 10 ns shift
period. The minimum is 0 in every case, so hold is checked with no outside
delay. Every port register sits within 30 ps of the mean clock
arrival, and the budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load
at each pin. The prediction and output pins are in row order with row 0 at the
north, and the ``pred0_data`` and ``pred1_data`` bits of one row sit side by
side. The intra pins lie on the west half of the north edge, and both clock
pins at the middle of the south edge. The LEF gives the exact pin positions.

Streams
-------

Column format
~~~~~~~~~~~~~

A column is offered at each rising edge of ``clk_core`` at which
``pred0_valid`` is high. The other qualifiers are looked at only in such a
cycle. An offered column is accepted when it is taken into a block. That
needs three things. The core must accept columns again after any reset
(Resets), the column must not be early (Blocks, strips and gaps), and it must
either have ``pred_start`` high or belong to an open block.
``pred1_valid`` says that ``pred1_data`` carries the same column, and
``intra_valid`` says the same of ``intra_data``. ``pred_start`` and
``pred_desc`` are also looked at only with ``pred0_valid``.

A prediction column holds 10 samples of 16 bits, and an intra or output column
holds the 8 rows of the strip as 10-bit samples.

.. list-table::
   :header-rows: 1

   * - Row of the strip
     - ``pred0_data``, ``pred1_data``
     - ``intra_data``, ``out_data``
   * - border row above
     - 15:0
     - none
   * - row 0
     - 31:16
     - 9:0
   * - row ``r`` (0 to 7)
     - ``16r + 31`` to ``16r + 16``
     - ``10r + 9`` to ``10r``
   * - row 7
     - 143:128
     - 79:70
   * - border row below
     - 159:144
     - none

Prediction samples are in the 16-bit offset format of the specification
(Sample formats). For an inter-intra block each 16-bit field of ``pred0_data``
carries a 10-bit sample in its low 10 bits, and the upper 6 bits are ignored.
Intra and output samples are unsigned 10-bit values.

Blocks, strips and gaps
~~~~~~~~~~~~~~~~~~~~~~~

A block starts with a column that has ``pred_start`` high. That column is the
left border column of the block's first strip, and ``pred_desc`` is sampled in
the same cycle. The descriptor's fields and the rules for a bad descriptor are
in the specification (Block descriptor). ``CTRL.REFINE_EN`` is sampled with the
descriptor.

A block of ``W`` x ``H`` samples is sent as strips of 8 rows, top strip first.
A block 4 high is one strip. Each strip has ``Wp + 2`` columns with
``Wp = max(W, 8)``: the left border column, ``Wp`` interior columns and the
right border column. The columns of one strip come exactly two cycles apart,
with ``pred0_valid`` high in one cycle and low in the next. In the faster grade
they come on consecutive cycles.

- Gaps may fall between strips and between blocks, of any length. A gap is a
  run of cycles with ``pred0_valid`` low beyond the one low cycle that follows
  every column. A strip or block may start two cycles after the column before
  it or in any later cycle, so it may start on either cycle parity. In the
  faster grade it may start in the cycle after the column before it.
- A column in the cycle right after an accepted column is early. It is
  rejected. It gives no output and changes no block state. Its
  ``pred_start``, if high, starts nothing and is not counted as a block, and
  its descriptor is not sampled. The early column sets STATUS bit 5
  (EARLY_COLUMN) and no other error, and ERROR_COUNT adds one in its cycle.
  The cycle after a rejected column is judged as usual, so a column there is
  accepted if it would be otherwise. The faster grade has no early columns.
- With a strip begun and not yet finished, a cycle without a column exactly
  two cycles after the last accepted column is a gap inside a strip
  (STATUS bit 2). It is found once, in that cycle, however long the gap
  lasts. The low cycle right after an accepted column is no error. In the
  faster grade the gap is found in the cycle right after the last accepted
  column.
- An early column that follows a column other than the last of its strip,
  with no column in the cycle after it, therefore gives EARLY_COLUMN in its
  own cycle and STRIP_GAP in the next.
- A ``pred_start`` before the open block's last column is also a protocol
  error. The outcome of each error is given in the specification (Protocol
  errors).
- A block 4 wide has its samples in interior columns 0 to 3. Interior columns
  4 to 7 are padding, whose content is free.
- A block 4 high has its samples in rows 0 to 3. Rows 4 to 7 and both border
  rows are free.
- Border columns and border rows carry the neighbouring samples that
  refinement needs. Their content changes the output of refined blocks only.
- In a compound block, ``pred1_valid`` must be high with every column.
- In an inter-intra block, ``pred1_valid`` and ``pred1_data`` are ignored, and
  ``intra_valid`` must be high with every interior column, padding included.
  The intra column comes in the same cycle as its prediction column.
  ``intra_valid`` is ignored on border columns and in every other kind of block.
- The Cb and Cr blocks of a wedge or difference-weighted luma block follow that
  luma block, Cb first. A difference-weighted chroma block takes its weights
  from the last difference-weighted luma block accepted before it, so other
  blocks may come in between.

Without gaps a block takes the following number of cycles, from its first
column to the first column of a block that follows at once.

.. list-table::
   :header-rows: 1

   * - Block
     - Strips
     - Columns per strip
     - Cycles
     - Cycles, ``cpb8``
   * - 64 x 64
     - 8
     - 66
     - 1,056
     - 528
   * - 32 x 32
     - 4
     - 34
     - 272
     - 136
   * - 16 x 16
     - 2
     - 18
     - 72
     - 36
   * - 8 x 8
     - 1
     - 10
     - 20
     - 10
   * - 4 x 4 (padded)
     - 1
     - 10
     - 20
     - 10

Output
~~~~~~

``out_valid`` is high for one cycle for each output column, and the whole
column is on ``out_data`` in that cycle. In a steady strip the output columns
leave two cycles apart, like the input columns. An output column is made from
every accepted interior column that is not padding, and border columns and
padding give none, as do columns that are dropped, rejected or ignored.
``out_data`` carries the rows in the layout above, and rows outside the block
are driven as zero (rows 4 to 7 of a block 4 high). ``out_start`` is high with
the first output column of each block and low in every other cycle.
``out_data`` has no meaning while ``out_valid`` is low.

The column latency is fixed at 40 cycles (31 in the faster grade). A column
sampled at edge ``E`` is on the output from edge ``E + 39``, for the receiver
to sample at edge ``E + 40``. This holds for every mode, block size, gap and
protocol error, so the output repeats the input's spacing and gaps. Border
columns and padding add cycles with ``out_valid`` low, at least five at each
strip boundary (two in the faster grade). Output columns leave in the order in
which their input columns came.

The subblock latency is 26 cycles (24 in the faster grade), counted from the
edge at which a subblock's last column is sampled to the edge at which the
receiver samples that subblock's first output column. The limit is 27. Every
subblock is 8 columns wide, so the two latencies differ by exactly 14 (7 in
the faster grade). This holds for a subblock whose columns came without a
protocol error. A gap inside a strip delays the subblock's last column while
each column still leaves at the column latency, so it shortens the subblock
latency. A subblock whose first five columns come at cycles 100 to 108 and,
after a gap, its last three at 111, 113 and 115 has its first output column at
140, 25 cycles after its last column.

The output has no backpressure. The receiver must take a column in every cycle
in which ``out_valid`` is high.

Register port
-------------

Handshake
~~~~~~~~~

All ``reg_`` ports are sampled or change at rising edges of ``clk_reg``. One
access is made at a time, as follows:

1. With ``reg_req`` and ``reg_ack`` both low, the requester drives
   ``reg_write`` (high for a write), ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req`` at the same edge or a later one.
2. The port takes the request into ``clk_core`` through a synchronizer and
   performs the access exactly once.
3. ``reg_ack`` rises at a later edge. For a read, ``reg_rdata`` carries the
   value from that edge on.
4. Having sampled ``reg_ack`` high, the requester lowers ``reg_req``.
5. ``reg_ack`` falls at a later edge.
6. Having sampled ``reg_ack`` low, the requester may start the next access.

``reg_write``, ``reg_addr`` and ``reg_wdata`` must not change from the edge at
which ``reg_req`` rises to the edge at which it falls. The core domain reads
them without a synchronizer of their own, because the synchronized request
qualifies them. ``reg_rdata`` is a ``clk_reg`` register. It is stable while
``reg_ack`` is high and keeps the value of the last read until the next read is
acknowledged, so a write leaves it unchanged.

The time from a request to its acknowledge is set by the two synchronizers and
the ratio of the clocks, and it is longer while the core is in reset. The
requester must wait for each edge of ``reg_ack`` rather than count cycles.

Accesses are performed in the order in which they are made. A read that starts
after a write has been acknowledged returns what the write left, as the
register's access allows. CTRL returns bit 0 as written and zero above it, a
counter returns the written value plus whatever it has counted since, and
STATUS returns the bits that the write did not clear plus any error found
since. No register changes when it is read, so a read can be repeated freely.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word address and every register is 32 bits wide. The
registers live in the core domain, and a core reset loads the reset values
below. A register-port reset leaves them alone. Every address is
acknowledged, including the unused ones.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ID
     - read only
     - 0x43504201 (revision 1), 0x43504202 (revision 2)
     - constant identifier, revision in bits 7:0
   * - 0x01
     - CTRL
     - read and write
     - 0x00000001
     - control
   * - 0x02
     - STATUS
     - read, write one to clear
     - 0x00000000
     - sticky protocol errors
   * - 0x03
     - BLOCK_COUNT
     - read and write
     - 0x00000000
     - blocks started
   * - 0x04
     - ERROR_COUNT
     - read and write
     - 0x00000000
     - cycles with an error
   * - 0x05 to 0x3F
     - none
     - none
     - none
     - read as zero, writes ignored

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - 0
     - REFINE_EN
     - refinement allowed, sampled with each ``pred_start``
   * - CTRL
     - 31:1
     - none
     - read as zero, writes ignored
   * - STATUS
     - 0
     - MISSING_INPUT
     - ``pred1_valid`` or ``intra_valid`` missing where the block needs it
   * - STATUS
     - 1
     - NO_BLOCK
     - a column with no open block
   * - STATUS
     - 2
     - STRIP_GAP
     - a gap inside a strip
   * - STATUS
     - 3
     - EARLY_START
     - ``pred_start`` before the open block's last column
   * - STATUS
     - 4
     - BAD_DESCRIPTOR
     - a descriptor outside the allowed sets
   * - STATUS
     - 5
     - EARLY_COLUMN
     - a column in the cycle right after an accepted column, never set in the
       faster grade
   * - STATUS
     - 31:6
     - none
     - read as zero, writes ignored
   * - BLOCK_COUNT
     - 31:0
     - count
     - adds one for each accepted ``pred_start``, wraps at 2^32
   * - ERROR_COUNT
     - 31:0
     - count
     - adds one in each cycle in which any error is found. Revision 1 wraps at
       2^32, revision 2 holds at 0xFFFFFFFF.

A STATUS bit is set by its error and cleared only by writing a one to it or by
a core reset. A write of zero leaves a bit as it is. An accepted ``pred_start``
is one sampled with ``pred0_valid`` on a column that is accepted, so never on
an early column, and it counts whether or not its descriptor is bad and whether
or not it ends an open block early. A gap inside a strip is found once, in its
first cycle, however long it lasts. A write to a counter loads ``reg_wdata``,
and counting goes on from there.

Revisions
~~~~~~~~~

Revision 2 of both hard macros differs from revision 1 in two registers and
in how the registers take a core reset, and nowhere else. Pins, outline,
timing budgets and every other register are the same. The sections above
describe revision 2.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 1
     - Revision 2
   * - ID
     - reads 0x43504201
     - reads 0x43504202
   * - ERROR_COUNT
     - wraps from 0xFFFFFFFF to zero on the next error cycle
     - stays at 0xFFFFFFFF on every later error cycle
   * - every register, at a core reset
     - takes the reset at the same edge as the pipeline. A register access
       pending when ``rst_core_n`` falls is performed no earlier than ``E3``.
       An assertion inside the setup and hold window of the edge that
       performs an access can acknowledge it with part of its read data, or
       perform it again after the release.
     - takes the reset one ``clk_core`` edge after the pipeline (Core reset),
       and every access is performed once

In revision 2, ERROR_COUNT at 0xFFFFFFFF stays there until it is written or
the core is reset, so a long run of errors never reads as a few. A write in
the same cycle as an error still wins, whatever value the counter holds. After
a write of a value below the maximum, counting resumes from that value and
stops again at 0xFFFFFFFF. Software reads bits 7:0 of ID to tell the revisions
apart.

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the
logic behind it is in reset. A column offered then is ignored, and a register
access waits or must not be made, as described below.

Core reset
~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and must be released synchronously
to ``clk_core``. It clears the pipeline, the block state, the buffer pointers,
the mask store (to zero, with a normal mask type) and every register, which
takes its reset value. The register port's handshake and its read data are not
touched.

``out_valid`` and ``out_start`` are low from the first ``clk_core`` edge after
``rst_core_n`` falls. Columns that were in the pipeline are lost.

If ``rst_core_n`` is first sampled high at edge ``E1``, the first column that
can be accepted is the one sampled at edge ``E3``. Columns sampled before
``E3`` are ignored without an error or a count. From ``E3`` on, columns before
the first ``pred_start`` are dropped without counting an error. A block may
start with the column sampled at ``E3``. Its first column is a border column
and its first interior column comes two cycles later, so the first output
column after a core reset is sampled at ``E3 + 42`` at the earliest
(``E3 + 32`` in the faster grade).

The registers take the core reset one ``clk_core`` edge after the pipeline.
A register access that the core performs at or before the first ``clk_core``
edge after ``rst_core_n`` falls is performed before the reset. It completes its
handshake with its read data, because a core reset never clears them, and the
reset undoes the effect of a write. A later access waits. It is performed no
earlier than ``E4``, and then acknowledged as usual. Where ``rst_core_n``
falls inside the setup and hold window of a ``clk_core`` edge, whether that
edge counts as the first after the fall is free.

Resets in test
~~~~~~~~~~~~~~

With ``scan_mode`` high the reset synchronizers are bypassed, and the
registers take a reset at their clock edges. A reset made in a test must
therefore span a rising edge of each clock that it resets: ``rst_core_n`` one
of ``clk_core``, and ``rst_reg_n`` one of ``clk_reg`` and one of ``clk_core``.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` is asserted and released asynchronously. It is synchronized into
``clk_reg`` and, through a second synchronizer, into ``clk_core``, and it
clears the register port's handshake on both sides of the crossing. The
pipeline, the registers and the counters keep running.

``reg_ack`` is low from the first ``clk_reg`` edge after ``rst_reg_n`` falls
until the next access is acknowledged. ``reg_rdata`` has no defined value
after a register-port reset until a read is acknowledged.

The requester must hold ``reg_req`` low while ``rst_reg_n`` is low. It may
raise ``reg_req`` at any ``clk_reg`` edge after ``rst_reg_n`` rises, and the
port performs the access once its own logic has left reset. An access in
flight when ``rst_reg_n`` falls may or may not take effect, depending on
whether the core had already performed it. The requester must repeat every
access that was not acknowledged.

Where requests meet
-------------------

Where two requests can meet on one register, one address or one resource, the
outcome is fixed below, or the table says that the order is free. The testbench
accepts either outcome only where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - STATUS bit cleared by a write of one in the core cycle in which its
       error is found
     - The bit stays set. A write never sets a bit.
   * - Counter written in the core cycle in which it would count
     - The written value is kept and that cycle's count is lost. Counting goes
       on from the written value.
   * - Counter read while it counts
     - The read returns the count in the core cycle in which the access is
       performed, before that cycle's increment, with all 32 bits from that
       cycle. For a read, a counter write and a STATUS clear alike, an error
       or block start in a cycle before the edge at which ``reg_req`` rises is
       included, one in a cycle after the edge at which ``reg_ack`` rises is
       not, and between those edges the order is free. The cycle of an error
       is the cycle of its column, or of the missing column for a gap inside a
       strip. An exact count is read while the streams are idle.
   * - CTRL written while blocks are in flight
     - CTRL is sampled with each ``pred_start``, so a block in flight keeps the
       value that it started with. A block whose ``pred_start`` is sampled
       before ``reg_req`` rises uses the old value, and one sampled after
       ``reg_ack`` rises uses the new one. Between those edges the order is
       free.
   * - Register access not performed by the first ``clk_core`` edge after
       ``rst_core_n`` falls, or made during the core reset
     - It waits, is performed no earlier than ``E4``, and is acknowledged
       once. A read returns the register as it stands after the reset.
   * - Access performed at or before the first ``clk_core`` edge after
       ``rst_core_n`` falls
     - Its acknowledge completes with its read data, which the core reset
       never clears. A write's effect is undone by the reset.
   * - Access in flight when ``rst_reg_n`` falls
     - It may or may not take effect, and ``reg_ack`` is low from the first
       ``clk_reg`` edge after ``rst_reg_n`` falls until the next access is
       acknowledged. The requester repeats it. A repeated read or CTRL write
       gives the same result as one, and a repeated counter write or STATUS
       clear also acts on what was counted or found in between.
   * - Two columns offered in consecutive cycles
     - If the first is accepted, the second is an early column and is
       rejected (STATUS bit 5). If the first was rejected, dropped or
       ignored, the second is judged as usual. In the faster grade both are
       judged as usual.
   * - Delay buffer read and write
     - Both addresses advance in every ``clk_core`` cycle, gaps included, and
       the read address trails the write address by a fixed count of 27
       entries (21 in the faster grade). A read never meets a write on one
       address.
   * - Mask store written by a difference-weighted luma block and read by a
       chroma block
     - A chroma block takes the mask of the last difference-weighted luma block
       accepted before it, even when it follows that block with no gap, and a
       later luma block never changes its weights.
   * - Errors of several kinds in one cycle
     - Every STATUS bit concerned is set, and ERROR_COUNT adds one.

Integration
-----------

The decoder top places two identical instances, one in each pipe. They share
no state, and a reset of one has no effect on the other. A chip links the views
of exactly one 4-lane grade, ``cpb``, ``cpb_fast``, ``cpb_compact`` or
``cpb_flopbuf``: each is the macro ``cpb`` with the same pins, ``cpb_compact``
in an outline of its own and the others in that of ``cpb``, and their Liberty
libraries are named ``cpb_ss`` and ``cpb_ff``, ``cpb_fast_ss`` and
``cpb_fast_ff``, ``cpb_compact_ss`` and ``cpb_compact_ff``, or
``cpb_flopbuf_ss`` and ``cpb_flopbuf_ff``. Placement, routing over the block,
power, the timing views, reset sequencing, throughput by block shape and test
are in the integration notes (Compound prediction blender integration notes).
