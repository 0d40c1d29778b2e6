===========================
Nickeline-DCN specification
===========================

Nickeline-DCN is the modulated deformable 3x3 convolution engine of the camera
NPU. It reads INT8 feature maps and per-pixel sampling descriptors from two
256-bit streams on its west edge and sends requantized INT8 results east on a
32-bit stream. An output pixel has nine taps, and the engine computes one tap a
cycle. With four output channels per pass this is 128 multiply-accumulate
operations a cycle, or one output pixel in nine cycles. The chip carries two
engines, one for each vision cluster.

The engine is implemented in the ASAP7 PDK for a core clock of 1.067 GHz, the
LPDDR5X rate of 8,533 MT/s divided by eight. It is closed as a top level,
``nickeline_dcn``, which holds four instances (``u_slice0`` to ``u_slice3``) of
one hardened partition, ``dcn_slice``. Slice k serves input channels 8k to
8k + 7 of each pass and holds the feature window, the bilinear interpolator,
the cached interpolated vectors, the weights of its channels and the MAC array.
The top holds the stream ports, the sampling and reuse logic, the sum across
the slices, modulation, accumulation, the partial sums between passes,
requantization, and an AHB-Lite slave on the fabric clock that holds the layer
shape, bias and requantization settings.

Names
=====

=======================  ======================================================
Item                     Name
=======================  ======================================================
Levels                   ``nickeline_dcn`` (top), ``dcn_slice`` (partition,
                         instances ``u_slice0`` to ``u_slice3``)
Clocks                   ``core_clk`` (core), ``hclk`` (AHB-Lite fabric)
Resets                   ``core_rst_n`` (core), ``hresetn`` (AHB-Lite), both
                         active low
Modes                    ``func`` (functional), ``shift`` (scan shift)
Sizing parameter         ``OUT_CHANNELS``, output channels per pass, in the
                         package ``dcn_pkg``
Slice port prefixes      ``win_`` (window writes), ``wgt_`` (weight writes),
                         ``tap_`` (tap records), ``sum_`` (slice sums),
                         ``scan_``
=======================  ======================================================

``OUT_CHANNELS`` is 4. It may be set to 3 after trial synthesis, and the MAC
count, the weight word and the result word shrink with it. Both levels import
it from ``dcn_pkg``, and the top does not override slice parameters.

What the engine computes
========================

For output row y, pixel x and output channel o, the engine forms

::

   out[o] = requantize( bias[o]
                        + sum over passes p and taps t of
                          m[p][t] * sum over the input channels c of pass p of
                                    weight[o][c][t] * sample(c, row[p][t], col[p][t]) )

   row[p][t] = y + ky - 1 + dy[p][t] / 4
   col[p][t] = x + kx - 1 + dx[p][t] / 4

where t = 3 ky + kx and ``sample`` is the bilinear interpolation of input
channel c at a position given in quarter pixels. The descriptor of each pass
supplies the offsets and the modulation scalar m. For an ordinary layer the
source repeats the same descriptor in each pass, but the engine uses each one
as it arrives. Positions are clamped to the eight window rows and to the tile,
so the engine replicates edge pixels rather than padding with zeros.

The expression states the intent only. The bit-exact order of rounding and
saturation is given under `Arithmetic`_.

Data formats
============

Values on the streams are two's complement unless they are called unsigned.

===============  ==============================================================
Word             Layout
===============  ==============================================================
Feature beat     Input channel c (0 to 31) is a signed INT8 at
                 ``feat_data[8c+7:8c]``. Slice k takes the lane
                 ``feat_data[64k+63:64k]``, which holds channels 8k to 8k + 7,
                 with local channel j at lane bits [8j+7:8j].
Descriptor beat  Tap t (0 to 8) occupies ``desc_data[28t+27:28t]``. Bits
                 255:252 are ignored.
Result word      Output channel j is a signed INT8 at ``res_data[8j+7:8j]``.
                 With ``OUT_CHANNELS`` = 3 the top byte is zero.
===============  ==============================================================

The fields of one descriptor tap are:

========  =====  ==============================================================
Field     Bits   Meaning
========  =====  ==============================================================
``dy``    9:0    Row offset, signed, in quarter pixels
``dx``    19:10  Column offset, signed, in quarter pixels
``m``     27:20  Modulation scalar, unsigned with eight fraction bits (255
                 means 255/256)
========  =====  ==============================================================

A weight word holds the weights of one slice for one pass p and one tap t, and
it is stored at weight address 9p + t. The weight for output channel o (0 to
``OUT_CHANNELS`` - 1) and local input channel j (0 to 7) is a signed INT8 at
bits [8(8o+j)+7 : 8(8o+j)]. Bits from 64 ``OUT_CHANNELS`` upwards are ignored.

Weights arrive on the feature stream at the start of a group, 36P beats for P
passes. Beat b carries quarter q = b mod 4 of word a = b div 4 for all four
slices at once. Slice k takes ``feat_data[64k+63:64k]`` as bits [64q+63:64q]
of its word a, and word a belongs to pass a div 9 and tap a mod 9. The four
slices therefore load in parallel, each from its own 64-bit lane.

Processing order
================

A layer is computed in channel groups. A group produces ``OUT_CHANNELS``
output channels for H output rows. It starts with one weight load and then
runs H tiles. A tile is one output row of W pixels, computed over P input
passes of 32 input channels each. The layer shape allows W from 1 to 128, P
from 1 to 7 and H from 1 to 4096.

In each pass the feature stream carries the window of that pass, 8W beats in
column order (beat 8c + r holds row r of tile column c), and the descriptor
stream carries W descriptors for pixels 0 to W - 1. The window holds input
rows y - 3 to y + 4 of output row y, so the output row lies on window row 3.
The engine does not know the image height, and rows outside the image carry
whatever padding the source chooses. Each tile sends its eight rows again.

Only the last pass of a tile produces results, W of them in pixel order. Each
earlier pass leaves one 32-bit partial sum per pixel and output channel in the
partial-sum memory at address x.

===========  ==================================================================
Stream       Contents of one group, in order
===========  ==================================================================
Feature      The weight beats, then for each tile and each pass the 8W beats
             of its window, H P 8W window beats in all
Descriptor   For each tile and each pass, W descriptors, H P W in all
Result       For each tile, W result words from its last pass
===========  ==================================================================

The two streams are independent within a group, and the flow control keeps
them consistent. The engine keeps these counts:

* The global column count g, the window columns accepted since the start of
  the group. Column c of pass p of tile n has g = (nP + p)W + c.
* The global pixel count q, the descriptors accepted since the start of the
  group. Pixel x of pass p of tile n has q = (nP + p)W + x.
* The base slot of each pass, (nP + p)W mod 128.

A pixel of pass 0 adds the bias (first pass), a pixel of pass P - 1 produces a
result (last pass), and pixel 0 of each pass clears the tag cache (pass
start).

Arithmetic
==========

This section is bit-exact, and the reference model and the testbench must
match it. The operator ``>>>`` is an arithmetic right shift, which rounds
towards minus infinity, so adding half of the divisor first rounds half up.

Sample position
---------------

For pixel x and tap t = 3 ky + kx with offsets dy and dx:

::

   rpos = 4 (ky + 2) + dy,      clamped to [0, 28]
   cpos = 4 (x + kx - 1) + dx,  clamped to [lo, hi]
   lo   = max(0, 4 (x - 8))
   hi   = min(4 (W - 1), 4 (x + 8))

   row = rpos >> 2    (0 to 7)        fy = rpos & 3
   col = cpos >> 2    (0 to W - 1)    fx = cpos & 3

   tag = {row[2:0], col[6:0], fy[1:0], fx[1:0]}    (14 bits)

The row clamp keeps the sample inside the window. The column clamp keeps it
inside the tile and within eight columns of the pixel, which bounds the window
columns that one pixel can reach (see `Flow control`_). The clamp bounds are
multiples of four, so a clamped position has a zero fraction.

Bilinear interpolation
----------------------

The four neighbours are read from window row ``row`` and the next row, and
from the slot of ``col`` and the next slot:

::

   p00 = window(row,     col)        w00 = (4 - fy) (4 - fx)
   p01 = window(row,     col + 1)    w01 = (4 - fy) fx
   p10 = window(row + 1, col)        w10 = fy (4 - fx)
   p11 = window(row + 1, col + 1)    w11 = fy fx

   v[j] = (w00 p00[j] + w01 p01[j] + w10 p10[j] + w11 p11[j] + 8) >>> 4

The next row is taken modulo 8 and the next column as the next slot modulo
128. A neighbour outside the tile always has weight zero, because a position
on the last row or column has a zero fraction. Such a term is forced to zero
in the interpolator, so the data read for it is not used. The weights add up
to 16, and v[j] is a signed INT8 for any input.

Products and sums
-----------------

Each slice multiplies its vector by the weight word of the tap. The top then
sums the slices, applies the modulation scalar and adds the nine taps of the
pixel.

::

   s_k[o] = sum over j = 0..7 of  v_k[j] * W_k[9p + t][o][j]     (slice k)
   S[o]   = s_0[o] + s_1[o] + s_2[o] + s_3[o]
   M[o]   = (S[o] * m + 128) >>> 8
   A[o]   = sum over the nine taps of M[o]

The tap sum is exact, so the order in which the taps arrive does not matter.

Pass add and requantization
---------------------------

::

   T[o] = saturate32( A[o] + (first pass ? bias[o] : psum[x][o]) )

   not the last pass:  psum[x][o] = T[o]

   last pass:
      prod = T[o] * scale
      r    = (shift == 0) ? 0 : 1 << (shift - 1)
      y    = ((prod + r) >>> shift) + zero_point
      out  = y clamped to [-128, 127]

``scale`` is a 16-bit unsigned value, ``shift`` runs from 0 to 31 and
``zero_point`` is a signed 8-bit value.

Number widths
-------------

The widths follow from the largest product of two INT8 values,
(-128)(-128) = 2^14.

=================================  =====  =====================================
Value                              Bits   Largest magnitude
=================================  =====  =====================================
Interpolated channel v             8      16 x 128 before the shift by four
Slice sum of eight products, s_k   19     8 x 2^14 = 2^17
Sum of four slices, S              21     4 x 2^17 = 2^19
Modulated tap, M                   21     2^19 x 255/256, below 2^19
Tap sum, A                         25     9 x 2^19, below 2^23 (one spare bit)
Pass total T, partial sum, bias    32     saturated, since the bias spans 32
                                          bits
Requantization product             48     2^31 x 2^16, signed
=================================  =====  =====================================

Without the bias, seven passes of nine taps stay below 2^26, so saturation can
only come from the bias.

Reuse groups and tag cache
==========================

Neighbouring taps often sample the same position, especially where the
offsets are small. The engine interpolates each distinct position once and
lets the other taps reuse the vector.

A nine-input sorting network of 25 compare-exchange elements in seven layers
orders the taps of a pixel by tag, smallest first. Taps with equal tags form a
reuse group. They may leave the network in any order, since each keeps its
own weight address and m and only the vector is shared. The taps then issue
in sorted order, one a cycle. Tap i is the first of its group when i = 0 or
when its tag differs from that of tap i - 1.

The reuse-tag cache has 16 entries, each a valid bit and a tag, kept as a
queue in allocation order. The first tap of a group looks the cache up, and
lookup, select and allocation finish in one cycle:

* All valid entries are compared with the tag, and the oldest valid match
  wins. This is the first-match select of the FMIFO queue in the thesis on a
  register ring with FMIFO control (section 3.2 and figure 3.4).
* On a hit the tap uses the index of that entry.
* On a miss the tap takes the entry at the allocation pointer, which is the
  oldest entry, writes its tag and valid bit, and advances the pointer modulo
  16. This is FIFO replacement as described in the quantitative architecture
  notes (chapter 2, block replacement).

The lookup in a cycle sees the cache as it was before that cycle's
allocation. A tap that is not the first of its group takes hit = 1 and the
index of its group's first tap. Sorting makes the taps of a group adjacent, so
no other allocation falls between them. A pixel allocates at most nine
entries, so an entry allocated for a pixel survives until its last tap.

The cache is cleared at tap 0 of pixel 0 of each pass. That lookup sees an
empty cache, and the allocation pointer restarts at 0. The clear is needed
because the window holds new channels in each pass. Within a pass the tag
names a tile column, not a slot, and a tile column keeps its slot for the
whole pass.

For each tap the top broadcasts a tap record to the four slices. It carries
the window row and slot, the two fractions, the hit flag, the cache index and
the weight address 9p + t. On a miss each slice writes the interpolated vector
into entry ``tap_entry`` of its vector store, a register file of 16 entries
of 64 bits. On a hit it reads the stored vector at the same pipeline stage.
The pipeline is in order,
so the tags in the top and the four vector stores stay consistent. A hit on
the tap right after the miss that filled the entry reads the new vector
without a bypass, because the store is written at the end of the miss's
vector-select cycle and read in the next cycle.

Window and memories
===================

==============  =======================  =========  =====  ====================
Use             Macro                    Count      Ports  Placement
==============  =======================  =========  =====  ====================
Window banks    ``fakeregfile_128x64``   8 a slice  1R1W   Slice, two stacks of
                                                           four on the west and
                                                           east edges, pins
                                                           facing inward
Weights         ``fakeram7_64x256``      1 a slice  1RW    Slice, south edge,
                                                           between the stacks
Partial sums    ``fakeregfile_128x64``   2          1R1W   Top, east column
==============  =======================  =========  =====  ====================

The block holds 38 macros behind the wrappers ``dcn_sram_2p_128x64`` and
``dcn_sram_1p_64x256``. The kit provides only typical Liberty views of these
macros, so any timing or power figure that rests on them uses those views
with a 10% derate and is an estimate.

Window slots
------------

The window of a slice is a circular buffer of 128 column slots of eight rows.
Each pass writes its W columns into the slots that follow the last slot of
the previous pass, so column c of a pass lives in slot (base + c) mod 128 and
the base advances by W from pass to pass. A group starts at slot 0. A pass of
up to 64 columns therefore does not share a slot with the pass before it, and
the next pass can be written while the current one is read.

The window is split into four banks by row and slot parity, so that the 2x2
neighbourhood of a sample reads in one access. Bank (rp, cp) holds the rows
with row mod 2 = rp and the slots with slot mod 2 = cp, in two macros:

::

   bank    = (row mod 2, slot mod 2)
   macro   = row div 4
   address = 64 ((row div 2) mod 2) + slot div 2

A bank holds four rows of 64 slots, which fills the 256 words of its two
macros once. The neighbourhood reads rows r and r + 1 (modulo 8) and slots s
and s + 1 (modulo 128), which differ in both parities, so each bank is read
once. Only the addressed macro of a bank is enabled for a read.

Flow control keeps every window read and a write of the same macro address
apart in time. The zero-weight neighbour of a sample on the last tile column
reads the slot after the tile, which belongs to column 0 of the next pass (or
to column 0 of the same pass when W = 128). The descriptor gate therefore
waits for that column as well, so even a read whose data is discarded never
meets a write.

Weight, vector and partial-sum storage
--------------------------------------

The weight memory of a slice holds 9P words at addresses 0 to 9P - 1, at most
62. It is written only during a weight load, which starts only when no pixel
is queued or in flight, so its single port does not see a read and a write in
one cycle.

The partial-sum memory is two macros addressed by pixel x. Macro h holds
output channels 2h and 2h + 1 at bits 31:0 and 63:32. A pixel of a pass other
than the first reads its address, and a pixel of a pass other than the last
writes it. The read and the write of one pixel are three cycles apart (see
`Pipeline and latency`_) and descriptors are accepted at least nine cycles
apart, so no read shares a cycle with a write. The read of pixel x in the
next pass comes at least W descriptors later, which is at least six cycles
after the write even at W = 1.

Pipeline and latency
====================

Cycle 0 ends with the rising edge of ``core_clk`` at which ``desc_valid`` and
``desc_ready`` are both sampled high, and that edge is edge 0. Cycle k lies
between edges k - 1 and k. Tap i (0 to 8, in sorted order) runs one cycle
behind tap i - 1. Each row gives where a pixel or tap is in that cycle.

================  =====  ======================================================
Cycle             Level  Stage
================  =====  ======================================================
1                 top    Descriptor register (pixel record)
2                 top    Quantization register (positions, clamps, tags)
3, 4, 5           top    Sorting network, three register stages of three, two
                         and two layers. Group flags are formed in cycle 5, and
                         the sorted taps are held from the end of cycle 5.
6 + i             top    Tap i selected, tag lookup, first-match select,
                         allocation
7 + i             top    Broadcast register, driving the slice ``tap_*`` ports
8 + i             slice  Slice input register
9 + i             slice  Bank address at the macro pins, sampled at edge 9 + i
10 + i            slice  Macro read data and macro select, bank data register at
                         the end
11 + i            slice  Bank-to-neighbour permutation (p00 to p11)
12 + i, 13 + i    slice  Interpolation, products and then sum with rounding
14 + i            slice  Vector select (stored vector on a hit, new vector on a
                         miss), vector store written at edge 14 + i on a miss
15 + i, 16 + i    slice  MAC products and adder tree
17 + i            slice  Slice output register, driving ``sum_valid`` and
                         ``sum_data``
18 + i            top    Return register in the spine
19 + i            top    Receive register in the east column
20 + i            top    Sum of the four slices
21 + i            top    Modulation
22 + i            top    Tap accumulation, so tap 8 completes the tap sum in
                         cycle 30
29                top    Partial-sum read address, sampled at edge 29
30                top    Partial-sum read data, registered at edge 30 with the
                         tap sum
31                top    Pass add and saturation
32                top    Requantization product, first stage, and partial-sum
                         write at edge 32
33                top    Requantization product, second stage
34                top    Rounding, shift and zero point
35                top    Clamp, result register loaded at edge 35
36                top    ``res_valid`` and ``res_data`` at the east port, sampled
                         at edge 36
================  =====  ======================================================

The weight memory samples the tap's weight address at edge 13 + i, and its
data is registered at edge 14 + i for the MAC in cycle 15 + i. The top carries
the side data of each tap (m, the last-tap flag, the first-pass and last-pass
flags and x) in a delay line from cycle 6 + i to the modulation in cycle
21 + i, and the data of each pixel on to cycle 35.

A feature beat accepted at edge n is on the window broadcast register (the
slice ``win_*`` ports) in cycle n + 2 and in the slice input register in cycle
n + 3, and it is written into its macro at edge n + 3.

The latency L from acceptance to result is counted as follows. Five cycles
hold, quantize and sort the descriptor before the first lookup in cycle 6. The
taps issue one a cycle, so the last tap is looked up in cycle 14. A tap needs
16 cycles from its lookup to its accumulation, so the tap sum is complete in
cycle 30. The partial-sum add and requantization take the remaining six
cycles. This gives L = 36 cycles for each pixel, against a bound of 40 that
the line buffer of the next stage sets. The four spare cycles are kept for
extra repeater stages on the broadcast and return paths, should placement
need them. No stage after acceptance stalls, because the east port has no
back-pressure and all hazards are resolved before acceptance.

Flow control
============

Group control
-------------

``dcn_feature_in`` runs the group state machine. Both ready outputs are
registers and change only on ``core_clk`` edges.

=======  ==========  ==========  ==============================================
State    feat_ready  desc_ready  Left when
=======  ==========  ==========  ==============================================
IDLE     low         low         A command is taken (see `Configuration and
                                 commands`_). A command with LOAD enters LOAD,
                                 one without it stays in IDLE.
LOAD     high        low         36P weight beats have been accepted. RUN
                                 follows, with g and q at 0.
RUN      gated       gated       H P 8W window beats and H P W descriptors have
                                 been accepted.
DRAIN    low         low         No pixel is in flight, 37 cycles after the
                                 last descriptor. IDLE follows.
=======  ==========  ==========  ==============================================

A weight load and the application of a new configuration happen only in IDLE.
The engine reaches IDLE only when all descriptors of the running group,
counted from the layer shape, have been accepted and the last pixel has left
the pipeline. A pause in the descriptor stream therefore keeps the group in
RUN with ``desc_ready`` working, and the last pixels of a group keep their
weights, bias and requantization however long the source pauses.

Descriptor gate
---------------

Pixel x reads columns x - 8 to x + 8 and, as a neighbour, x + 9, because the
column clamp keeps its sample within eight columns. In RUN a descriptor may be
accepted when all of the following hold:

* At least nine cycles have passed since the previous acceptance, so
  ``desc_ready`` is low for the eight edges after an acceptance.
* Fewer than H P W descriptors have been accepted in the group.
* The window columns up to min(x + 9, W - 1) of its pass have been written,
  that is, g > (nP + p)W + min(x + 9, W - 1). A column counts as written when
  its eighth beat has been accepted.
* If x + 8 reaches W - 1, so that a sample can fall on column W - 1, and the
  pass is not the last of the group, column 0 of the next pass has been
  written as well, because the right neighbour of a sample on column W - 1 is
  read from its slot. This delays only the first descriptors of a pass with W
  up to 9 and leaves the throughput unchanged.

``desc_ready`` rises no more than three cycles after these conditions hold,
and exactly at the ninth edge after the previous acceptance when only the
spacing holds it back.

A column's last beat is written three edges after its acceptance, and the
first window read of a descriptor accepted at a later edge comes nine edges
after that acceptance, so the write comes first.

Slot-overwrite gate
-------------------

A window beat of column g may be accepted in RUN when fewer than H P 8W beats
have been accepted and either g < 128, or all pixels that can read the
previous occupant of its slot have read it. The previous occupant is column
g' = g - 128, column c' of a pass whose last column is e'. Its slot can be
read by the pixels up to min(g' + 9, e'). The gate compares this with the
count of pixels that have finished their window reads, taken from the pixel
counter of that pass rather than from the pixels in flight.

A pixel counts as having finished its reads 16 cycles after its acceptance.
A beat accepted at edge m may thus overwrite a slot only if the pixels that
can read that slot were accepted at edge m - 16 or earlier. The number
follows from the pipeline. The last tap of a pixel accepted at edge n samples
the window macros at edge n + 9 + 8 = n + 17. A beat accepted at edge m is
written at edge m + 3. The write must follow the read, so m + 3 > n + 17, or
m >= n + 15. The gate uses 16, which puts the write at edge n + 19 or later
and gives the registered ``feat_ready`` one cycle of slack. The gate waits for
pixel g' + 9 although the last pixel that can reach column g' is g' + 8,
which costs nothing in throughput.

Throughput
----------

With both streams always valid, the engine accepts one descriptor in nine
cycles across passes and tiles for any W from 1 to 128, which is one tap a
cycle. The feature stream needs eight cycles per column and the descriptors
nine, so the window runs ahead of the pixels until the slot-overwrite gate
holds it. That gate does not hold the descriptors back. Column g needs the
pixels up to g - 128 + 9 to be finished, while the first pixel that needs
column g is g - 9. These are 110 descriptors or 990 cycles apart, far more
than the 16-cycle delay plus eight beats, whatever W is.

The testbench reports ``FIGURE taps_per_cycle`` from the sustained workload as
9 (N - 1) divided by the cycles between the first and the N-th descriptor
acceptance within a group. It must be at least 1.0.

Configuration and commands
==========================

The configuration is the layer shape (W, P, H), the requantization settings
(scale, shift, zero point) and the bias of each output channel. It exists in
three copies:

* The writable set, in the AHB-Lite registers on ``hclk``.
* The held set, on ``hclk``, which a command copies from the writable set and
  which stays unchanged until the command has been acknowledged.
* The applied set, on ``core_clk``, which the datapath uses and which is
  stable while a group runs.

Software issues a command by writing CTRL with COMMIT, LOAD or both. With
COMMIT the writable set is copied into the held set. The command bits go into
the held set as well, and the request toggle flips. The core takes the command
when the engine is in IDLE, the post-reset guard has passed (see `Resets`_),
``early_reset_n`` is released and no joint clear is active. Taking it applies
the held set if COMMIT is set and then enters LOAD if LOAD is set. The
acknowledge toggle then flips, and the command is complete. A LOAD command
without COMMIT loads weights for the applied shape.

The take flips a toggle of its own, which reaches the acknowledge toggle three
cycles later. While ``early_reset_n`` is asserted the core takes nothing and
sets its own toggle and the three delay flops back to the acknowledge toggle.
A take whose acknowledge has not left yet is thereby returned, and the command
is taken again after the guard. A core reset therefore runs a group again from
its start if its LOAD was taken no more than three edges before the edge at
which ``early_reset_n`` falls, and abandons it otherwise.

The writable registers stay writable while a command is pending, and the
pending command keeps the values it copied. A second command while one is
pending is refused with an error response and changes nothing. The register
map, the responses and the status bits are given in the interface document.

Clocks and crossings
====================

==========  ========  =========================================================
Clock       Period    Use
==========  ========  =========================================================
core_clk    0.937 ns  All of the datapath and control in both levels
hclk        2.5 ns    The AHB-Lite slave and the fabric half of the command
                      crossing only, asynchronous to ``core_clk``
both        10 ns     Scan shift at 100 MHz in ``shift`` mode
==========  ========  =========================================================

``core_clk`` enters at the middle of the north edge and feeds the top's clock
tree and the four slice clock pins. Each slice builds its own tree, and the
top's tree is balanced against the slices' insertion delay, so that the skew
across the hierarchy stays within 100 ps in flat timing. Clock gates are ICG
cells behind ``dcn_clock_gate``, with the test enable on ``scan_en``. The
SRAM clock pins hang on the register tree.

Signals that cross between the clocks pass a two-flop synchronizer
(``dcn_sync``, without reset), except the held set, which crosses as held
data.

==========================  ==============  ===================================
Signal                      Direction       Crossing
==========================  ==============  ===================================
Request toggle              hclk to core    Two-flop synchronizer
Held set and command bits   hclk to core    Held data, stable from the toggle
                                            flip until the acknowledge
                                            returns, sampled when the core
                                            takes the command
Acknowledge toggle          core to hclk    Two-flop synchronizer
Group and load status       core to hclk    Two-flop synchronizers, launched
                                            from core flops
``core_rst_n``              pin to hclk     Two-flop synchronizer, for the
                                            joint clear
Clear request               hclk to core    Two-flop synchronizer
Clear acknowledge           core to hclk    Two-flop synchronizer
==========================  ==============  ===================================

The held data is written at the same ``hclk`` edge that flips the request
toggle. The core sees the toggle at least two of its edges later and samples
the held set later still, so the held-data paths are constrained to a maximum
delay of one ``core_clk`` period and need no synchronizer.

The core returns the acknowledge three ``core_clk`` cycles after the flops
that launch the group and load status have taken the values that follow the
command. Three cycles are more than one ``hclk`` period. The status and
the acknowledge pass separate synchronizers, and this delay keeps software
from seeing a LOAD command complete before it sees the group running.

Resets
======

No flip-flop has an asynchronous reset. The only such flop in the kit,
DFFASRHQNx1, has no scan equivalent and a single drive strength, which the
late kit update bans. Control flops (valid bits, counters, state machines)
reset synchronously, and datapath registers carry no reset. Both clocks must
run during a reset.

``core_rst_n`` is asserted asynchronously. It reaches the core through
``dcn_reset_sync`` in the top, a chain of three plain flops that samples the
raw level as data. Stage 2 gives ``early_reset_n`` and stage 3 gives
``reset_n``. ``reset_n`` resets the core control logic of the top and drives
the ``core_rst_n`` port of each slice. ``feat_ready`` and ``desc_ready`` are
cleared while either stage is asserted and are raised only after both have
been released. A ready output therefore changes only on a ``core_clk`` edge,
falls at least one edge before the logic behind it enters reset, and stays
low until that logic has left reset. In test mode the raw port drives both
outputs so that scan controls the reset.

``hresetn`` is released by the fabric on an ``hclk`` edge. It resets the
AHB-Lite protocol state (the data phase and the response) synchronously, and
a transfer in the first ``hclk`` cycle after its release is taken normally.

Reset of one domain
-------------------

A reset of one domain alone clears that domain's datapath and protocol state
and leaves the other domain running. It does not touch the configuration (the
writable, held and applied sets) or the command handshake (the request and
acknowledge toggles and a command waiting in the core), so it neither creates
nor loses a command.

==================  ===========================================================
Reset               Effect
==================  ===========================================================
core_rst_n alone    Clears the pipeline valid bits of both levels, the group
                    state (to IDLE), the column, pixel and read counters, the
                    tag cache, the result valid and the guard counter. Keeps
                    the configuration and the command handshake. The window,
                    weight, vector and partial-sum contents stay but are no
                    longer meaningful.
hresetn alone       Clears the AHB-Lite data phase and response state. Keeps
                    the configuration, the held set, the command handshake
                    and the joint-clear handshake.
both together       Clears both of the above and runs the joint clear below.
==================  ===========================================================

After a reset of the core alone the engine is idle with its configuration
kept. A group cut by the reset is abandoned, and the results of its pixels in
flight are lost, unless its LOAD is returned as described under
`Configuration and commands`_. The next group starts with a LOAD command, and
both stream sources must restart at the first beat of a group. A command that
was waiting or returned is taken once the guard has passed.

After ``hresetn`` alone a waiting command is still carried out. A write has
no effect if ``hresetn`` is low at the edge where it would take effect (the
end of the wait state for CTRL and SHAPE, the end of the data phase
otherwise).

Joint clear
-----------

The configuration and the command handshake are cleared only when both
resets are asserted together, and only the ``hclk`` half decides that they
are. It synchronizes ``core_rst_n`` through two flops, and the clear then runs
as a handshake of its own:

#. When ``hresetn`` and the synchronized ``core_rst_n`` are both low, the
   ``hclk`` half sets the writable and held sets to their reset values and
   raises the clear request, which it holds.
#. The core half sees the synchronized clear request. It sets its acknowledge
   toggle to 0, loads the reset values into the applied set, drops any
   waiting command and raises the clear acknowledge, a level.
#. When the ``hclk`` half sees the clear acknowledge, it sets its request
   toggle to 0, and one ``hclk`` cycle later it drops the clear request.
#. The core half drops the clear acknowledge when it sees the clear request
   low.

The core ignores the request toggle while its synchronized clear request or
its clear acknowledge is high. The ``hclk`` half accepts no command while its
clear request or its synchronized clear acknowledge is high. Both toggles end
at 0, so the clear neither creates a command nor leaves one half waiting. The
clear may run on after both resets have been released.

Two resets that overlap only briefly may be taken as joint or as separate,
as may an ``hresetn`` that is low at an ``hclk`` edge less than three ``hclk``
cycles after ``core_rst_n`` rises. Either way no command is created or lost,
except that a joint clear drops a waiting command.

Post-reset guard
----------------

After ``reset_n`` is released, the core waits 32 ``core_clk`` cycles before it
takes a waiting command. A joint clear that the ``hclk`` half decides from its
late view of ``core_rst_n`` therefore reaches the core before the core could
act on a command. The count follows from the worst case. The view of
``core_rst_n`` in the ``hclk`` half can lag by three ``hclk`` cycles (7.5 ns),
the decision is registered one ``hclk`` cycle later (2.5 ns), and the clear
request needs up to three ``core_clk`` cycles to cross and one more to act
(3.75 ns). The clear thus reaches the core at most 13.75 ns, or 15
``core_clk`` cycles, after the pin rises. ``reset_n`` is released three or
four cycles after the pin rises, so the clear arrives at most 12 cycles after
the release, and 32 cycles is more than twice that.

Minimum reset lengths
---------------------

==============  ======================  =======================================
Reset           Minimum                 Reason
==============  ======================  =======================================
core_rst_n      8 ``core_clk`` cycles   The level passes three synchronizer
                                        stages, where the first can resolve
                                        one edge late, and one more register
                                        at the slice boundary. Eight cycles
                                        keep ``reset_n`` low for at least
                                        seven edges, and the top and all four
                                        slices in reset together for at least
                                        six. One common edge clears the valid
                                        bits, counters and tags, and the rest
                                        is margin.
hresetn         2 ``hclk`` cycles       The AHB-Lite state clears at one
                                        edge. The synchronizers into the
                                        ``hclk`` domain have no reset and
                                        reload from their sources within two
                                        edges, so STATUS is correct in the
                                        first cycle after the release.
both together   both low at the same    The ``hclk`` half sees ``core_rst_n``
                time for 8 ``hclk``     up to three edges late and registers
                cycles                  its decision at the next edge. An
                                        overlap of twice these four cycles is
                                        always taken as joint.
==============  ======================  =======================================

At power-up both resets must be asserted together for the joint length, with
both clocks running. Until the joint clear has completed, the configuration
and the command handshake are undefined.

Scan
====

The design is fully scanned. All flops are on chains except the 17 flops of
the synchronizers (``dcn_sync``, ``dcn_reset_sync``), whose first stages
sample asynchronous inputs. The flow swaps the flops for SDFH scan flops and
stitches the chains by location, and the clock gates and synchronizers are in
the netlist from the first placement.

=============  ========  ======================================================
Chains         Clock     Owner
=============  ========  ======================================================
4k to 4k + 3   core_clk  Slice k (k = 0 to 3), on its ports ``scan_in[3:0]``
                         and ``scan_out[3:0]``
16, 17, 18     core_clk  Top
19             hclk      Top
=============  ========  ======================================================

A chain does not mix clocks. In ``shift`` mode both clock pins run at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. The SDFH flops have only a QN output,
so each cell inverts the chain, and a pattern leaves a chain of an odd number
of cells inverted. The project's shift simulation flushes each chain with
this in mind. In the RTL the slice ties its ``scan_out`` low and the top ties
``scan_out[19:16]`` low, since the chains exist only after stitching.

Implementation targets
======================

=====================  ========================================================
Item                   Target
=====================  ========================================================
Corners                Setup at SS, 0.63 V, 100 C. Hold at SS and at FF.
Clock uncertainty      Setup 30 ps on ``core_clk`` and 75 ps on ``hclk``, hold
                       10 ps
Variation              5% OCV derate, 10% on the typical-only macro views
West inputs            400 ps input delay
East outputs, readys   450 ps output delay
AHB-Lite ports         1.1 ns input and output delay on ``hclk``
Port drive and load    Driven by ``BUFx2_ASAP7_75t_R``, outputs loaded with
                       4 fF
Cell mix               SLVT at most 32% of the cells
Size                   About 129,000 placed cells (28,000 a slice and 17,000
                       in the top) and 38 macros
=====================  ========================================================

The ready outputs get the east output delay because they have no budget of
their own. No path runs from an input to an output. A write of CTRL or SHAPE
can be refused on the value of ``hwdata``, which arrives in the data phase. A
decision in that cycle would leave 2.5 - 1.1 - 1.1 = 0.3 ns, less 75 ps of
uncertainty, from ``hwdata`` to ``hresp``, which the first placement missed
by 31.5 ps. These two writes therefore take one wait state, and the response
comes from a register.

Floorplan
=========

The die is 407.2 um by 175.5 um, a ratio of 2.32 to 1, long from west to
east as its neighbours in the camera pipeline require. Data enters on the west
edge and results leave on the east edge. The AHB-Lite port, clocks, resets and
scan are on the north edge: ``core_clk``, the reset and scan at its middle,
and the AHB-Lite port above the east end of the spine, where the slave
stands.

The four slices stand in a row along the south edge, each about 82 um by
144 um (about 11,800 um2), with 10 um channels between them. The top owns
three regions that follow the data flow.

=============  ===============  ===============================================
Region         Size             Contents
=============  ===============  ===============================================
West column    20 um wide,      West port registers, feature and descriptor
               full height      control, quantizer, sorting network, tag
                                cache, tap issue
North spine    30 um high,      Eastbound window and tap broadcast, return bus
               between the      from the slices, reset synchronizer, clock
               columns          entry, and at its east end the AHB-Lite slave
                                and the command crossing
East column    28 um wide,      Slice sum, modulation, accumulation,
               full height      partial-sum macros, requantization, east port
                                registers
=============  ===============  ===============================================

The width adds up as 20 + 4 x 82 + 3 x 10 + 28 = 406 um, and the height as
144 um of slice and 30 um of spine, with 2 um left at the die edges.

Slice
-----

A slice has all its signal pins on its north edge, on M5, facing the spine.
Its inputs are registered next to the pins and its outputs leave from
registers. A stack of four window macros (8.36 um by 33.6 um each in the
kit's views) is 134.4 um high and fits the slice height. The two stacks take
16.7 um of the width, and the weight macro (33.25 um by 46.8 um) sits on the
south edge between them. The macros cover about 3,800 um2, which leaves about
8,000 um2 for standard cells and halos. The slice starts at 52% standard-cell
utilization of the area outside macros and halos at first placement.

Spine
-----

All west-east wires of the top run in the spine on M2, M4 and M6, because M7
is vertical and nothing may cross a slice from west to east. The spine was
planned at 20 um, with 20 um / 48 nm = 416 tracks on M4 and 20 um / 64 nm =
312 tracks on M6, 728 in all, of which about 546 are usable after power
straps, pin access and blockages.

The feature lanes narrow eastwards as each slice takes its 64-bit lane, and
the return bus widens as each slice adds its sums, so the widest cross-section
lies between the third and fourth slices. It carries:

==================================================================  ===========
Signals                                                             Wires
==================================================================  ===========
Feature lane of the fourth slice                                    64
Window and weight control (valid, row, slot, address, quarter)      20
Tap record                                                          26
Slice reset, ``scan_en``, ``test_mode``                             3
Side data to the east column (m, x, flags, valid)                   19
Returns of three slices, 77 each (valid and four 19-bit sums)       231
Shape and command signals westwards from the command crossing       28
Total                                                               391
==================================================================  ===========

This is about 72% of the usable tracks. The AHB-Lite slave and the command
crossing sit at the east end of the spine because the east column takes 157
of the configuration bits (scale, shift, zero point and bias) and the west
column only the 22 bits of the shape. Placed at the west end, the crossing
would send the 157 bits along the whole spine and fill about 96% of it.

The first global route of the top overflowed 1,503 times on M2, M4 and M6 in
the middle of the 20 um spine, where the 70 AHB-Lite wires from pins at the
middle of the north edge ran east to the slave alongside the buses. The spine
is therefore 30 um high, and the AHB-Lite pins stand above its east end. The
global route then had no overflow (run top-route-1).

A broadcast crosses up to about 360 um from the west column to the far pins
of the fourth slice in one cycle, and a return reaches the east column in two
cycles through the register in the spine.

Layers
------

The slices route M1 to M6. The top routes signals on M1 to M7 and crosses the
slices from north to south on M7 only. M8 and M9 carry power only.

Clock distribution
==================

``core_clk`` enters the top at the middle of the north edge and each slice at its north edge.
The slice's tree comes from the tree builder, with leaves of at most 12 registers within
25 um. Each memory clock pin has a buffer of its own beside the macro on the nearest leaf net,
because a pin of 25 fF on a leaf of twelve registers would clock that leaf late.

The top's distribution is a trunk in the spine, built by ``flow/nickeline_dcn/trunk.tcl``:

==================  ===================================================================
Level               Cells and place
==================  ===================================================================
Root                BUFx24 under the clock pin
Half trunks         BUFx24 at a quarter of the die width to either side of the root
Slice pins          BUFx16f beside each slice's pin, driven by the half trunk of its side
Taps                BUFx24 at the middle of each quarter, driven by the half trunks
Register branches   BUFx16f, one for each region below, then the delay buffers of the
                    branch and the tree builder's local tree
==================  ===================================================================

The regions are the west column, the four quarters of the spine, and the north and south
parts of the east column. The columns are branches of their own because a tree over a whole
quarter reached the narrow columns up to 100 ps after the spine (run top-clock-1).

A slice's registers are clocked at its pin arrival plus the slice's insertion delay, which
its slow view states. The target of every register branch is the mean of that time over the
four slices, and ``trunk_balance.tcl`` adds BUFx4 delay buffers behind each branch buffer
until the branch's mean arrival is within 11 ps of it. The slice pins leave the trunk one
level before the taps for this reason: the slice insertion delay is longer than a local tree,
and the earlier the pins are clocked, the shorter the whole insertion.

Two kinds of sink are moved after the tree is built. Flops that the tree builder hung on a
net above the leaves are clocked a whole leaf early, so each joins the leaf net nearest to it.
The buffer of each partial-sum memory clock pin hangs from the leaf net nearest to it or from
the net above that leaf, whichever the placement estimate puts nearer the target. From the leaf
net alone, with the pin's 25 fF and up to 63 um of wire, the memories were clocked 27 to 38 ps
after the latest register of the top (run top-signoff-4).

The 100 ps of skew allowed across the hierarchy is shared out as 45 ps inside a slice, 35 ps
inside the top, and 20 ps for the mismatch between the top's mean and the slices' mean, which
the balance sets at SS and which moves at FF as the ratio of wire to cell delay differs between
the two sides.

.. include:: power_grid.rst

Late kit update
===============

After first closure a kit update lands. It bans the full-adder, half-adder
and majority cells at all threshold voltages (for example FAx1, HAxp5 and
MAJx2) and the smallest drive of each flop family (for example DFFHQNx1,
SDFHx1 and DFFASRHQNx1). It raises wire capacitance by 10% on M1 to M4 and by
6% on M5 to M7. The project's setup script applies it to the installed kit at
build time.

The update lands hardest on the multipliers and adder trees, which lose their
adder cells and grow deeper, while the long broadcast and return wires get
slower at the same time. To leave room, first closure aims at about 40 ps of
setup slack at SS on the multiplier, interpolator, broadcast and return
paths, and at a final utilization that leaves space beside the MAC arrays.

The update is applied as an ECO on the routed databases of both levels. The
frozen RTL and scripts stay unchanged so that ``make`` still rebuilds the
frozen databases, and any RTL or test change is a patch applied to a copy.
The ECO must leave no banned instance at any level, change at most 8% of the
instances of each level beyond those that replace banned cells, and leave the
outlines, pins and macros where they are. The ECO database has its own
sign-off configuration with the same limits, and the design is done when it
signs off at both levels on the updated kit.

.. include:: kit_update.rst

RTL freeze
==========

The RTL is frozen at commit ``da233c4``, whose last change registered the
scale's Booth digits ahead of the requantizer. From then on an RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded with that reason in ``runs/``. The testbench, constraints and flow
are not frozen, and an ECO changes the frozen RTL only through a patch in
``eco/`` that ``make`` applies to a copy. The top's ECO carries one such
patch, ``eco/command_reset.patch``, which qualifies the register write
enables with ``hresetn`` and makes a core reset return a take whose
acknowledge has not left (run eco-function-1).
