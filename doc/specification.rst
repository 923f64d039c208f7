Compound prediction blender specification
==========================================

The compound prediction blender (cpb) sits between motion-compensated
interpolation and reconstruction in each pipe of the AV1/AV2 decoder. It takes
two compound predictions as 16-bit intermediates and an intra prediction,
refines luma compound blocks by optical flow, blends the predictions with the
block's weights and sends 10-bit samples to reconstruction. It is a flat hard
macro in ASAP7, clocked at 1.125 GHz (889 ps). Two grades are built from the
same RTL, ``cpb`` with 4 lanes and ``cpb8`` with 8 (The 8-lane grade), and the
decoder top instances one of them twice. A third grade, ``cpb_fast``, is the
4-lane block of revision 2 closed at 1.25 GHz (800 ps) in the outline and with
the pins of ``cpb`` (Speed grade). Two derivatives of revision 2 take the place
of ``cpb`` in other decoders: ``cpb_compact`` in a smaller outline (Compact
derivative), and ``cpb_flopbuf`` with its delay buffer in scan flops instead of
memory macros (Macro-less derivative).

This document fixes every format, rounding, clamp and latency of the unit, and
its floorplan and clocking. The reference model follows it bit for bit, and the
testbench compares the RTL against the model. Ports, stream timing and the
register map are in the interface description.

The standard cited throughout is the *AV1 Bitstream & Decoding Process
Specification* (Alliance for Open Media, version 1.0.0 with errata). Section
numbers refer to it.

Arithmetic conventions
----------------------

All values are integers. The standard's functions from section 4.7
(mathematical functions) apply:

- ``Round2(x, n)`` is ``(x + 2^(n-1)) >> n`` with an arithmetic shift, and
  ``x`` for ``n = 0``.
- ``Round2Signed(x, n)`` is ``Round2(x, n)`` for ``x >= 0`` and
  ``-Round2(-x, n)`` otherwise, so it rounds symmetrically about zero.
- ``Clip3(lo, hi, x)`` limits ``x`` to ``[lo, hi]``.
- ``FloorLog2(x)`` is the position of the leading one of ``x > 0``.

One more is defined here. ``Reduce8(x, n) = Clip3(-128, 127, Round2Signed(x, n))``
reduces a gradient or difference to 8 bits signed.

Sample formats
--------------

A prediction sample on ``pred0_data`` or ``pred1_data`` is a 16-bit two's
complement value ``P``. It carries the standard's compound intermediate
``x`` (section 7.11.3.4 with ``InterRound1 = 7``, four fraction bits at 10-bit
depth) less 8192::

    P = x - 8192

A flat 10-bit sample ``s`` therefore arrives as ``16 s - 8192``, so black is
-8192 and white (1023) is 8176. The interpolator overshoots at sharp edges, and
the format holds the whole range of ``x`` that the standard's filters give
(about -20,600 to 36,950).

An intra sample on ``intra_data`` is an unsigned 10-bit sample.

For an inter-intra block, ``pred0_data`` carries the single inter prediction
already rounded to a 10-bit sample, as the standard gives it for a
non-compound block. The sample is the low 10 bits of each 16-bit field, and the
upper 6 bits are ignored.

Block format
------------

A block of ``W`` x ``H`` samples arrives as strips of 8 rows, top strip first.
``W`` and ``H`` are 4, 8, 16, 32 or 64. A strip is ``Wp + 2`` columns, with
``Wp = max(W, 8)``: the left border column, ``Wp`` interior columns and the
right border column. A column holds 10 samples per prediction: the border row
above, rows 0 to 7 of the strip, and the border row below.

A block 4 wide is padded to 8 interior columns. Interior columns 4 to 7 of
such a strip are padding, whose content is free and which produce no output.
A block 4 high is one strip whose rows 0 to 3 hold the block. Rows 4 to 7 of
its columns are free, and the output drives them as zero. Every subblock is
therefore 8 columns wide, and border columns, border rows and padding produce
no output.

Columns of one strip arrive exactly two cycles apart, and on consecutive cycles
in the faster grade (see Lanes and speed grades). Gaps are allowed between
strips and between blocks, and a strip or block may start on either cycle
parity. The stream rules are given in the interface description (Blocks,
strips and gaps).

Block descriptor
----------------

``pred_desc`` is sampled with the first column of a block, the cycle in which
``pred_start`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - plane
     - 0 luma, 1 Cb, 2 Cr, 3 reserved
   * - 4:2
     - width code
     - ``W = 4 << code``, 0 to 4
   * - 7:5
     - height code
     - ``H = 4 << code``, 0 to 4
   * - 10:8
     - compound type
     - 0 average, 1 distance-weighted, 2 wedge, 3 difference-weighted,
       4 inter-intra, 5 to 7 reserved
   * - 11
     - refine
     - optical-flow refinement requested
   * - 15:12
     - weight
     - ``w0`` of a distance-weighted block, 0 to 15, with ``w1 = 16 - w0``
   * - 19:16
     - wedge index
     - 0 to 15
   * - 20
     - wedge sign
     - the standard's ``wedge_sign``
   * - 21
     - mask type
     - the standard's ``mask_type`` of a difference-weighted block
   * - 23:22
     - inter-intra mode
     - 0 DC, 1 vertical, 2 horizontal, 3 smooth
   * - 24
     - wedge inter-intra
     - the standard's ``wedge_interintra``
   * - 47:25
     - reserved
     - ignored

A block is refined when its refine bit is set, the ``REFINE_EN`` bit of the
control register is set, the plane is luma, the compound type is average or
distance-weighted, and both ``W`` and ``H`` are 8 or more. The refine bit is
ignored on every other block.

Wedge compound and inter-intra are defined for luma blocks with ``W`` and ``H``
of 8, 16 or 32, and for their chroma blocks (4, 8 or 16). A descriptor is bad
when any of the following holds:

- the plane, a size code or the compound type is reserved
- a wedge or inter-intra block has a size outside the sets above
- an inter-intra block has one side four times the other (luma 8 x 32 and
  32 x 8, chroma 4 x 16 and 16 x 4), which the standard excludes from
  inter-intra
- a chroma difference-weighted block has a width or height code of 4 (64),
  since no luma block of this unit leaves a mask for it

The block of a bad descriptor is processed as an unrefined average block, with
a size code above 4 taken as 4, and the error is counted (STATUS bit 4). This
holds at both lane counts.

The chroma format is 4:2:0. The Cb and Cr blocks of a wedge or
difference-weighted luma block follow that luma block, Cb first.

Refinement
----------

Refinement estimates one motion offset per 8 x 8 subblock from the two
predictions and corrects the blended sample by that offset times the
difference of the predictions' gradients. Subblock ``k`` of a strip is
interior columns ``8k`` to ``8k + 7``.

Gradient stage
~~~~~~~~~~~~~~

For row ``r`` (0 to 7) of interior column ``c`` and prediction ``i``:

- ``gx_i = P_i[r][c+1] - P_i[r][c-1]``
- ``gy_i = P_i[r+1][c] - P_i[r-1][c]``

Rows -1 and 8 are the border rows. The left neighbour ``c-1`` is the last
column accepted before ``c``. For the even rows (0, 2, 4 and 6) the right
neighbour ``c+1`` is the next accepted column if it came exactly two cycles
after ``c``, and ``c`` itself otherwise. The odd rows form their gradients a
cycle later from the same port register, so their right neighbour is also the
next accepted column if it came three cycles after ``c``. That happens only
after a one-cycle gap inside a strip. In the faster grade every row takes the
next accepted column if it came one cycle after ``c``, and ``c`` itself
otherwise. Gaps inside a strip are a protocol error, so a correct stream always
has both neighbours.

With ``w0 = 8`` for an average block and the descriptor's weight for a
distance-weighted one, and ``w1 = 16 - w0``:

- ``u = Reduce8(gx_0 + gx_1, 4)``
- ``v = Reduce8(gy_0 + gy_1, 4)``
- ``d = Reduce8(P_0[r][c] - P_1[r][c], 3)``
- ``gdx = Reduce8(w0 gx_0 - w1 gx_1, 7)``
- ``gdy = Reduce8(w0 gy_0 - w1 gy_1, 7)``
- ``S = Clip3(-32768, 32767, Round2(w0 P_0 + w1 P_1, 3))``

``u`` is about four times the horizontal slope in samples per sample, and
``d`` about twice the difference in samples, so the offset below comes out in
samples. The shifts keep ordinary textures well inside 8 bits.

``S`` is the weighted prediction sum in the scale of ``P_0 + P_1``. The true
sum needs 17 bits, so ``S`` saturates to 16 bits before it is stored. The
saturation never changes an output. A sum above 32,767 gives a result above
1,470 before the final clip, and one below -32,768 gives one below 0, for any
refinement term.

Least-squares sums
~~~~~~~~~~~~~~~~~~

Over the 64 samples of a subblock:

- ``s_uu = sum u^2``, ``s_vv = sum v^2``, ``s_uv = sum u v``
- ``s_ud = sum u d``, ``s_vd = sum v d``

``s_uu`` and ``s_vv`` lie in 0 to 2^20, and the other three within
-2^20 to 2^20.

Solver
~~~~~~

The solver gives two offsets ``ox`` and ``oy`` per subblock, in 1/32 sample.

1. Normalize. ``m`` is the largest of the five magnitudes, and
   ``n = max(0, BitLength(m) - 14)``, where ``BitLength(0) = 0``. Each sum is
   replaced by ``Round2Signed(s, n)``. The results ``a = s_uu``, ``b = s_uv``,
   ``c = s_vv``, ``e = s_ud`` and ``f = s_vd`` lie within -16,384 to 16,384.
2. Determinant and numerators:

   - ``det = a c - b^2``
   - ``nx = b f - c e``
   - ``ny = b e - a f``

3. A subblock with ``det <= 0`` gets ``ox = oy = 0``. Unrounded sums never give
   a negative ``det``, but the rounding of step 1 can, for instance on a
   straight edge.
4. Divide as the standard's resolve divisor process does (section 7.11.3.7):
   ``k = FloorLog2(det)``, ``e' = det - 2^k``,
   ``f' = Round2(e', k - 8)`` when ``k > 8`` and ``e' << (8 - k)`` otherwise,
   ``divFactor = Div_Lut[f']``.
5. ``ox = Clip3(-32, 31, Round2Signed(nx divFactor, k + 9))`` and
   ``oy = Clip3(-32, 31, Round2Signed(ny divFactor, k + 9))``.

``Div_Lut`` is the standard's 257-entry table (section 7.11.3.7), equal to
``round(2^22 / (256 + i))`` for ``i`` = 0 to 256. No entry is a tie. Its
entries 0, 1, 2, 3, 128 and 256 are 16384, 16320, 16257, 16194, 10923 and
8192. The step 5 shift is the table's 14 fraction bits plus ``k`` less the
5 bits of the offset's fraction.

An offset of 31 is just under one sample. With ``u`` and ``d`` scaled as
above, ``ox ≈ -32 (s_vv s_ud - s_uv s_vd) / det``.

Refined sample
~~~~~~~~~~~~~~

- ``R = Round2Signed(ox gdx + oy gdy, 2)``, within -2,048 to 2,048
- ``out = Clip3(0, 1023, Round2(S + 16384 + R, 5))``

With zero offsets an average block gives exactly the unrefined average below.
A distance-weighted block with zero offsets rounds twice and can differ from
the unrefined result by one.

The even rows of a column take their subblock's offsets only if the
subblock's last column is accepted at most 14 cycles after the column. The odd
rows reach the blend stage a cycle later, so they take them if it is accepted
at most 15 cycles after. In the faster grade the whole column takes them within
7 cycles. A correct stream always meets these bounds. Otherwise the rows leave
with ``ox = oy = 0``. This happens after a gap inside a strip, which delays the
subblock's last column, and for a subblock cut short by a new block, which is
never solved. After a one-cycle gap the two halves of a column can differ.
With a subblock's columns at cycles 100, 102, ... 108, 111, 113 and 115, the
column at 100 takes the offsets in its odd rows and zero offsets in its even
rows.

Arithmetic implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL may compute any of the steps above in another order or form as long as
every result is the same bit for bit. The RTL takes three freedoms.

- The squares ``u^2``, ``v^2`` and ``b^2`` are squarers, which need about half
  the partial products of a multiplier ("Generating high-performance
  arithmetic operators for FPGAs", de Dinechin, Klein and Pasca, section 1.1).
- Operand widths follow the ranges above and no further: 8-bit operands into
  the products, 16-bit normalized sums into the solver, and a numerator
  saturated once its offset must clamp. This is the approach of "Computing
  just right: Application-specific arithmetic" (de Dinechin).
- The multiplier stages are balanced against the 889 ps clock, as the
  frequency-directed pipelining of "Building Custom Arithmetic Operators with
  the FloPoCo Generator" (de Dinechin, on custom pipelines) does, with each
  16 x 16 product split over two stages.

Blending without refinement
---------------------------

Every output is clipped with ``Clip3(0, 1023, ...)``. With ``x_i = P_i + 8192``:

.. list-table::
   :header-rows: 1

   * - Compound type
     - Output before the clip
   * - average
     - ``Round2(x_0 + x_1, 5)``
   * - distance-weighted
     - ``Round2(w0 x_0 + w1 x_1, 8)``
   * - wedge, difference-weighted
     - ``Round2(m x_0 + (64 - m) x_1, 10)``
   * - inter-intra
     - ``Round2(m I + (64 - m) Q, 6)``

``I`` is the intra sample and ``Q`` the inter sample on ``pred0_data``. These
are the standard's rounding at 10-bit depth (sections 7.11.3.1 and 7.11.3.14,
``InterPostRound = 4``). The inter-intra weight ``m`` applies to the intra
sample.

Weights
-------

Weights ``m`` lie in 0 to 64. Row ``i`` and column ``j`` count within the
block, from its top-left sample.

Wedge
~~~~~

A luma wedge block takes ``m = WedgeMask[W][H][wedge_sign][wedge_index][i][j]``
of the standard's wedge mask process (section 7.11.3.11), built from the
master ramps, the codebook and the sign flip of its initialization. A wedge
inter-intra block uses ``wedge_sign = 0``, as the standard does.

A chroma block takes the luma block's mask, ``2W`` x ``2H``, averaged over
2 x 2 as the mask blend process does (section 7.11.3.14)::

    m = Round2(M[2i][2j] + M[2i][2j+1] + M[2i+1][2j] + M[2i+1][2j+1], 2)

The wedge mask is a function of position only, so the unit computes it again
for each chroma block.

Difference-weighted
~~~~~~~~~~~~~~~~~~~

A luma block takes, as in section 7.11.3.12 at 10-bit depth::

    m = Clip3(0, 64, 38 + Round2(|P_0 - P_1|, 6) / 16)
    m = 64 - m when mask_type is 1

The weights of a luma block span 38 to 64, or 0 to 26 when inverted. A chroma
block averages the luma weights as above, after the inversion, exactly as the
standard does. Averaging first and inverting afterwards is wrong whenever the
four weights sum to 2 modulo 4 (38, 38, 39, 39 gives 39, which inverts to 25,
where the standard gives 26).

The unit keeps the averages of the last difference-weighted luma block in the
mask store, 32 x 32 entries of 5 bits at chroma resolution. An entry holds the
average less its base, 38 for a normal mask and 0 for an inverted one, and the
store keeps the block's mask type to select the base. A chroma
difference-weighted block reads entry ``[i][j]`` and adds the base. The store
keeps its content until the next difference-weighted luma block overwrites it.
A chroma block that reads outside the ``W/2`` x ``H/2`` area of that luma
block gets weights there that are not defined. A core reset clears it to zero
with a normal mask type. The store serves chroma blocks of up to 32 x 32, the
chroma of a 64 x 64 luma block. A chroma difference-weighted block 64 wide or
high has no luma block in this unit, and its descriptor is bad (Block
descriptor).

Inter-intra
~~~~~~~~~~~

Without wedge, the weights follow the standard's intra mode variant mask
(section 7.11.3.13) at the plane's own block size, with
``scale = 128 / max(W, H)`` and the standard's ``Ii_Weights_1d`` ramp:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``m``
   * - DC
     - 32
   * - vertical
     - ``Ii_Weights_1d[i scale]``
   * - horizontal
     - ``Ii_Weights_1d[j scale]``
   * - smooth
     - ``Ii_Weights_1d[min(i, j) scale]``

With wedge inter-intra, the weights are the wedge weights above.

Latency and throughput
----------------------

The unit never stalls. ``cpb`` is built with ``LANES`` = 4, so each lane takes
two rows of a column and a column takes two cycles. Both lane counts were
synthesized with the same script and settings (run records, Lane count
synthesis).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2)
   * - 4
     - 48,260
     - 13,374
     - 8,539
   * - 8
     - 63,150
     - 15,628
     - 10,615.5

The estimate is about 50,000 cells, and 4 lanes is nearer to it, so ``cpb`` is
built with 4. ``LANES`` = 8 is the faster speed grade, which release 1.2 adds
as a second hard macro, ``cpb8`` (The 8-lane grade). Each grade is signed off
with its own configuration and its own bench runs, so the figures of one never
count against the goals of the other.

A column is sampled at a rising edge ``E`` of ``clk_core``. With 4 lanes, each
output column (interior and not padding) is driven on ``out_data`` from edge
``E + 39``, so the receiver samples it at ``E + 40``, whatever the block's
mode, size or gaps.
This is a column latency of 40 cycles, counted from the cycle in which the
column is on the input ports to the cycle in which it is on ``out_data``. The
subblock latency, from the cycle in which a subblock's last column is on the
ports to the cycle in which its first output column is on ``out_data``, is 26
cycles in every mode. The requirement is 27 at most.

Half-column sequencing
~~~~~~~~~~~~~~~~~~~~~~

Lane ``k`` takes row ``2k`` in the first cycle of a column and row ``2k + 1``
in the second. A lane's two rows are therefore adjacent on the west pins, in
its band of the floorplan and in buffer macro ``k``. The order is not seen at
the ports.

- The port registers take the whole column in its cycle. The window of column
  ``c`` is complete when column ``c + 1`` arrives two cycles later.
- The gradient, product and column tree stages take the even rows of a column
  in one cycle and its odd rows in the next. Each of the five column trees
  has four inputs, one adder level fewer than with 8 lanes, so the subblock
  accumulator adds their sums in the same cycle. It adds both halves of each
  of the 8 columns.
- The solver is the same as with 8 lanes (10 cycles). It gets a subblock
  every 16 cycles.
- The blend lanes take the even rows of an output column in one cycle and the
  odd rows in the next. The output register drives the whole column once the
  odd rows are done, so ``out_valid`` is high for one cycle per column.
- The mask generator and the mask store work on the rows of the half-column in
  the lanes' order. A difference-weighted chroma entry averages rows ``2k``
  and ``2k + 1`` of two luma columns, so its store write is formed once the
  odd rows of the second column are weighted.

Two cycles are added ahead of the solver. One comes from the window, because
column ``c + 1`` arrives two cycles after ``c``. The other comes from the odd
rows, which trail the even rows by a cycle through the gradient, product and
tree stages. The shared stage of the trees and the accumulator takes one cycle
back, so the solver starts one cycle later than with 8 lanes. The odd rows also
take one more cycle in the blend lanes, which gives the budget below for a
subblock's last column.

.. list-table:: Stage budget (``LANES`` = 4)
   :header-rows: 1

   * - Stage
     - Cycles
   * - port register, column ``c + 1`` into the window
     - 3
   * - gradients of the odd rows, reduction to 8 bits
     - 2 + 1
   * - products and squares
     - 2
   * - column tree and subblock accumulator, in one stage
     - 1
   * - solver
     - 10
   * - offset broadcast registers
     - 1
   * - refinement, weights, rounding of the odd rows, output register
     - 5 + 1
   * - total for a subblock's last column
     - 26

The limit is 27 cycles, and the design keeps one cycle of it. A subblock's
first column is on the ports 14 cycles before its last, so every column leaves
26 + 14 = 40 cycles after it was on the ports.

Throughput
~~~~~~~~~~

A 64 x 64 block is 8 strips of 66 columns, two cycles each, so 1,056 cycles.
With 64 x 64 luma blocks and 32 x 32 chroma blocks, every block compound, a
pipe needs 778 M cycles per second for 8K at 60 frames per second, within the
1,125 M available. This holds for blocks of 16 x 16 and larger. Small blocks
carry two border columns per strip, and 4-wide chroma blocks are padded to 8
interior columns. A frame made only of 8 x 8 blocks therefore needs 1.87 G
cycles per second (622 M for luma and 1,244 M for chroma). Frames of 16 x 8
blocks need 1.18 G, and frames of 8 x 16 or 8 x 32 blocks 1.24 G. These are
above what a pipe has, and the integration notes list them per block shape.

Lanes and speed grades
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` = 8 each lane takes one row per cycle, a column takes one cycle,
and the half-column stages above take the whole column at once. The figures
that differ are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 4 (``cpb``)
     - ``LANES`` = 8 (``cpb8``)
   * - cycles between the columns of a strip
     - 2
     - 1
   * - subblock latency
     - 26
     - 24
   * - column latency
     - 40
     - 31
   * - offsets taken if the subblock's last column is at most this many
       cycles later
     - 14 for the even rows, 15 for the odd rows
     - 7
   * - right neighbour, when not the column itself
     - the next accepted column two cycles later, or for the odd rows also
       three cycles later
     - the next accepted column one cycle later
   * - cycles between subblocks at the solver
     - 16
     - 8
   * - cycles per 64 x 64 block
     - 1,056
     - 528
   * - frame rate at 8K for 778 M cycles per second
     - 60
     - 120
   * - early column rule (STATUS bit 5)
     - yes
     - no

The faster grade keeps the budget below, with 3 of the 27 cycles left for
placement.

.. list-table:: Stage budget (``LANES`` = 8)
   :header-rows: 1

   * - Stage
     - Cycles
   * - port register, next column into the window
     - 2
   * - gradients, reduction to 8 bits
     - 2
   * - products and squares
     - 2
   * - column tree and subblock accumulator
     - 2
   * - solver
     - 10
   * - offset broadcast registers
     - 1
   * - refinement, weights, rounding, output register
     - 5
   * - total for a subblock's last column
     - 24

Delay buffer
~~~~~~~~~~~~

Each column waits in a 64 x 256-bit buffer until its subblock's offsets are
ready. The buffer is four 64 x 64 macros, and macro ``k`` holds rows ``2k`` and
``2k + 1``, the two rows of lane ``k``. A column is written once, as one
256-bit word, when the sums and differences of its odd rows are formed. It is
read once, and the blend lanes take its even rows and then its odd rows. In
``cpb_flopbuf`` a slice of flops with the same ports and behaviour takes the
place of each macro (Macro-less derivative).

The buffer is a fixed delay in cycles. Its write and read addresses both
advance in every cycle, gaps and the idle cycle of each column included, so a
gap never moves the latency. By the
budget above, the reduced odd rows of a column are ready 6 cycles after the
column was on the ports, and the column's write data is formed from them and
the held even rows in that cycle. A subblock's first column must be read 34
cycles after it was on the ports, in the cycle in which its subblock's offsets
reach the broadcast registers, and every column is read at that same delay. A
column is therefore on the read outputs 28 cycles after the cycle in which it
was on the write inputs. The macro's read takes one cycle, so the read address
trails the write address by 27, and a read never meets a write on one address.
So 28 of the 64 entries lie between the two addresses, and in a steady strip
every other one holds a column, 14 columns in all. The faster grade writes a column in every cycle, 4 cycles after
it was on the ports, and reads it 22 cycles later, with the read address 21
behind the write address.

Each macro has a write clock and a read clock, and each of the eight clocks
has a clock gate of its own beside its macro:

- The write clock runs only in a cycle that writes a column: once in two
  cycles of a strip with 4 lanes, in every cycle of a strip with 8, and never
  in a gap.
- An entry that is not written keeps the column written to it 64 cycles
  before, so an entry's contents cannot tell a column from a stale one. The
  valid bit of each column is therefore kept beside the buffer, not in it: it
  travels with the column information that is delayed from the accumulator to
  the output register, as the output flag of each stage. Failing case, were
  the valid bit stored and read with the data: after a block the stream goes
  idle, every entry of the block still holds its column 64 cycles after it was
  written, and every column would leave a second time; a strip on the other
  cycle parity would do the same with the entries between its columns.
- The read clock runs only for the read of an output column. The read takes
  one cycle, so the gate is enabled in the cycle before the read, from the
  output flag of the column that the read returns.
- With its read clock stopped, a macro keeps its last read data on its
  outputs. The mask generator and the blend lanes load read data only for an
  output column, so held data is never used.

Each row uses 32 bits:

.. list-table::
   :header-rows: 1

   * - Block
     - Bits 15:0
     - Bits 23:16
     - Bits 31:24
   * - refined
     - ``S``
     - ``gdx``
     - ``gdy``
   * - other compound
     - ``P_0``
     - ``P_1[7:0]``
     - ``P_1[15:8]``
   * - inter-intra
     - ``P_0``
     - ``I[7:0]``
     - ``I[9:8]`` in bits 25:24, zero above

The 8-lane grade
----------------

The faster grade is built as a second hard macro, ``cpb8``, from the same RTL,
constraints and flow as ``cpb``. Its top module (``rtl/cpb8.v``) instances
``cpb`` with ``LANES`` = 8 as ``u_cpb``, passes every port through by name and
holds nothing else. The two macros differ in name, so that one library can
hold both.

.. list-table::
   :header-rows: 1

   * - Item
     - 4-lane grade
     - 8-lane grade
   * - top module, LEF macro, GDS top cell, Liberty cell
     - ``cpb``
     - ``cpb8``
   * - ``LANES``
     - 4
     - 8
   * - flow settings
     - ``flow/blocks/cpb.mk``
     - ``flow/blocks/cpb8.mk``
   * - design description
     - ``design.json``
     - ``designs/cpb8.json``
   * - sign-off configuration
     - ``signoff/cpb.toml``
     - ``signoff/cpb8.toml``, which includes ``signoff/cpb8.limits.toml``
       and not the limits of ``cpb``

The ports, clocks (``clk_core`` at 889 ps, ``clk_reg`` at 4 ns), modes
(``func`` and ``shift``), port budgets, constraints, scan chains and clock
gates are those of ``cpb``, and so is every limit except the outline and the
throughput. Every instance of ``cpb8`` lies one level lower, under ``u_cpb``,
so a name anchored at the top of ``cpb`` must be written again for ``cpb8``.
The clock crossings of its sign-off configuration are named that way.

The testbench serves both grades. The define ``CPB8`` sets its lane count to 8
and its device under test to ``cpb8``, and without the define it tests ``cpb``.
The reference model already covers both lane counts and does not change.

Streams at 8 lanes
~~~~~~~~~~~~~~~~~~

``cpb8`` takes a column in every cycle. The stream rules of the interface
description (Blocks, strips and gaps) hold with these differences.

- The columns of a strip come on consecutive cycles. There is no cycle parity
  and no early column, so STATUS bit 5 is never set.
- A strip or block may start in the cycle right after the last column before
  it, so strips and blocks can follow each other back to back without an
  error.
- A cycle without a column right after an accepted column of an unfinished
  strip is a gap inside a strip (STATUS bit 2), found in that cycle. The
  column before the gap is then its own right neighbour in every row. A column
  whose subblock's last column comes more than 7 cycles after it leaves with
  zero offsets (Refined sample). With a subblock's columns at cycles 100 to
  104 and 106 to 108, the column at 100 takes zero offsets and the others take
  the subblock's offsets.
- Gaps between strips and between blocks may have any length.
- In a steady strip ``out_valid`` is high in consecutive cycles. Back-to-back
  strips leave it low for two cycles at each strip boundary, those of the
  right border column of one strip and the left border column of the next,
  and padding adds its own cycles.

Latency and throughput at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages take the whole column at once, so none of the cycles that the
half-column sequencing adds is needed. A subblock's last column passes the
stage budget for ``LANES`` = 8 in 24 cycles. Its first column is on the ports
7 cycles earlier, so every column leaves 24 + 7 = 31 cycles after it was on the
ports. A column sampled at edge ``E`` is driven on ``out_data`` from edge
``E + 30`` and sampled by the receiver at ``E + 31``, in every mode.

A 64 x 64 block is 8 strips of 66 columns, one cycle each, so 528 cycles
against the 1,056 of ``cpb``. With 64 x 64 luma and 32 x 32 chroma blocks, a
pipe then carries 8K at 120 frames per second in the same 778 M cycles per
second. The small-block figures of Throughput hold for ``cpb8`` at 120 frames
per second. The table in Lanes and speed grades lists these figures beside
those of ``cpb``.

Outline and floorplan of cpb8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, so the outline of ``cpb8`` is fixed at its first synthesis
and derived as that of ``cpb`` (Floorplan). That netlist counts 11,895.4 um2
with its flops at scan size and the four macros (64,548 cells after
synthesis, 15,668 of them registers), so the core needs 22,029 um2 at 54%. A
core 129.9 um high gives that area with the die at 1.3:1, which rounds up to
482 rows. The die is then 132.300 um high and 171.990 um wide, and the core
3,145 sites wide.

.. list-table:: Outline (``cpb8``)
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 171.990 um
     - 132.300 um
     - 22,754 um2
   * - core (1.08 um margin, 3,145 sites by 482 rows)
     - 169.830 um
     - 130.140 um
     - 22,102 um2

The starting utilization is 53.8%. The die width and height are goals of the
sign-off configuration of ``cpb8``.

The floorplan is that of ``cpb`` with one row to each lane.

- Data flows from west to east. The eight lanes are horizontal bands of one
  row each, lane 0 (row 0) at the north and lane 7 (row 7) at the south.
- Prediction pins are ordered by row on the west edge, with the ``pred0`` and
  ``pred1`` samples of one row side by side in the row's own band. The border
  row above enters in the band of row 0 and the border row below in that of
  row 7. Output pins are ordered by row on the east edge, the 10 bits of each
  row in its band.
- Buffer macro ``k`` still holds rows ``2k`` and ``2k + 1``, now the rows of
  lanes ``2k`` and ``2k + 1``. Macros 0 and 1 stand back to back on the north
  edge and macros 2 and 3 on the south edge, the west macro of a pair in R0
  and the east one in MY, flush with the core edge. The west edge of each pair
  lies 4 um east of the core's centre line, as in ``cpb``, and the wires that
  cross a pair on M6 are those of ``cpb``.
- The five column trees converge on the solver at the centre, and the offsets
  fan out east through the broadcast registers, one copy for each of the eight
  lanes. East of the solver come the mask store, then the mask generator, and
  the blend lanes and output registers at the east edge, in the order of the
  output pins. No region holds a unit. As in ``cpb``, the timing-driven placer
  places them from the pins, macros and reserved tracks.
- Pin sides are those of ``cpb``. Intra pins are on the west half of the north
  edge, and the register port, scan and reset pins on the south edge, with
  ``clk_core`` at its middle.

Signals use M1 to M7, and one M7 track in three is kept free over the whole
block for the decoder top's reference-fetch bus, as in ``cpb``. The power grid
is that of ``cpb``, with the top straps and block pins on M8 and M9, and
static IR drop stays within 3% per rail with 2 mW per macro.

Resets
------

Each clock domain has its own reset. ``rst_core_n`` and ``rst_reg_n`` are
asserted asynchronously and released through two-stage synchronizers.
Registers behind them take the synchronized reset as a synchronous input.
``scan_mode`` bypasses the reset synchronizers.

Core reset
~~~~~~~~~~

``rst_core_n`` low clears the pipeline, the block state, the buffer pointers,
the mask store, the configuration registers, the status bits and the counters.
``out_valid`` is low from the first ``clk_core`` edge after the assertion.

The decoder top releases ``rst_core_n`` synchronously to ``clk_core``, and the
port is timed against the clock (recovery and removal at the synchronizer). If
``rst_core_n`` is first sampled high at edge ``E1``, the first column that can
be accepted is the one sampled at edge ``E3``. Columns before the first
``pred_start`` after the release are dropped without counting an error.

The registers and the register port take the core reset from one more
``clk_core`` flop behind the synchronizer, so they see it one edge after the
pipeline and only at a clock edge. The synchronizer's output rises as soon as
``rst_core_n`` falls, so it reaches that flop's input at any time. The flop
may go metastable, and it then has the rest of the cycle, less the path to
the registers and the port, to settle before they sample it. Every other flop
that the synchronizer's output reaches is one that the core reset clears.

A register access that the core performs at or before the first ``clk_core``
edge after ``rst_core_n`` falls reads the registers as they stood before the
reset, and the reset then undoes a write. A later access waits, and is
performed and acknowledged no earlier than ``E4``. The register port's
handshake and read data in the core domain are not cleared by a core reset,
so an acknowledge that is already on its way keeps its read data.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` low clears only the register port's handshake, on both sides of
the crossing. The core side takes it through its own synchronizer into
``clk_core``. The pipeline, the configuration registers and the counters keep
running.

An access in flight when ``rst_reg_n`` falls may or may not take effect,
depending on whether the core had already performed it. The requester holds
``reg_req`` low during the reset, and repeats any access that was not
acknowledged. ``reg_ack`` is low from the first ``clk_reg`` edge after
``rst_reg_n`` falls until the next access is acknowledged, so the requester's
wait for ``reg_ack`` low before a new request is met at once.

Protocol errors
---------------

Each error sets a sticky bit of the status register, and the error counter
adds one in each cycle in which any error is found. The unit never stalls, and
every accepted column leaves at the fixed latency.

.. list-table::
   :header-rows: 1

   * - Bit
     - Error
     - Outcome
   * - 0
     - missing input: ``pred0_valid`` without ``pred1_valid`` in a compound
       block, or without ``intra_valid`` on an interior column of an
       inter-intra block
     - the column is accepted, with the missing input's port value as it is
   * - 1
     - a column with no block: ``pred0_valid`` without ``pred_start`` after a
       block has ended
     - the column is dropped
   * - 2
     - a gap inside a strip: no column two cycles after an accepted column of
       an unfinished strip (one cycle in the faster grade), counted once in
       that cycle however long the gap lasts
     - the strip goes on with the next accepted column, and the column before
       the gap is its own right neighbour, except that its odd rows take the
       next column when it came three cycles after it (Gradient stage)
   * - 3
     - ``pred_start`` before the open block's last column
     - the open block ends, its unfinished subblock leaves with zero offsets,
       and the new block starts with this column. A subblock is unfinished if
       the new block starts before its eighth interior column. One with all
       eight is solved, and a new block's first column that comes in the right
       border's place is its right neighbour (Gradient stage). A
       difference-weighted luma block that ends early leaves the mask store not
       defined until the next difference-weighted luma block overwrites it.
   * - 4
     - bad descriptor (Block descriptor)
     - the block is processed as an unrefined average block
   * - 5
     - early column: a column in the cycle right after an accepted column,
       with 4 lanes only
     - the column is rejected. It gives no output and no other error and
       changes no block state, so its ``pred_start`` starts no block and is
       not counted. The cycle after it is judged as usual.

Clocks, clock gating and scan
-----------------------------

``clk_core`` (889 ps) clocks the whole unit except the register port's side of
the handshake, which ``clk_reg`` (4 ns, asynchronous) clocks. Both trees start
at the middle of the south edge.

Clock gates turn off the gradient, product and solver stages for blocks that
are not refined, and every pipeline stage while it holds no valid data. Each
buffer macro's write clock is gated by the write of a column and its read clock
by the read of an output column, as the delay buffer section describes. The
buffer's address counters stay outside the gates, so that the buffer remains a
fixed delay. Every gate is the project's clock gate wrapper, and the gates'
test enable is ``scan_en``, which holds them open while the chains shift.

Full scan uses eight chains of about equal length. The ``clk_reg`` flops sit at
the end of one chain behind a lockup latch. In the ``shift`` mode both clocks
run at 10 ns with ``scan_en`` and ``scan_mode`` high.

The chains are stitched by clock gate. The flops behind one gate follow each
other, in placement order inside the group, and the groups follow each other
in placement order along the chain. The flops on the ungated clock form groups
by place. A gated branch reaches its flops at another time than its neighbours,
so a step from a flop behind one gate to a flop behind another needs hold
padding at the fast corner, and a step inside a group needs little or none.
Stitching by gate keeps such steps to about one for each group. Hold is still
repaired at every corner in both modes.

Floorplan
---------

The die is a 1.3:1 rectangle, wider than tall, sized for 54% starting
utilization of the netlist with its flops at scan size and the four macros. The
outline is fixed at the RTL freeze of the 4-lane build. The netlist's area so
counted, divided by 0.54, gives the core area. The core is cut into rows of
0.270 um and sites of 0.054 um inside a margin of 1.08 um on each side, with
the die at 1.3:1.

The frozen 4-lane netlist counts 9,572.7 um2 this way (47,986 cells after
synthesis, 13,626 of them registers), so the core needs 17,727 um2. A core
116.5 um high gives that area with the die at 1.3:1, which rounds to 432 rows.
The die is then 118.800 um high and 154.440 um wide, and the core 2,820 sites
wide.

.. list-table:: Outline (``LANES`` = 4)
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 154.440 um
     - 118.800 um
     - 18,347 um2
   * - core (1.08 um margin, 2,820 sites by 432 rows)
     - 152.280 um
     - 116.640 um
     - 17,762 um2

The starting utilization is 53.9%. The 8-lane netlist of the earlier layout
(11,764 um2) gave 480 rows by 3,132 sites and a die of 171.288 x 131.760 um.
The outline of ``cpb8`` is derived in the same way from its own first
synthesis (Outline and floorplan of cpb8).

Data flows from west to east. The four lanes are horizontal bands of two rows
each, lane 0 (rows 0 and 1) at the north and lane 3 (rows 6 and 7) at the
south.

- The west third holds the port registers, the column window, the gradient
  stage and the product array. Prediction pins are ordered by row, with the
  ``pred0`` and ``pred1`` samples of one row side by side, so the two rows of
  a lane enter next to each other in its own band.
- The five column trees converge on the solver in the middle band, and the
  offsets fan out east from there through the per-lane broadcast registers.
- Buffer macro ``k`` holds the rows of lane ``k``. Macros 0 and 1 (rows 0 to
  3) stand back to back on the north edge, and macros 2 and 3 (rows 4 to 7) on
  the south edge, just east of the center and flush with the core edge. A
  macro's pins all lie on one short edge, so the west macro of a pair faces
  west (R0) and the east one faces east (MY). The write data of the east macro
  and the read data of the west one cross the pair on M6, about 150 wires
  against 437 tracks.
- The mask generator and the blend lanes sit east of the macro pairs, between
  the buffer's read ports and the output pins. The mask store's 5,440 flops,
  written from the mask generator and read back into it, take the east third
  around them.
- The pins, macros and reserved tracks are fixed by the floorplan script, and
  the timing-driven placer places the units from them without regions. The
  layout picture in the run records shows where each unit lands.
- Intra pins are on the west half of the north edge. The register port and the
  scan and reset pins are on the south edge, with ``clk_core`` at its middle.

Signals use M1 to M7. One M7 track in three is kept free over the whole block
by routing obstructions, for the decoder top's reference-fetch bus, and the
LEF shows those tracks free. The power grid has rails on M1 and M2, straps on
M5 and M6, and the top straps and block pins on M8 and M9. M7 carries no supply
wire, only via landings off the reserved tracks. Static IR drop stays within
3% per rail with 2 mW per macro.

Clocking
--------

``clk_core`` and ``clk_reg`` are built as balanced trees from the middle of the
south edge. The buffer macros' clock pins hang on the register tree, not on a
separate macro tree, so that the macros are clocked with their flops. Gated
branches are balanced against free ones.

Each macro clock pin is driven by its gate through a buffer of its own beside
the pin. The tree builder would balance a gate's output against the flops'
leaves as a sink of its own and put the macro on a branch of its own, so the
clock-tree stage takes each macro gate's clock input off before the tree and
finds the flops on the gate's input net. After the tree it feeds the gate from
the net that feeds the leaf driver nearest the pin, one level above the leaf
buffers: gate plus pin buffer then stand in for leaf driver plus leaf buffer,
and must match them within the tree's 20 ps skew target. A gate that drives
the 25 fF pin itself gives a clock slew of about 260 ps against the 60 ps
limit and arrives about 165 ps late at SS, and 30 ps more at SS on a read
clock takes the worst path (macro 2's read data into the mask weights)
negative. The stage reports each macro clock pin's arrival against its flops
at SS and FF. In the speed grade the read clock gates are fed two levels above
the leaf buffers, so that each read clock pin comes ahead of the flops that its
read data feeds (Speed grade).

The ``clk_reg`` tree of 37 flops is about 210 ps shorter at SS than the
``clk_core`` tree. In the ``shift`` mode both clocks come from the tester with
one edge, and the register port's inputs, whose budgets count from the
``clk_reg`` registers, reach ``clk_core`` flops; hold repair filled that gap
with about eight buffers on each such input. Buffers ahead of the ``clk_reg``
tree therefore bring its mean arrival at SS to within 10 ps of that of
``clk_core``. Outside ``shift`` the clocks are asynchronous and every crossing
is bounded without clock latency, so the delay moves no functional path, and
the register port's budgets follow the tree.

Hold repair pads paths with the kit's delay cells as well as buffers. One
delay cell pads a path as far as two or three of the smallest buffers, in
about the area of one. No other repair may use them. Port registers on all four edges stay
within 30 ps of the mean clock arrival, which the port budgets are counted
from.

Spare cells
-----------

Both grades carry islands of spare gates in their base layouts, so that a
later change of a few gates can be made in the metal layers alone and the base
masks kept. The islands are placed and fixed at the floorplan, after the taps,
the power grid and the M7 blockages, so that placement, the clock tree,
routing and the timing ECO close around them. Their cells are fixed and
marked dont-touch, so no repair sizes, buffers or moves them. Every input of a
spare gate is tied to a tie-low cell of its own island, so that the input can
move to a design net by a change of metal alone, and every output is left
open. Spare gates and their tie cells are named ``spare_*``.

The mix serves the usual classes of late change: gating a signal or adding a
term, inverting, and selecting. Every cell is of the smallest drive and RVT.
The library has no two-way multiplexer, so an AO22 with the select and its
inverse stands in for one.

.. list-table:: Island contents
   :header-rows: 1

   * - Cell
     - Regular island
     - Control island
   * - INVx1
     - 2
     - 2
   * - BUFx2
     - 1
     - 1
   * - NAND2xp5, NOR2xp33
     - 2 each
     - 4 and 3
   * - NAND3xp33, NOR3xp33
     - 1 and 0
     - 2 and 1
   * - AOI21xp5, OAI21xp5
     - 1 each
     - 2 each
   * - XOR2xp5
     - 1
     - 1
   * - AO22x1
     - 1
     - 1
   * - NAND4xp75, NOR4xp75
     - none
     - 1 each
   * - TIELOx1, at most 16 input pins each
     - 2
     - 4
   * - cells, of which two- and three-input gates
     - 14, 8
     - 25, 15

There are no spare flops. A flop with a tied clock is an unclocked register to
the timing checks and an extra register to the equivalence checks. A later
change that needs new state is therefore an all-layer ECO.

Regular grid
~~~~~~~~~~~~

Islands sit on a staggered grid, rows ``b`` apart and islands ``a`` apart
along a row, with every other row shifted by ``a/2``. The point farthest from
any island is then the centre of the circle through three neighbouring
islands, at ``R = (b^2 + a^2/4) / (2b)``. R is held to 14 um, which leaves
1 um of the 15 um cover for the island's own size and its legal place. Grid
points inside a macro halo move to the nearest free rows, and the floorplan
adds an island at the farthest sampled point while any point lies more than
14 um from one.

.. list-table:: Regular grid
   :header-rows: 1

   * - Item
     - ``cpb``
     - ``cpb8``
   * - pitch a x b
     - 22.0 x 21.7 um
     - 24.0 x 20.3 um
   * - farthest point R
     - 13.6 um
     - 13.7 um
   * - islands outside the control area
     - 33
     - 35, and 3 added on the north edge
   * - cells, share of the placed cells
     - 462, 0.89%
     - 532, 0.77%

Control area
~~~~~~~~~~~~

Late changes land most often in control and register logic, so the grid is
denser and the islands richer over the block control, the register port, the
registers and the reset synchronizers. The area is taken from where the
placement of release 1.2 put the flops of that logic. The registers, the
register port and the synchronizers sit in the south-west corner, and the
block control spreads along the whole west edge, so the area is a strip along
the west edge over the full core height.

Every register of that logic needs at least 15 two- and three-input gates and
two four-input gates within 10 um. A control island holds 15 and 2 by itself
and measures about 2.0 x 1.1 um, so its cells lie within about 1.2 um of its
centre. The control grid keeps every point of the area within 8.6 um of an
island's centre, so every register of the area sees one whole control island
within 10 um.

.. list-table:: Control area
   :header-rows: 1

   * - Item
     - ``cpb``
     - ``cpb8``
   * - area (from the west core edge, full height)
     - to x = 35.0 um
     - to x = 66.0 um
   * - flops of that logic in the release 1.2 layout
     - x 2.9 to 32.1 um
     - x 4.6 to 48.5 um
   * - pitch a x b
     - 14.0 x 12.4 um
     - 15.0 x 13.0 um
   * - farthest point from an island's centre
     - 8.5 um
     - 8.6 um
   * - islands, cells
     - 30, 750
     - 55, 1,375

The first ``cpb8`` layout with spare cells placed two block-control copy
registers and the core reset synchronizer up to 65 um from the west edge,
outside a first area of 52 um, so the area was widened to 66 um. The
synchronizers' place is not fixed, and a later change of the base layout may
move them again. The spare-cell check holds every register of that logic to
the bar on each layout.

In all, ``cpb`` holds 63 islands and 1,212 spare cells, 2.3% of its placed
cells, and ``cpb8`` 93 islands and 1,907 cells, 2.7%. The regular grid alone
is about 1%, as planned, and the control area takes about two thirds of the
spare cells, since every register of the block control along the west edge
needs a whole control island within 10 um.

Revision 2
----------

Revision 2 of both hard macros changes the registers and the register port,
and both grades take the same change, since they share the RTL.

- ERROR_COUNT holds at 0xFFFFFFFF instead of wrapping to zero, so that a long
  run of errors never reads as a few. A write still loads any value, and
  counting resumes from it.
- The identifier reads 0x43504202. Its low byte is the revision.
- The registers and the register port take the core reset from a flop of
  their own, one ``clk_core`` edge after the pipeline (Core reset). In
  revision 1 they take the synchronizer's output, which rises as soon as
  ``rst_core_n`` falls. An assertion inside the setup and hold window of the
  edge that performs an access can then leave the port's handshake and
  read-data flops with different outcomes: an acknowledge with part of the
  read data, or an access performed again after the release.
- The per-lane copies of the subblock offsets are cleared by the core reset,
  since its assertion reaches their load enable.

The RTL and the testbench of revision 1 are frozen. The change is a patch in
``eco/`` to the RTL and one to the bench, which make applies to a copy in the
build folder. The change adds a flop, and the spare islands hold none (Spare
cells), so revision 2 of each grade is laid out from the patched copy with
the grade's settings, outline and pin plan, and its abstract equals the
base's.

Speed grade
-----------

``cpb_fast`` is the 1.25 GHz grade of the 4-lane block, for a decoder whose
pipes run ``clk_core`` at 800 ps. It is the hard macro ``cpb`` of revision 2:
the same RTL (the frozen ``rtl/`` with revision 2's patch, as for
``cpb_eco``), the same cycle behaviour, the same pins and pin order, and the
outline of ``cpb``, so that it drops into the place of ``cpb`` unchanged. Its
speed comes from the implementation alone: synthesis at the new period, the
threshold-voltage mix, the clock tree and placement. No timing exception is
added for it.

.. list-table:: Targets of the speed grade
   :header-rows: 1

   * - Target
     - ``cpb``
     - ``cpb_fast``
   * - ``clk_core`` at SS 0.63 V 100 C, 5% OCV
     - 889 ps
     - 800 ps, same uncertainty (27 ps setup, 8 ps hold)
   * - prediction, output and core reset ports
     - 360 ps
     - 360 ps: the decoder top's registers and wires at these pins are the
       same
   * - intra port
     - 445 ps
     - 445 ps
   * - scan ports in ``func``
     - 177.8 ps, a fifth of the period
     - 177.8 ps, the 1.125 GHz grade's budget, none easier
   * - register port, scan shift
     - 2.0 ns, 100 MHz
     - unchanged
   * - workload power at TT
     - at most 45 mW
     - at most 50 mW (45 mW scaled by the clock)
   * - outline, pins, abstract
     - 154.440 x 118.800 um
     - equal to ``cpb``'s
   * - latency, block time
     - 26 cycles (23.1 ns), 1,056 cycles (939 ns)
     - 26 cycles (20.8 ns), 1,056 cycles (845 ns)

Every other target of ``cpb`` holds: SLVT at most 32% of cells, at most 1,500
hold buffers, IR drop within 3% per rail with 2 mW per macro, broadcast fanout
at most 24 loads, eight scan chains stitched by clock gate, clock gating
throughout, signals on M1 to M7 with every third M7 track free, power on M8
and M9, and the spare-cell islands of ``cpb`` with the same density over the
control logic.

The constraints stay one file. They take ``clk_core``'s period in the ``func``
mode from ``CORE_PERIOD`` (889 ps when it is unset), which the grade's flow
settings (``flow/blocks/cpb_fast.mk``) and the mode variables of its sign-off
configuration (``signoff/cpb_fast.toml``) set to 800. Every step that only
this grade takes is keyed on a setting of ``flow/blocks/cpb_fast.mk`` whose
default is the released behaviour, so ``cpb``, ``cpb8``, ``cpb_eco`` and
``cpb8_eco`` rebuild with the layouts of release 1.3. Their abstracts now also
block the implant layers (Views).

Where the time goes
~~~~~~~~~~~~~~~~~~~

The budgets start from the 1.3 layout of ``cpb``, timed at SS with the
parasitics of its sign-off and the clock at 800 ps, with the port budgets as
they stand (``flow/speed_report.tcl``). No port is among the failing endpoints.
The layout's worst setup slack is -63.2 ps, the total negative slack -14.9 ns over 516 failing
endpoints. At 833 ps the figures are -30.2 ps, -2.8 ns and 229 endpoints.

.. list-table:: Failing endpoints of the 1.3 layout by unit
   :header-rows: 1

   * - Unit
     - At 800 ps
     - Worst slack
     - At 833 ps
     - Worst slack
   * - solver (multipliers and squarers)
     - 161
     - -60.7 ps
     - 65
     - -27.7 ps
   * - gradient lanes (weighted products)
     - 114
     - -63.2 ps
     - 67
     - -30.2 ps
   * - mask generator (weights behind the buffer macros' read data)
     - 100
     - -58.1 ps
     - 35
     - -25.1 ps
   * - blend lanes (products)
     - 62
     - -56.2 ps
     - 34
     - -23.2 ps
   * - product lanes
     - 44
     - -55.1 ps
     - 23
     - -22.1 ps
   * - column accumulator
     - 28
     - -50.6 ps
     - 5
     - -17.6 ps
   * - input stage
     - 7
     - -21.2 ps
     - 0
     -
   * - all
     - 516
     - -63.2 ps
     - 229
     - -30.2 ps

Every datapath unit fails by 50 to 63 ps, and no single path dominates. The
worst path of each unit has 18 to 23 stages, and its launch clock comes 32 to 51 ps after its capture clock at SS,
of which 9 to 25 ps is reconvergence pessimism that the timer gives back.

.. list-table:: Worst path of each unit at 800 ps
   :header-rows: 1

   * - Unit
     - Launch less capture
     - Less pessimism
     - Data delay in LVT, RVT, SLVT
   * - solver
     - 37.7 ps
     - 17.8 ps
     - 335, 400, 55 ps
   * - gradient lanes
     - 38.6 ps
     - 30.0 ps
     - 254, 146, 367 ps
   * - mask generator (from a macro's read clock)
     - 50.5 ps
     - 31.5 ps
     - 266, 26, 227 ps
   * - blend lanes
     - 47.7 ps
     - 29.1 ps
     - 320, 273, 166 ps
   * - product lanes
     - 38.3 ps
     - 13.5 ps
     - 235, 420, 135 ps
   * - column accumulator
     - 32.4 ps
     - 18.6 ps
     - 491, 240, 48 ps

Budgets
~~~~~~~

Clock. On the worst solver path the tree costs 17.8 ps of a 60.7 ps gap, and
on the worst macro read path 31.5 ps of 58.1. About 190 ps of each path's tree
is shared, and the rest is the unshared branches' 5% derate, so a perfect tree
recovers no more than those figures, and a shorter insertion delay about 7 ps
more. The tree is budgeted at that:

- The read clock of each buffer macro comes at or before the earliest clock
  pin of the flops that its read data feeds, at SS. The clock-tree stage feeds
  the read clock gates two levels above the leaf buffers (one level for the
  write clocks and for the released grades) and measures each read clock pin
  against those flops (``flow/read_clock_report.tcl``). This recovers the
  31.5 ps of the macro read paths. The write clocks stay where they are, since
  their inputs need the macro's hold time.
- The datapath units' tree is budgeted at 0 to 7 ps on the worst paths. Their
  difference is the derate on the unshared branches and the tree's own skew,
  which the tree builder already holds within its 20 ps bound, and a shorter
  insertion delay is the only lever left for it.

Cells and synthesis. The rest, 27 ps on the mask path and 44 to 63 ps on the
datapath paths, comes from synthesis at 800 ps and the threshold-voltage mix. At SS an
LVT cell is about 20% faster than its RVT counterpart and an SLVT cell about
16% faster than its LVT counterpart, with the same footprint. The solver's worst path
has 400 ps in RVT cells, which as LVT gain 80 ps. The mask path has 266 ps in
LVT cells, which as SLVT gain 43 ps beside the clock's 31 ps. Synthesis at
800 ps builds the adders, multipliers and sum trees for the period and maps
each cone to the flavour its slack needs, LVT and RVT at one price and SLVT at
a leakage price. The layout's repair swaps flavours before it sizes up.

SLVT share. In the 1.3 layout 15,849 of 54,963 cells (28.8%) lie on a failing
path at 800 ps, 2,879 of them SLVT already, and SLVT is 8.0% of all cells. Made
SLVT all together, those cones would give 31.6% of cells, just under the 32%
cap. Synthesis at 800 ps and LVT in the cones leave only part of them to
swap: the budget is 20% of cells, 12 points under the cap.

Area. The outline is fixed: the core is 17,762 um2, of which the four macros
take 936 um2, and 1% of utilization is 178 um2. ``cpb`` is at 56.9% after
placement and 57.9% at the end, and its placed standard cells (taps, spare
cells, scan flops and port buffers included) come to 1.20 times the standard
cell area of its synthesized netlist (7,630 um2). The grade's bounds are 53 to
62% after placement and 50 to 66% at the end: 62% leaves the placer and router
the room that ``cpb`` routed in with 5 points more cells, and the 4 points
above it hold the tree, hold buffers and repair of a faster clock (``cpb``
took 1.0 point). Placed at 62%, the standard cells take 10,076 um2, so the
cell-area budget of the 800 ps netlist is 8,390 um2 of standard cells, 10%
over ``cpb``'s, checked at the first synthesis. Timing is closed by
threshold-voltage swaps, which keep the footprint, before upsizing.

Power. ``cpb`` takes 40.1 mW on the workload at TT, 0.58 mW of it leakage.
The dynamic part scales with the clock to 43.9 mW. Leakage follows the SLVT
share (at TT an SLVT inverter leaks ten times as much as an LVT one, and an LVT
inverter ten times as much as an RVT one): at an SLVT share of 20% it stays under 1.5 mW. A tighter
tree and the moved read clocks add a few buffers, well under 0.5 mW. The
expected figure is about 45 mW against the goal of 50 mW, an estimate like
``cpb``'s, since the macros have a typical-only model.

.. list-table:: Budgets of the speed grade
   :header-rows: 1

   * - Item
     - Budget
     - Measured by
   * - clock tree
     - read clocks at or before their flops at SS (31.5 ps on the macro read
       paths), 0 to 7 ps on the datapath paths
     - the clock-tree stage's read clock report, and the speed report's
       launch and capture arrivals
   * - synthesis and flavours
     - the rest of each gap, 27 to 63 ps
     - the speed report's worst path by unit
   * - SLVT share
     - at most 20% of cells (cap 32%)
     - the project's SLVT check
   * - standard cell area of the 800 ps netlist
     - at most 8,390 um2
     - synthesis report
   * - utilization
     - 53 to 62% after placement, 50 to 66% at the end
     - the floorplan check at the grade's bounds
   * - workload power at TT
     - about 45 mW expected, at most 50 mW
     - the sign-off's power figure

Views
~~~~~

The grade's views are those of the hard macro ``cpb``: GDS, LEF, netlist,
SPEF, SDC of both modes and Liberty at SS and FF, in ``build/cpb_fast/flow``.
The LEF equals that of ``cpb`` in outline, pins and obstructions, which the
project's views check compares. The abstracts of every grade block the
threshold-voltage implant layers over the die, as they block M1 to M6, since
those shapes follow the cells' flavours. The Liberty libraries are named
``cpb_fast_ss`` and ``cpb_fast_ff``, against ``cpb_ss`` and ``cpb_ff``, so
that a library of views names the grade it holds. The cell is ``cpb`` in both.
A chip links the views of exactly one 4-lane grade.

Compact derivative
------------------

``cpb_compact`` is the compact derivative of the 4-lane block, for a decoder
whose floorplan has less room per pipe. It is the hard macro ``cpb`` of
revision 2 at 1.125 GHz, built from the same RTL and bench as ``cpb_eco`` and
``cpb_fast`` (the frozen ``rtl/`` with revision 2's patch), with the same cycle
behaviour, the same clocks and the same pins on the same edges in the same
order, in an outline of its own of at most 15,594 um2, 85% of the 18,347 um2
of ``cpb``. Its area comes from the floorplan and placement alone: the RTL,
the bench and the clock stay as they are, and no timing exception is added.
``cpb`` stays as released, at its outline of 54% starting utilization. The
derivative starts at 64%: that outline is its own requirement, tighter than
that of ``cpb``, and it does not claim the 54% start of the Floorplan section.

.. list-table:: Targets of the compact derivative
   :header-rows: 1

   * - Target
     - ``cpb``
     - ``cpb_compact``
   * - die area
     - 18,347 um2 (154.440 x 118.800 um), 54% at the start
     - at most 15,594 um2, at 1.3:1, 64% at the start
   * - ``clk_core``, ``clk_reg``, ports, scan shift
     - 889 ps and 4 ns; 360, 445 and 360 ps and 2.0 ns; 100 MHz
     - unchanged
   * - pins
     - the pin plan of the Floorplan section
     - the same pins on the same edges in the same order, in lane bands
   * - workload power at TT, IR drop, hold buffers
     - at most 45 mW, 3% per rail, 1,500
     - unchanged
   * - SLVT, fanout, scan, gating, layers, spare cells
     - the targets of the Floorplan, Clocking and Spare cells sections
     - unchanged

Every step that only the derivative takes is keyed on a setting of
``flow/blocks/cpb_compact.mk`` whose default is the released behaviour: the
placement's target density (``PLACE_DENSITY``, 0.62 when unset), the floorplan
check's utilization bounds, the Liberty library names and the pin plan that
its views check compares (``PIN_PLAN_BLOCK``). The Makefile clears the first
three before a block's own settings are read, with the speed grade's, so that
``cpb``, ``cpb8``, ``cpb_eco``, ``cpb8_eco`` and ``cpb_fast`` keep the layouts
of release 1.4. The outline is in rows and sites, as for every block.

Outline of cpb_compact
~~~~~~~~~~~~~~~~~~~~~~

By the rule of the Floorplan section, at 64%: the revision 2 netlist at 889 ps
(47,924 cells, the netlist of ``cpb_eco``) counts 9,569.7 um2 with its flops
at scan size and the four macros, so the core needs 14,953 um2. With the die at
1.3:1 inside the 1.08 um margin, 397 rows give a core 107.190 um high and
139.995 um wide, which rounds up to 2,593 sites; 396 rows give 14,931 um2,
short of the need.

.. list-table:: Outline of cpb_compact
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 142.182 um
     - 109.350 um
     - 15,548 um2 (84.7% of ``cpb``'s, 46 um2 under the goal)
   * - core (1.08 um margin, 2,593 sites by 397 rows)
     - 140.022 um
     - 107.190 um
     - 15,009 um2

The die's aspect is 1.3003 and the starting utilization 63.8%. The outline is
fixed once the first layout of the derivative has routed with no overflow.

Floorplan. The arrangement of ``cpb``, scaled into the outline along the data
flow: predictions enter west, the lanes and their sum trees take the west
half, the solver sits near the middle, the buffer macro pairs stand back to
back 4 um east of the centre on the north and south edges, with the mask and
blend logic east of them, and the output leaves east. The macros keep their
halos (2 um on the pin side, one row elsewhere), and their clock pins keep
their access, since the floorplan script is that of ``cpb`` with the
derivative's rows and sites.

Density
~~~~~~~

The rows left for standard cells, measured on the derivative's floorplan:

.. list-table:: Rows' area of cpb_compact
   :header-rows: 1

   * - Item
     - Area
   * - core
     - 15,009 um2
   * - rows, after the macros (936 um2) and their halos
     - 13,830 um2
   * - taps (2,005 cells)
     - 58.5 um2
   * - spare islands (63 islands, 1,212 cells)
     - 89.5 um2
   * - rows left for the movable cells
     - 13,682 um2
   * - movable cells, flops at scan size (47,924 cells)
     - 8,633 um2

The density floor is 8,633 / 13,682 = 0.631, above the 0.62 at which the
released grades are placed, so the placer would stop at its first landing at
that setting. The derivative is placed at a target density of 0.66: 0.029 over
the floor, which is 397 um2 of room at that density, for the routability-driven
placer's inflation of crowded cells and for padding. Taps, spare cells, port
buffers and repair took ``cpb`` from 53.9% at the start to 56.9% after
placement (5.6% more area), and the clock tree and hold buffers to 57.9% at the
end (7.4%), so the derivative is expected at about 67.4% after placement and
68.5% at the end. Its floorplan check's bounds are 64 to 69% after placement
and 64 to 71% at the end, about 2 points round the expected figures.

Every area lever is budgeted in um2 against the rows before it is used:

.. list-table:: Area levers
   :header-rows: 1

   * - Lever
     - Area
     - Use
   * - padding of one site on each side of the cells of a congested unit
     - +0.029 um2 a cell: +87 um2 for 3,000 cells
     - first lever, within the 397 um2 of room at 0.66
   * - placement region for a unit whose cells spread
     - none
     - first levers
   * - macro pairs moved along their edges
     - none
     - first levers
   * - synthesis with area recovery
     - about -160 um2 (the high-effort build of release 1.4)
     - second lever
   * - fewer spare islands
     - at most -89.5 um2 (all of them)
     - second lever, where the rule of Spare cells allows
   * - uniform padding of one site on each side
     - +1,397 um2, a floor of 0.733
     - not used
   * - a lower global density
     - below the floor of 0.631 the placer cannot land
     - not used
   * - macro channels 2 um wider on the pin side
     - +224 um2
     - not used

Congestion
~~~~~~~~~~

A cut across the core from north to south crosses 6,885 horizontal tracks on
M2, M4 and M6 (2,977, 2,233 and 1,675 at pitches of 36, 48 and 64 nm), 8%
fewer than in ``cpb``; a cut from west to east crosses 9,000 vertical tracks on
M3, M5 and M7, of which 729 on M7 are reserved for the top, since every third
M7 track stays free over the die (741 reserved tracks over the die's width). The
supply straps on M2, M5 and M6 take some of these.

The heaviest demand is horizontal. The 320 input bits of a column (ten samples
of 16 bits from each prediction) enter side by side on the west edge, in lane
bands, and cross the west half to the input stage and window. Every column
then crosses the middle twice: its rows go east into the buffer macros as 256
write-data bits, and come back out of the macros' read ports as 256 bits into
the mask and blend logic east of them, beside the five column trees' sums into
the solver and the offsets fanning out east. Well under a thousand signals thus
cross any north-south cut, against 6,885 tracks: the block is not short of
tracks as a whole. Congestion is local, where pins crowd: the west edge's 371
pins on M4 and the macros' pins, all on one short edge of each macro on M4.

Global routing must end with no overflow before detailed routing starts. If
the first global route overflows, the next lever is padding of one site on
each side of the cells of the unit or units under the overflowing gcells, as
the congestion report and map show them, within the 397 um2 of room at 0.66;
then a placement region for a unit whose cells the map shows spread over
another's, then the macro pairs' positions along their edges (the pair offset
from the centre). Only then synthesis with area recovery and fewer islands.
The M7 reservation, the layer range and the power grid are never given up for
area.

Pins
~~~~

The derivative keeps ``cpb``'s pin plan. The prediction samples take one band
per lane on the west edge, from 6 um below the core's north edge down to its
south edge, and the output samples one band per lane on the east edge, from
4 um below the core's north edge; each band's pins sit at 0.192 um on the M4
grid, centred in the band. Pins are spread only within a band, on the grid.

.. list-table:: Lane bands
   :header-rows: 1

   * - Edge, lanes
     - Pins a band
     - Band height ``cpb``
     - Band height ``cpb_compact``
     - Pins' span
   * - west, lanes 0 and 3 (with the border rows)
     - 96
     - 27.66 um
     - 25.30 um
     - 18.43 um
   * - west, lanes 1 and 2
     - 64
     - 27.66 um
     - 25.30 um
     - 12.29 um
   * - east, each lane
     - 20
     - 28.16 um
     - 25.80 um
     - 3.84 um

The block controls stay at the top of the west edge, the intra samples on the
west half of the north edge, and the register port, scan, clocks and resets on
the south edge, with ``clk_core`` at its middle. The views check compares the
derivative's abstract with ``cpb``'s: the same pins, directions, layers and
edges, in the same order along each edge.

Spare cells of cpb_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule of the Spare cells section stands: the regular grid at 22.0 x 21.7 um
keeps every point within 14 um of an island, and the control area, the west
35 um over the full core height, has the denser grid at 14.0 x 12.4 um. The
grids' points within half a pitch of the core's edge are pulled onto it, so an
8% smaller core keeps nearly the same grid: 30 control islands and 32 regular
ones (``cpb``: 30 and 33), and the floorplan adds one east of the south macro
pair, where a point lay 15.0 um from the nearest island. That is 63 islands and 1,212 cells, 89.5 um2
of the rows, about 2.3% of the placed cells, as in ``cpb``. A pitch that fits
the smaller core more tightly would save a few islands, at most a few tens of
um2; it is the last area lever.

Power, IR drop and hold
~~~~~~~~~~~~~~~~~~~~~~~

The bars are those of ``cpb``: at most 45 mW on the workload at TT, 3% static
IR drop per rail with 2 mW per macro, and at most 1,500 hold buffers. The
denser placement shortens wires: the switching power of the wires and of the
clock tree falls a little, and the cells and macros draw the same, so the
power is expected at or a little under ``cpb``'s 40.1 mW. The same current
flows through a grid of the same pitch over a die 8% narrower, with straps 8%
shorter, so the drop is expected near ``cpb``'s 1.5% and under 2%. Shorter
wires make the fast paths faster and the clock's unshared branches shorter;
hold repair is expected near ``cpb``'s 748 buffers, well under the bar.

Views of cpb_compact
~~~~~~~~~~~~~~~~~~~~

The derivative's views are those of the hard macro ``cpb``: GDS, LEF,
netlist, SPEF, SDC of both modes and Liberty at SS and FF, in
``build/cpb_compact/flow``. Its LEF has its own outline and obstructions and
the pins of ``cpb``, with the same directions, layers and edges in the same
order along each edge, which the project's views check compares with
``cpb``'s abstract. The Liberty libraries are named ``cpb_compact_ss`` and
``cpb_compact_ff``, and a chip links the views of exactly one 4-lane grade.

Macro-less derivative
---------------------

``cpb_flopbuf`` is the macro-less derivative of the 4-lane block, for a
decoder whose memory plan has no 64 x 64 register file, or whose chip would
test such a file only by memory BIST, since scan never reaches its array. It is
the hard macro ``cpb`` of revision 2 at 1.125 GHz, built from the RTL and bench
of ``cpb_eco`` (the frozen ``rtl/`` with revision 2's patch) with the delay
buffer in scan flops instead of the four 64 x 64 register-file macros. The
cycle behaviour, the clocks, the pins on the same edges in the same order and
the outline of ``cpb`` (154.440 x 118.800 um, 432 rows by 2,820 sites) stay, so
that it drops into the place of ``cpb``. The block holds no memory macro: every
storage bit is a scan flop on one of the eight chains, the scan flush covers
the buffer, and no memory BIST is needed. No timing exception is added.

.. list-table:: Targets of the macro-less derivative
   :header-rows: 1

   * - Target
     - ``cpb``
     - ``cpb_flopbuf``
   * - delay buffer, its test
     - four 64 x 64 register-file macros, memory BIST in the chip
     - four slices of 16 x 64 scan flops, scan alone
   * - outline, pins, abstract
     - 154.440 x 118.800 um, 54% at the start
     - equal to ``cpb``'s, 59.5% at the start
   * - ``clk_core``, ``clk_reg``, ports, scan shift, latency
     - 889 ps and 4 ns; 360, 445 and 360 ps and 2.0 ns; 100 MHz; 26 cycles
     - unchanged
   * - workload power at TT, IR drop, hold buffers
     - at most 45 mW, 3% per rail with 2 mW per macro, 1,500
     - at most 45 mW, 3% per rail, 1,500
   * - cells after synthesis, ceiling
     - 47,924 (revision 2), 100,000
     - 55,057, 112,000
   * - SLVT, fanout, scan, gating, layers, spare cells
     - the targets of the Floorplan, Clocking and Spare cells sections
     - unchanged

Every step that only the derivative takes is keyed on ``FLOP_BUFFER``, which
``flow/blocks/cpb_flopbuf.mk`` sets to the slice's file. Unset, the flow keeps
the released behaviour: the macro wrapper in the RTL and the macro's model in
the bench, the macros' placement and halos, the macro power grid and the macro
clock reports. The Makefile clears it with the other grade settings before a
block's own settings are read, so that the six released configurations keep
the layouts of release 1.5. An own check that judges macros says at this level
that there are none, because the buffer is in flops, and judges the slices
instead: the floorplan check their places and the clock-tree stage their clock
arrival (below).

Buffer slice
~~~~~~~~~~~~

Only the slice behind the macro wrapper changes. ``cpb_delay_buffer``, its
address counters, its row format and the read hold stay, so the delay, the
latency and a block's 1,056 cycles do not move. The slice is module
``cpb_buffer_ram`` in ``flopbuf/cpb_buffer_ram.v``, a file that only the
derivative's design description lists, in each of the wrapper's four places.
It keeps the wrapper's ports (64 bits of write and read data, 6-bit write and
read addresses, write and read enables, test enable) and its behaviour: an
entry is written at the end of a cycle whose write enable is high, and read
data come one cycle after the read address and are held while the read enable
is low.

.. list-table:: Slice
   :header-rows: 1

   * - Part
     - Content
   * - entries
     - 16 of 64 bits, indexed by address bits 4:1, not reset, each behind a
       clock gate enabled by the write enable and the entry's index
   * - read
     - a 16-to-1 selection by read address bits 4:1 into 64 read-data flops,
       behind a gate enabled by the read enable
   * - flops, gates
     - 1,088 and 17 a slice, 4,352 and 68 in all, every flop on a chain

An entry that is read without a column is never used, since the valid bit of
each column travels beside the buffer (Delay buffer).

Depth. Both address counters advance by one in every cycle outside a core
reset, gaps included, and the read address is the write address less 27. Two
writes made ``d`` cycles apart with no core reset between them are therefore
at addresses ``a`` and ``a + d`` modulo 64. The write enable is the accepted
column's valid bit delayed by a fixed number of stages, so every column is
written 6 cycles after it was on the ports. With 4 lanes the early-column rule
rejects a column in the cycle right after an accepted one, so writes are at
least two cycles apart, and ``d = 1`` never occurs.

The index of address ``a`` is ``floor(a / 2)`` modulo 16, which the wrap of a
6-bit address leaves unchanged. From ``a`` to ``a + d`` it advances by
``floor(d / 2)`` when ``a`` is even and by ``ceil(d / 2)`` when ``a`` is odd.
For ``d`` of 2 to 30 that is 1 to 15, so the two writes take different
entries. At ``d = 31`` from an odd address it is 16, and the writes meet
(addresses 1 and 32 both have bits 4:1 of 0000).

A column written in cycle ``t`` is read in cycle ``t + 27``, when the read
address equals its write address and the read-data flops load at the end of the
cycle. Every later write up to that read, in the read's own cycle too, comes 2
to 27 cycles after ``t`` and goes to another entry, so the entry still holds
the column, and a read never meets a write on its entry, as with the macro. The
proof holds for a read delay of at most 30, 3 cycles more than the 27 used, and
the slice must not serve a longer delay. It serves the 4-lane block only, since
the 8-lane grade writes in consecutive cycles. A core reset restarts both
counters and drops the columns in flight, and the proof then holds for the
writes after it.

Read check. Border and padding columns are written, since the write enable is
every accepted column's valid bit, and never read, since the read enable is
set for output columns only, and a core reset drops the columns in flight. An
entry overwritten before it is read is therefore normal and is not checked.
The slice's simulation model, which synthesis leaves out, checks the read side
instead: in every cycle whose read enable is high, outside scan shift, the
entry read must have been written last exactly 27 cycles before, from the same
6-bit address, or the run stops with an error. The check keeps its own record
of the writes and needs no reset, since an entry never written fails it when
read. ``make BLOCK=cpb_flopbuf slice-fault`` runs the bench on a copy of the
slice indexed by address bits 3:0, which the check must stop: there a column
is overwritten 16 cycles after its write, before its read.

Area and density of cpb_flopbuf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 889 ps gives 55,057 cells, 17,976 of them registers, and
9,250.6 um2 before the scan swap. Counted as the Floorplan section counts, with
the flops at scan size, the netlist is 10,560.6 um2, 59.5% of the core of
``cpb`` (152.280 x 116.640 um, 17,762 um2) at the start. That is the
derivative's own figure, and it does not claim the 54% start of the Floorplan
section. Revision 2 of ``cpb`` (the netlist of ``cpb_eco``) is 47,924 cells
and 9,569.7 um2 with the four macros, 8,633.7 um2 without them, so the slices
add 1,927 um2: 4,352 scan flops of 0.3645 um2 (1,586 um2) and about 340 um2 of
selection, index decoding and gates. The rows gain back what the macros and
their halos held, about 1,180 um2. The locked cell ceiling is 112,000, twice
the estimate of about 55,700 cells made before synthesis. The rows were
measured on the derivative's floorplan (``make BLOCK=cpb_flopbuf
row-budget``).

.. list-table:: Rows' area of cpb_flopbuf
   :header-rows: 1

   * - Item
     - Area
   * - core, with no macro or halo
     - 17,762 um2
   * - taps (2,166 cells)
     - 63.2 um2
   * - spare islands (63 islands, 1,212 cells)
     - 89.5 um2
   * - rows left for the movable cells
     - 17,609.3 um2
   * - movable cells, flops at scan size (55,057 cells)
     - 10,560.6 um2

The density floor is 10,560.6 / 17,609.3 = 0.600, under the 0.62 at which the
released grades are placed, which would leave 357 um2 of room over it. The
derivative is placed at a target density of 0.63, 0.030 over the floor as
``cpb_compact`` was 0.029 over its own: 533 um2 of room for the
routability-driven placer's inflation of crowded cells, the selection logic
among them, and for padding. Taps, spare cells, port buffers and repair took
``cpb`` from 53.9% at the start to 56.9% after placement (5.6% more area), and
the clock tree and hold buffers to 57.9% at the end (7.4%), so the derivative
is expected at about 62.8% after placement and 63.9% at the end. Its
floorplan check's bounds are 59 to 65% after placement and 59 to 67% at the
end: the start at the low end, about 2 points over the expected figure after
placement, and a point more at the end for the tree of 68 more gates and 4,352
more sinks and for the slices' hold cells.

Floorplan and congestion of cpb_flopbuf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is that of ``cpb`` (Floorplan). The slices take the place of the
macro pairs in it, between the write data from the front and the mask
generator and blend lanes that read them: slices 0 and 1 (rows 0 to 3) in the
north half, slices 2 and 3 (rows 4 to 7) in the south half. Nothing is fixed
for them. The placer sets them, as every unit, from the pins and the data
flow, so they need not stand where the macro pairs stood, 4 um east of the
centre line. A placement region is named for a slice (1,088 flops with its
selection, about 480 um2) only if the first placement's picture (``make
placement-picture``) shows it spread across another unit. If the placer sets
the slices away from the macro pairs' place, one trial holds slices 0 and 1
and slices 2 and 3 in regions of the north and south halves from 4 to 40 um
east of the centre line (the setting ``SLICE_REGION``, 2,100 um2 each), and the
regions are kept only if the other units keep the data flow of ``cpb`` around
them and the placement's slack does not fall. The floorplan check
finds no macro and holds each slice's flops to their half, between the front's
lanes and the blend lanes, and together: the box of the middle 90% of them in
each direction is at most 1,200 um2, and at least half the flops in it are the
slice's own.

The macros blocked M1 to M4 over their bodies, and each pair was crossed on
M6 by the write data of its east macro and the read data of its west one, the
tightest area of the global route in ``cpb`` and ``cpb_compact``. That
crossing is gone, and the slices' selection takes its place: its 4,096 entry
outputs, 256 write-data nets of 16 loads and 68 gated clock nets stay inside
the slices, on every signal layer. A column still crosses the middle twice,
256 bits in and 256 out, well under the 7,492 horizontal tracks of a
north-south cut on M2, M4 and M6. Global routing must end with no overflow
before detailed routing starts. If it does not, the levers are those of the
compact derivative (Congestion) in that order, first padding of one site on
each side of the slices' 7,100 cells, 208 um2 of the 533 um2 of room.

Scan, hold and power of cpb_flopbuf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan. The chains are those of ``cpb``: eight, stitched by clock gate, with the
``clk_reg`` flops last on one chain behind a lockup latch. The 17,976
registers give about 2,247 flops a chain (17,976 / 8), 544 more than the 1,703
of ``cpb`` (4,352 / 8), and a chain load at 100 MHz takes about 22.5 us
against 17.0 us. Each entry and each read-data register is a group of 64 flops
behind one gate, so the slices add 68 groups.

Hold. The bar is 1,500 hold buffers (``cpb`` took 748, ``cpb_compact``
1,382). The slices' hold paths are budgeted before the first run:

- Write data. The row format's multiplexers drive 256 nets of 16 loads each,
  from flops on the ungated tree and behind the front's gates into entry flops
  behind gates at the leaf level. The tree balances gated branches against
  free ones (Clocking), so the hold margin is the tree's skew between the
  launching and the entry flops. At FF the path has at least the launching
  flop's clock-to-output (about 35 ps for the kit's scan flop), a multiplexer
  and the net's buffers, against 8 ps of uncertainty and the flop's negative
  hold time, so within the tree's 20 ps skew target it needs no padding. With
  a slice's branches late, repair would pad every net: 256 delay cells ahead
  of the loads, or up to 4,096 at the loads, which the bar cannot take.
- Read data. An entry reaches the read-data flops through four levels of
  selection and needs none. The read data go on as the macros' did.
- Scan. Each of the 68 groups adds about one step between gates, which may
  take a delay cell in ``shift``: about 68.

That is 324 cells at most, 1,072 in all with ``cpb``'s 748, but only 118 would
be left beside the 1,382 of the denser ``cpb_compact``. The tree must
therefore bring every slice's entry and read-data flops within its skew target
of the ungated flops at SS and at FF. The first clock tree measures this in the
flow's slice clock report (``cts.slice_clock.txt``): the mean, least and most
clock arrival of each slice's entry and read-data flops at SS and FF, against
the mean of the ungated tree's flops.

Power. ``cpb`` takes 40.1 mW on the workload at TT, of which 20.0 mW is in the
macros, an estimate on the macro's typical-only model. That part goes, and the
slices' clock and selection power comes in. At the full rate of a column every
two cycles (562.5 M a second), with about 1.5 fJ for each clocked flop (its
clock pin of 0.48 fF, its internal energy and its share of the leaf wire), the
estimate at TT is:

- 0.4 mW for the flops: one entry of 64 flops in each slice a write, and the
  256 read-data flops a read;
- 0.2 mW for the 68 gates, clocked in every cycle;
- 0.3 mW for the 256 write-data nets of about 15 fF, half the bits toggling a
  write;
- about 2 mW for the selection, whose index steps every two cycles in gaps
  too, switching the selects and about half the inner nodes of the 256 trees,
  about 3 pJ a step;
- 0.1 mW of leakage in about 7,100 more cells.

The slices take about 3 mW, so the derivative is expected at about 23 mW
(40.1 - 20.0 + 3) against 45 mW, and under 30 mW with the slices at three
times the estimate. The static drop has no macro term: the slices draw less
than the 2 mW per macro that ``cpb``'s figure counts, spread over 1,930 um2 of
rows, so it is expected under ``cpb``'s 1.5% and well within 3% per rail. No
figure of the derivative rests on the macro's typical-only model.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

At six configurations CI was near its aim of about 20 minutes, bound by the
processor, and a seventh adds about a sixth of the work. The function checks
(lock, design, bench, coverage and mutants) therefore run once for
configurations whose design descriptions are equal byte for byte, since they
check the same RTL and bench with the same settings.
``designs/cpb_compact.json`` equals ``designs/cpb_eco.json``, so the function
checks of ``cpb_compact`` are the run of ``cpb_eco``. Every configuration still
runs its flow through global placement, early sign-off, equivalence and own
checks. The README records the measured time at seven configurations.

Views of cpb_flopbuf
~~~~~~~~~~~~~~~~~~~~

The views are those of the hard macro ``cpb`` in ``build/cpb_flopbuf/flow``,
with a LEF equal to that of ``cpb``, which the views check compares. The
Liberty libraries are named ``cpb_flopbuf_ss`` and ``cpb_flopbuf_ff``, the cell
``cpb`` in both, and a chip links the views of exactly one 4-lane grade.
