Specification
=============

``tde`` is the temporal debanding expander of a 4K 144 Hz video
post-processor. It takes 36 x 36 tiles of 10-bit YCbCr 4:4:4 from the read DMA,
finds a motion vector for each 16 x 16 sub-block against the previous frame's
8-bit luma, measures flatness and small luma steps around every pixel, and
blends every pixel into a motion-compensated accumulator of 14/12/12 bits
(Y/Cb/Cr). It returns the new accumulator to memory and sends 12-bit dithered
pixels to the write DMA. It is one flat ASAP7 block with one clock at 658 ps
(1.52 GHz) and nine SRAM macros, and takes one tile every 1,296 cycles, which
is the 4K 144 Hz active rate with the halo.

The ports, stream formats, packet, registers and reset are given in the
interface document. This document gives the function, exactly, and the
architecture that implements it. The reference model (``model/tde_model.py``)
implements the Function section bit for bit.

Clock, reset and modes
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - clock
     - ``clk``
     - 658 ps in mode ``func``, 5 ns in mode ``shift``
   * - reset
     - ``rst_n``
     - active low, synchronous, at least 32 cycles, resets the whole block
   * - modes
     - ``func``, ``shift``
     - ``scan_en`` is 0 in ``func`` and 1 in ``shift``
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains of SDFH flops, balanced to within one flop

There is one clock domain and nothing is asynchronous. The reset enters a
two-stage register tree: one register at the top, then one register in each
unit, whose output clears that unit's control registers. Every control
register of the block, port registers included, is therefore cleared on the
same edge (E2 in the interface document). Data registers have no reset.

Clock gates are ICG cells behind the wrapper ``tde_clock_gate``, whose test
enable is ``scan_en``. SRAMs sit behind one wrapper each
(``tde_tile_ram``, ``tde_luma_ram``, ``tde_acc_ram``), which holds the chip
enable low while ``scan_en`` is 1.

Function
--------

All arithmetic below is on integers. ``>>`` is an arithmetic shift (rounding
towards minus infinity), ``|x|`` is the absolute value, and clamp(x, a, b) is
the nearest value to x in [a, b].

Frame coordinates
~~~~~~~~~~~~~~~~~

Pixel (r, c) of the core of tile t in tile row q lies at frame column
X = 32t + c and frame row Y = 32q + r. In the tile as sent, with its halo, the
same pixel is at tile row r+2 and tile column c+2. P(R, C) below is component
P (Y, Cb or Cr) of the tile word at tile row R and column C.

Flatness and step detector
~~~~~~~~~~~~~~~~~~~~~~~~~~

For every core pixel, with R = r+2 and C = c+2, and for each component P, the
gradient energy is the sum of the 20 horizontal and 20 vertical absolute
differences inside the 5 x 5 window around the pixel::

    E_P = sum over i = -2..2, j = -2..1 of |P(R+i, C+j+1) - P(R+i, C+j)|
        + sum over i = -2..1, j = -2..2 of |P(R+i+1, C+j) - P(R+i, C+j)|

E_P is at most 40,920 and fits 16 bits. The pixel is flat when
E_Y <= ``flat_threshold_y``, E_Cb <= ``flat_threshold_cb`` and
E_Cr <= ``flat_threshold_cr``.

The step flag looks at full 10-bit luma. A horizontal step is set when
Y(R, C-2) = Y(R, C-1), Y(R, C+1) = Y(R, C+2) and
``1 <= |Y(R, C+1) - Y(R, C-1)| <= 2``. A vertical step is the same along the
column: Y(R-2, C) = Y(R-1, C), Y(R+1, C) = Y(R+2, C) and
``1 <= |Y(R+1, C) - Y(R-1, C)| <= 2``. ``step`` is set when either is.

Motion search
~~~~~~~~~~~~~

The search works on 8-bit luma: Y[9:2] of the current tile, and the previous
frame's luma as sent on ``luma_in``. For sub-block (a, b) of tile t (a and b
are 0 or 16), the candidate (dy, dx), with dy from -8 to 8 and dx from -N/2 to
N/2-1, has::

    SAD(dy, dx) = sum over i, j = 0..15 of |cur(a+i, b+j) - ref(a+i+dy, b+j+dx)|

where cur(r, c) is Y[9:2] of core pixel (r, c) and ref(r, c) is the previous
frame's luma at frame column 32t + c and frame row 32q + r. SAD fits 16 bits.

The best candidate has the smallest SAD. Among candidates of equal smallest
SAD, the zero vector (0, 0) wins; if it is not among them, the first in scan
order wins, with dy in the outer loop and dx in the inner loop, both
ascending. The second-best SAD is the smallest SAD of any candidate other
than the best one (it equals the best SAD where two candidates tie). The
search reports the best vector (dy, dx), the best SAD s1 and the second-best
SAD s2.

Recursion gain
~~~~~~~~~~~~~~

The motion confidence of a sub-block is::

    conf = clamp(((s2 - s1) >> margin_shift) - (s1 >> sad_shift), 0, 255)

with ``margin_shift`` = ``confidence_shift[3:0]`` and ``sad_shift`` =
``confidence_shift[7:4]``. Each pixel selects gain table g = 2 step + flat.
Its nine knots K[0..8] = ``knot[g][0..8]`` stand at confidence 0, 32, ...,
256. With m = conf >> 5 and f = conf & 31::

    k = K[m] + (((K[m+1] - K[m]) * f + 16) >> 5)

k is the recursion gain, from 0 to 255 in units of 1/256, and it weights the
history. k is 0 for every pixel of a frame whose bank has ``scene_cut`` set,
and of the first frame after a reset.

Blend
~~~~~

For core pixel (r, c) of sub-block (a, b) with best vector (dy, dx), the
motion-compensated accumulator acc_mc is the previous frame's accumulator
pixel at frame column X + dx and frame row Y + dy, as sent on ``acc_in``. The
input at accumulator precision is x = (16 Y, 4 Cb, 4 Cr). For each
component::

    d       = x - acc_mc
    acc_new = acc_mc + (((256 - k) * d + 128) >> 8)

acc_new stays between acc_mc and x, so it keeps 14/12/12 bits. Note that the
requirements' gain is (256 - k)/256 in this form: k = 0 at a scene cut makes
acc_new = x, which restarts the history from the input instead of keeping the
old scene. acc_new is sent on ``wb_out``.

Output and dither
~~~~~~~~~~~~~~~~~

The output pixel on ``pix_out`` is::

    Y_out  = min(4095, (4 acc_new_Y + D[(Y + py) & 3][(X + px) & 3]) >> 4)
    Cb_out = acc_new_Cb
    Cr_out = acc_new_Cr

with px = ``dither_phase[1:0]``, py = ``dither_phase[3:2]``, X and Y the
frame column and row of the pixel, and the ordered
dither matrix::

    D = [[ 0,  8,  2, 10],
         [12,  4, 14,  6],
         [ 3, 11,  1,  9],
         [15,  7, 13,  5]]

This is (acc_new_Y + d) >> 2 with d = D/4 in quarter codes.

In the releases that honour ``dither_off`` (release 1.1 and the metal-only
change of release 1.3), in a frame whose bank has it set (register 0x06,
bit 4), the dither value D[(Y + py) & 3][(X + px) & 3] is replaced by 8 for
every pixel::

    Y_out  = min(4095, (4 acc_new_Y + 8) >> 4)

which rounds acc_new_Y / 4 to the nearest integer, halves up, and saturates
at 4095. Cb_out, Cr_out, acc_new (and so ``wb_out``), the blend latency and
the tile interval do not depend on the bit, and a frame whose bank has it
clear is processed exactly as in release 1.0.1. Where the chip feeds the output
luma back as the next frame's ``luma_in``, the next frame's search can change
with it. Note that the first frame
after a reset has k = 0, so acc_new_Y is a multiple of 16 and its output is
the same with either value of the bit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - organization
     - contents
   * - tile buffer 0, 1
     - fakeram7_256x256
     - word = 8 pixels of 32 bits
     - pixel bits Y [9:0], Cb [19:10], Cr [29:20], ``flat`` [30], ``step``
       [31]; core row r, columns 8w to 8w+7 at address 4r+w, pixel c at bits
       [32(c mod 8)+31 : 32(c mod 8)]
   * - luma window 0 to 3
     - fakeram_256x128
     - word = 16 luma pixels, leftmost in [7:0]
     - five slots of 48 words; row v of a group at address 48 slot + v
   * - accumulator window 0 to 2
     - fakeram7_2048x39
     - word = one accumulator pixel, bit 38 unused
     - four strip slots of 512 words

Luma window
~~~~~~~~~~~

The 16-column groups of a tile row are numbered from the left, so strip s
holds groups 2s and 2s+1. Group g is stored in luma window g mod M, with
M = ceil((N+31)/16) (4 in this design). Each macro has five slots, used in
turn: the writer puts each new group of a macro into that macro's next slot,
and a slot is free again once the group in it is retired. Sub-block (a, b) of
tile t reads groups 2t + b/16 to 2t + b/16 + G-1, with G = ceil((N+15)/16)
(3 in this design), which lie in G different macros. After the last sub-block
of tile t is searched, strip t is retired; after the last tile of a tile row,
all strips of the row are retired.

A word is written only in a cycle in which its macro is not read. The writer
holds one group word (16 pixels, from two stream words) at a time and takes
the next stream word once it is written.

Accumulator window
~~~~~~~~~~~~~~~~~~

Pixel i = 32 v + u of a strip (row v, column u) is stored in accumulator window
i mod 3, at address 512 slot + i div 3. The four slots are used in turn, and a
slot is free again once its strip is retired. After the blend of tile t,
strip t is retired; after the last tile of a tile row, all strips of the row
are retired. Each macro has a two-entry write register, and a pixel is written
into its macro in a cycle in which the blend does not read that macro.

For core pixel (r, c) with vector (dy, dx), the blend reads strip-window column
u' = c + dx + N/2 and row v = r + dy + 8, which is strip t + u' div 32, column
u = u' mod 32.

Tile schedule
-------------

Tile t arrives in period P(t) of 1,296 cycles. The detector writes its core
into tile buffer t mod 2 two rows behind the input. It starts a buffer only
once the blend has released the tile that it held before, so output
back-pressure can hold the input but never overwrites a tile still in use.

The search of sub-block (0,0) starts once core row 15 is written (cycle 720 of
P(t)) and the sub-block is loaded; each sub-block takes 16 cycles for each of
the 17 vertical offsets, 272 cycles, and 1,088 for a tile. Sub-block (16,0)
waits for core row 31, so the four sub-blocks finish by about cycle 600 of
P(t+1). A sub-block's search starts only when every strip that it reads is
complete in the window, and then never waits.

The search result of each sub-block is kept in one of four entries that
belong to the tile buffer, until the blend releases that buffer. The blend
of a sub-block starts once its result is in, the accumulator strips that the
tile needs are complete, and the output FIFOs have room; the blend of the
last sub-block ends by about cycle 900 of P(t+1).

.. list-table::
   :header-rows: 1

   * - resource
     - user
     - accesses per tile
     - rule
   * - tile buffer (one port)
     - blend read
     - 128 words, one every 8 cycles
     - first priority
   * -
     - detector write
     - 128 words
     - second priority, never delayed more than one cycle
   * -
     - sub-block load
     - 4 x 32 words, 64 bits used of each
     - free cycles
   * - luma window (one port each)
     - search read
     - up to 1,088 reads of each macro
     - always served
   * -
     - strip write
     - 48 words per group
     - cycles in which that macro is not read
   * - accumulator window (one port each)
     - blend read
     - 1,024 reads in total
     - always served
   * -
     - strip write
     - 1,536 pixels per strip
     - each pixel into its macro when that macro is not read

Blend pipeline
~~~~~~~~~~~~~~

The blend reads one tile-buffer word for eight pixels. From that read, the
first pixel reaches the output register after L cycles and the eighth after
L+7, in every tile, with L+7 at most 20. A pixel is issued only when both
output FIFOs have room for every pixel in flight, so nothing stalls inside
the pipeline. No stage is a bare register: the word register takes the flag
decode and table select of its eight pixels, and the accumulator read is
registered after the subtraction x - acc_mc.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``tde_config``
     - ``tile_in`` port, packet parser, staging set and two banks, frame and
       tile counters
   * - ``tde_detect``
     - 5 x 5 gradient energy and step flags, four-row line buffer, tile
       buffer writes, tile descriptors
   * - ``tde_tile_buffer``
     - two ``tde_tile_ram`` and the port arbiter
   * - ``tde_luma_window``
     - ``luma_in`` port, strip writer, four ``tde_luma_ram``, read rotation to
       a window row
   * - ``tde_search``
     - two sub-block buffers, sequencer, row broadcast
   * - ``tde_sad_column`` x N
     - 16 absolute differences, adder tree, 16-bit accumulator
   * - ``tde_sad_compare``
     - best and second-best SAD and the best vector over N x 17 candidates
   * - ``tde_acc_window``
     - ``acc_in`` port, strip writer, three ``tde_acc_ram``,
       motion-compensated read
   * - ``tde_gain``
     - result entries, motion confidence
   * - ``tde_blend``
     - word register, gain interpolation, difference, multiply, round,
       accumulate, dither
   * - ``tde_stream_out``
     - two output FIFOs with their ports, credits to the blend

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit has ``clk``, ``reset_n`` (the first stage of the reset tree, which
the unit registers once more for its own control registers) and ``scan_en``.
The types ``config_bank_t`` and ``tile_t`` are in ``tde_pkg``. A pulse is high
for one cycle. Every signal below comes from a register of its source unit
unless it is marked as a macro output.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``bank[1:0]``
     - config
     - all
     - the two configuration banks (``config_bank_t``)
   * - ``bank_dither_off[1:0]``
     - config
     - blend
     - ``dither_off`` of each bank (release 1.1)
   * - ``frame_start``, ``frame_start_bank``
     - config
     - luma window, accumulator window
     - pulse: a frame's bank was loaded at its first tile word
   * - ``frame_release``, ``frame_release_bank``
     - blend
     - config
     - pulse: the last tile of the frame that used the bank has left the blend
   * - ``tile_word_valid``, ``tile_word``, ``tile_word_first``, ``tile_word_tile``
     - config
     - detect
     - an accepted tile word, the first word of a tile, and that tile's
       ``tile_t``
   * - ``detect_ready``
     - detect
     - config
     - the detector can take a tile word in the next cycle
   * - ``buffer_start[1:0]``
     - detect
     - search, gain
     - pulse: the detector has started writing a new tile into the buffer
   * - ``buffer_tile[1:0]``
     - detect
     - search, gain, blend, accumulator window
     - the ``tile_t`` of the tile in each buffer
   * - ``buffer_rows[1:0]``
     - detect
     - search
     - number of core rows written into each buffer (0 to 32)
   * - ``buffer_release``, ``buffer_release_index``
     - blend
     - detect, gain
     - pulse: the blend has finished with the tile in the buffer
   * - ``tb_write``, ``tb_write_buffer``, ``tb_write_address[6:0]``, ``tb_write_data[255:0]``
     - detect
     - tile buffer
     - tile buffer write
   * - ``blend_read``, ``blend_read_buffer``, ``blend_read_address[6:0]``
     - blend
     - tile buffer
     - tile buffer read, always granted
   * - ``blend_read_word[255:0]``
     - tile buffer
     - blend
     - macro output, the cycle after ``blend_read``
   * - ``load_request``, ``load_buffer``, ``load_address[6:0]``
     - search
     - tile buffer
     - sub-block load
   * - ``load_grant``
     - tile buffer
     - search
     - the load is taken in this cycle (combinational on the requests)
   * - ``load_word[255:0]``
     - tile buffer
     - search
     - macro output, the cycle after ``load_grant``
   * - ``result_valid``, ``result_buffer``, ``result_block[1:0]``, ``result_dy[4:0]``, ``result_dx[5:0]``, ``result_best[15:0]``, ``result_second[15:0]``
     - search
     - gain
     - pulse: the search result of one sub-block (dy and dx signed)
   * - ``acc_read``, ``acc_read_column[6:0]``, ``acc_read_row[5:0]``
     - blend
     - accumulator window
     - read of strip-window column u' and row v of the tile in the blend
   * - ``acc_read_pixel[37:0]``
     - accumulator window
     - blend
     - the pixel, four cycles after ``acc_read``
   * - ``acc_tile_ready``
     - accumulator window
     - blend
     - every strip of the next tile to blend is complete in the window
   * - ``acc_tile_done``
     - blend
     - accumulator window
     - pulse: the blend has issued the last read of a tile
   * - ``pixel_valid``, ``pixel_data[35:0]``, ``writeback_data[37:0]``
     - blend
     - stream out
     - one output pixel and its accumulator
   * - ``pixel_credit``
     - stream out
     - blend
     - pulse: one entry has left both FIFOs

Configuration, detector and tile buffer
---------------------------------------

The top instantiates ``tde_config``, ``tde_detect`` and ``tde_tile_buffer``.
Tile words pass from the port through the config and the detector at one word
a cycle without a stall, and the detector writes each tile buffer word at a
fixed delay after the tile word that completes it.

``tde_config``
~~~~~~~~~~~~~~

A word taken on ``tile_in`` enters the port register, which loads in every
cycle in which ``tile_in_ready`` is high. The parser tells packet words from
tile words by counting as each word is taken. A write word goes into the
staging set from the port register in the next cycle, and a tile word is in
``tile_word`` two cycles after it is taken. Nothing behind the port register
can stall, so ``tile_in_ready`` is set one cycle ahead for the word that the
port would take next.

.. list-table::
   :header-rows: 1

   * - next word
     - ``tile_in_ready``
   * - a header or a write word
     - 1
   * - any word, while the word taken where a header was expected is checked
     - 0
   * - a tile word other than the first of a tile
     - 1
   * - the first word of a tile
     - ``detect_ready``
   * - the first word of a frame
     - ``detect_ready``, and the frame's bank is free

A header therefore occupies the port for two cycles, and so does a word that
is dropped in its place. Within a frame the block adds no gap of its own after
a tile's first word. The source may pause between any two words. A tile is 1,296 words, or 720 in a half-height row, and after the last
tile of the frame a header is expected.

Frames use the banks in turn, bank 0 first after reset. A bank is taken when
the first word of its frame is taken and is free again after
``frame_release`` for it. Both are free after reset. The staging set is
copied into the bank in the cycle after the frame's first word is taken, and
``frame_start`` is high in the cycle after the copy, when ``bank`` already
shows the new values. ``history`` is 0 in the bank of the first frame after
reset and 1 in every later one. A write to address 0x05 sets
``margin_shift`` from data bits [3:0] and ``sad_shift`` from [7:4].

In the releases that honour ``dither_off``, a write to address 0x06 sets
``dither_phase`` from data bits [3:0] and ``dither_off`` from bit [4]. ``dither_off`` is a staging
register of its own, cleared by the unit's reset at E2. Each bank b holds its
copy in ``bank_dither_off[b]``, beside the bank's ``config_bank_t``, loaded on
the same edge and through the same clock gate as the bank, and without a
reset like the bank. ``config_bank_t`` is the same as in release 1.0.1.

The ``tile_t`` of a tile is formed at its first word from the frame's width W
and height H, taken from the staging set for the first tile of a frame and
from the frame's bank for the others.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``column``
     - 0 for the first tile of a frame, then counting along the tile row
   * - ``row``
     - tile row, 0 for the first tile of a frame
   * - ``last_column``
     - ``column`` = W - 1
   * - ``last_row``
     - ``row`` = (H - 1) >> 1
   * - ``half``
     - ``last_row`` and H odd
   * - ``bank``
     - the frame's bank

``tile_word_tile`` holds the value from the cycle of ``tile_word_first``
until the first word of the next tile. The unit asserts that
``frame_release`` names a bank in use.

``tde_detect``
~~~~~~~~~~~~~~

The detector shifts every tile word into a line buffer of 147 words, four
rows of 36 and three words, the last of them luma only. When the word at tile
row R and column C has been shifted in, the buffer holds the 5 x 5 window
centred on (R-2, C-2), which is core pixel (R-4, C-4) where R and C are 4 or
more. The stages after the line buffer advance in every cycle with a valid
bit, so the pipeline drains without further input.

.. list-table::
   :header-rows: 1

   * - cycle
     - registered at its end
   * - n
     - ``tile_word`` shifted into the line buffer
   * - n+1
     - per component, the four vertical differences in column C and the five
       horizontal differences into column C, and the centre pixel and its
       step flag
   * - n+2
     - per component, the vertical and the horizontal sum of column C
   * - n+3
     - per component, the pair sum of columns C and C-1, and the threshold
       less the vertical sum of column C-4 and the pair sum of columns C-2
       and C-3
   * - n+4
     - ``flat`` as the pair sum against that margin, and the pixel entry in
       its slot of the write word
   * - n+5
     - ``tb_write``, the word written at the end of the cycle

The energy of the Function section is the sum of the pair sums of columns C
and C-2 and the vertical sum of column C-4, so the compare in cycle n+4 gives
``flat`` exactly. A tile buffer word is written five cycles after the tile
word that completes it is in ``tile_word``, seven cycles after that word is
taken on ``tile_in``, and the words of a tile are written in address order.

The tile with index t since reset goes into buffer t mod 2. A buffer is taken
at the first word of its tile and is free again after ``buffer_release`` for
it. Both are free after reset. ``detect_ready`` is high while the buffer of
the detector's next tile is free. Every other word of a tile is taken as it
comes, so the config looks at ``detect_ready`` only before a tile's first
word. The flag can only rise while that word waits, so the word still finds
the buffer free when it arrives three cycles later.

In the cycle after a tile's first word is in ``tile_word``,
``buffer_start[b]`` is high, ``buffer_tile[b]`` holds the tile's ``tile_t``
and ``buffer_rows[b]`` is 0. ``buffer_rows[b]`` counts a core row in the
cycle after ``tb_write`` of its last word (w = 3). ``tb_write_buffer``,
``tb_write_address`` and ``tb_write_data`` hold their values in the cycle
after ``tb_write``. For this the first pixel entry of the word is kept in a
copy, since the next word's first pixel can replace it at the end of the
write cycle.

The unit asserts that a tile's first word arrives only while its buffer is
free and that ``buffer_release`` names a buffer in use.

``tde_tile_buffer``
~~~~~~~~~~~~~~~~~~~

Each macro serves one request a cycle, in this order:

1. the blend read;
2. the detector write, either held from the cycle before or of this cycle;
3. the sub-block load, with ``load_grant`` high in the cycle in which it is
   taken.

The blend reads a sub-block of the top half while the detector still writes
the lower core rows of the same buffer, so a write and a blend read can meet
on one macro. The write then goes in one cycle later, from the detector's
held outputs. Detector writes and blend reads each come at least eight
cycles apart, so the held write meets neither. The blend read never waits and
a detector write waits at most one cycle. A load of the row that a held write
completes cannot be taken in that cycle, so a load issued on ``buffer_rows``
always returns the written word.

``blend_read_word`` and ``load_word`` are the outputs of the macro read in
the cycle before, selected by a register, and are valid only in that cycle.
Each select register is kept in eight copies, one for each pixel of the word.
Address bit 7 of each macro is 0, so words 128 to 255 are unused. The unit
asserts that a held write meets neither a new write nor a blend read of its
buffer.

Search and luma window
----------------------

The top instantiates ``tde_luma_window`` and ``tde_search``. The search
contains the N SAD columns (``g_column[k].u_column``, in column order) and the
compare (``u_compare``), so the wide signals between them stay inside one
unit. The window and the search are joined by these signals, each from a
register of its source.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``window_read``, ``window_row[5:0]``, ``window_offset``
     - search
     - luma window
     - read of window row v of the G groups that start at the oldest live
       group plus the offset (0 for b = 0, 1 for b = 16)
   * - ``window_data[128G-1:0]``
     - luma window
     - search
     - the 16G pixels of that row, pixel p at bits [8p+7 : 8p], from the
       third cycle after ``window_read`` until the next read
   * - ``strip_retire``, ``strip_retire_row``
     - search
     - luma window
     - pulse: retire the oldest strip, or with ``strip_retire_row`` the S
       oldest strips, which end the tile row
   * - ``strip_done``
     - luma window
     - search
     - pulse: the last word of a strip has been written

``tde_luma_window``
~~~~~~~~~~~~~~~~~~~

A word taken on ``luma_in`` enters the port register and then one half of
the group word, the first word of a row in the low half and the second in
the high half. ``luma_in_ready`` is high only while words of a started frame
are still expected and a word taken at the next edge is certain to leave the
port register in the cycle after, so the stream runs at one word a cycle
while the writer's macro is free.

The window counts the words of each frame: W+S-1 strips a tile row and
ceil(H/2) tile rows, each group 48 rows high, or 32 in a half-height row. W
and H come from the frame's bank. Frames use the banks in turn, bank 0 first
after reset, and the words of a frame are taken only after its
``frame_start``. A frame that starts while words of the frame before it are
still expected waits for them, so two frames at most are counted at once.

A group takes the next slot of its macro when its first word is written, and
the slot is free again once the group is retired. The first word of a group
waits while all five slots of its macro hold live groups. Every word waits
while its macro is read. ``strip_done`` follows the last word of each strip.

A read request in cycle n addresses, in each of the G macros that hold the
requested groups, the oldest live slot at row v. The macros are read at the
end of cycle n+1, and the groups, rotated into window order, are in
``window_data`` from cycle n+3. The macro that holds none of the requested
groups is free for the writer in cycle n+1.

``strip_retire`` moves the oldest live group on by two, or by 2S with
``strip_retire_row``, after which the next tile row starts again at macro 0.
A retirement applies to requests from the next cycle on, so it may come with
the last read of a tile.

The unit asserts that every read finds a complete group in each macro that
it reads, that no macro is read and written in one cycle, that a group never
takes a live slot, that a retirement only takes complete groups, that the
port register is never overrun, and that each frame starts on the bank after
the one before.

``tde_search``
~~~~~~~~~~~~~~

The search takes the tiles in buffer order, buffer 0 first after reset, and
takes the tile of a buffer once after each ``buffer_start``. The sub-blocks of
a tile are loaded in output order, (0,0), (0,16), (16,0) and (16,16), or the
first two in a half-height tile, into two sub-block buffers used in turn.
Row i of sub-block (a, b) is the two tile-buffer words at addresses
4(a+i) + b/8 and 4(a+i) + b/8 + 1. A word is requested as soon as
``buffer_rows`` shows its core row written and its sub-block buffer is free,
so sub-block (16,0) waits only for the words of core row 31. The detector
must hold ``buffer_rows`` at 0 from the cycle of ``buffer_start``. A request
may follow a grant in the next cycle, so a sub-block loads in 32 cycles when
the tile buffer port is free.

A sub-block is searched once its buffer is loaded and the window holds at
least S complete strips that have not been retired, a count that the search
keeps from ``strip_done`` and its own retirements. The search reads window
row a + i + dy + 8 with dy from -8 to 8 in the outer loop and row i from 0 to
15 in the inner loop, one row a cycle for 272 cycles, and the next loaded
sub-block follows in the next cycle. With the last read of the last
sub-block of a tile, the search retires strip t, or all S strips left in the
tile row when the tile has ``last_column`` set.

The sub-block buffers shift rows in at the tail while loading and rotate them
from the head to the tail while searched, so the current row is always the
head and needs no read multiplexer. The select between the heads of the two
buffers is kept in four copies, one for each 32 bits of the row. The window
row and the sub-block row reach each group of eight columns through a copy
register of that group, which also holds the group's column enable. Each
column has its own copy of the first-row flag.

``result_valid`` is high for one cycle, 14 cycles after the last window read
of the sub-block, and the other ``result_*`` signals are valid in that cycle.
Results come in tile order and, within a tile, in sub-block order.

.. list-table:: Search pipeline
   :header-rows: 1

   * - register
     - cycle, counted from the window read request
   * - macro address and enable
     - 1
   * - ``window_data``
     - 3
   * - copy registers of the column groups
     - 4
   * - absolute differences
     - 5
   * - partial sums of the row, in carry-save form
     - 6 and 7
   * - accumulator
     - 8
   * - compare tree levels (N = 32)
     - 9 to 13
   * - running best and ``result_*``
     - 14

The search asserts that a tile takes at most 1,296 cycles from the start of
its first sub-block load to its last result. Cycles in which the search
waits for core rows or for strips are not counted, nor are cycles before the
tile's first read in which the search still reads for the tile before it.
It also asserts that a buffer is not restarted before its tile was taken and
that a sub-block buffer is never loaded while it is searched.

Note that at a frame width of one tile every sub-block reads the macros of
groups 1 and 2, so those groups can only be written while the search is idle.
Each tile then needs about 192 idle cycles for them, against about 208 in the
tile schedule. The accumulator stream binds first, though: a tile row one
tile wide has two strips of 768 ``acc_in`` words, so each tile takes at least
1,536 cycles, and the bench measures exactly 1,536 between the two tiles of a
frame of 1 x 4 (run ``+test=workload +case=widths``, which prints the figure
and then fails on it).

No strip of a frame is taken before its ``frame_start``, so the blend of a
frame's first tile waits for 1,536 cycles of ``acc_in`` after its
``frame_start`` (two strips). It starts about 1,540 cycles after the tile's
first word, whereas the search results are in after about 1,000, and the
tile's last output word leaves about 440 cycles later than a steady tile's.
The delay carries over through the tile buffers, because tile t+2 takes the
buffer of tile t. In a narrow frame it may not be recovered before the next
frame start, and over two to 20 frames the rate then settles above 1,296
cycles. The interval stays within 1,296 cycles from a width of 12 tiles up, which
includes the product's 120. Narrower frames with gain settle at the figures
below, which were measured at the ports in simulations of the RTL with every
input valid and every output ready, one frame without gain and then 19 to 59
with gain, at heights of one, two and four tile rows, from streams of random
pictures that are not kept in ``tests/cases`` (run record Tile rates of
narrow frames).

.. list-table::
   :header-rows: 1

   * - frame width (tiles)
     - cycles a tile, settled
     - longest tile interval
   * - 2
     - 1,329
     - 1,362
   * - 3
     - 1,345
     - 1,440
   * - 4
     - 1,305
     - 1,330
   * - 5
     - 1,319
     - 1,408
   * - 6, 8, 10
     - 1,296
     - 1,296
   * - 7
     - 1,308
     - 1,376
   * - 9
     - 1,302
     - 1,344
   * - 11
     - 1,298
     - 1,312
   * - 12 to 16, 120
     - 1,296
     - 1,296

``tde_sad_column``
~~~~~~~~~~~~~~~~~~

Column k holds dx = k - N/2 and compares the sub-block row with window
pixels k to k+15 in four stages: 16 absolute differences, two pairs of sum
and carry words, one pair, and the accumulator. The two middle stages are
levels of four-to-two compressors built of full adders, so the row sum stays
in carry-save form and only the accumulator has a carry chain. The
accumulator adds the pair to zero on row 0 of an offset and to its own value
on the other rows. Its registers are data registers behind one clock gate,
which is enabled while any stage holds a row of the search.

``tde_sad_compare``
~~~~~~~~~~~~~~~~~~~

The compare takes the N sums of one vertical offset in the cycle after the
last row and reduces them in a binary tree with one register level for each
level of the tree, five at N = 32. A node passes on the smaller best SAD
and, as its second, the smaller of the winner's second and the loser's best.
The right child, with the larger dx, wins a tie only when it holds the zero
vector. The tree's result then merges into the running best over the
offsets, where a later offset also wins a tie only with the zero vector.
This gives the tie rule of the Function section. The result follows
log2(N) + 1 cycles after the sums.

Accumulator window, gain, blend and output
------------------------------------------

The top instantiates ``tde_acc_window``, ``tde_gain``, ``tde_blend`` and
``tde_stream_out``, and passes ``SAD_COLUMNS`` to the window and the blend
as ``COLUMNS``. The gain and the blend are joined by these signals, each from
a register of the gain. The arrays are unpacked, indexed by buffer b and
sub-block j in output order.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``entry_valid[1:0][3:0]``
     - gain
     - blend
     - the result of sub-block j of the tile in buffer b is in its entry
   * - ``entry_dy[2][4]``, ``entry_dx[2][4]``, ``entry_confidence[2][4]``
     - gain
     - blend
     - the entry's vector (signed) and confidence

``buffer_release`` goes to the gain as well as to the detector.

``tde_acc_window``
~~~~~~~~~~~~~~~~~~

A word taken on ``acc_in`` is loaded straight from the pins into one of two
input registers. ``acc_in_ready`` is set one cycle ahead and is high while
words of a started frame are still expected, an input register is certain to
be free at the next edge, and, for the first word of a strip, one of the four
strip slots is free. The window counts the words of each frame in the same
way as the luma window: 768 words a strip (512 in a half-height row), W+S-1
strips a tile row and ceil(H/2) tile rows, with W and H from the frame's
bank. Frames use the banks in turn, bank 0 first after reset, and the words
of a frame are taken only after its ``frame_start``.

A strip takes the next slot when its first word is taken. The two pixels of
word w are pixels 2w and 2w+1 of the strip, which always lie in different
macros. The word leaves its input register when the write registers of both
macros have room. Each macro has a write register of two entries, which
writes its oldest pixel in any cycle in which the blend does not read that
macro. A strip is complete once each macro has written its last pixel of it.

A read request in cycle n names window column u' and row v of the tile in
the blend. The strip is the oldest live strip plus u' div 32, and the pixel
is i = 32 v + (u' mod 32) of that strip.

.. list-table:: Accumulator read
   :header-rows: 1

   * - cycle
     - registered at its end
   * - n
     - slot, v div 3, and 32 (v mod 3) + (u' mod 32)
   * - n+1
     - macro i mod 3 and address 512 slot + i div 3
   * - n+2
     - the macro read
   * - n+3
     - ``acc_read_pixel``, selected from the three macro outputs

``acc_read_pixel`` is valid from cycle n+4 until the next read. The blend
reads at most one pixel a cycle and never waits.

``acc_tile_ready`` is high while at least S complete strips are live, since
the S oldest live strips are those of the next tile to blend.
``acc_tile_done`` retires the oldest strip, or the S oldest when the tile in
the blend has ``last_column`` set. The window takes that flag from
``buffer_tile`` of the buffer in turn, buffer 0 first after reset, and
``acc_tile_ready`` shows the retirement from the next cycle on.

The unit asserts that no macro is read and written in one cycle, that every
read names a complete strip, that a retirement only takes complete strips,
that a strip only takes a free slot, that an input register is never
overrun, that each macro ends a strip only once, and that each frame starts
on the bank after the one before.

``tde_gain``
~~~~~~~~~~~~

Each tile buffer has four result entries, one for each sub-block. A result
with ``result_valid`` in cycle n goes through three registers: the margin
s2 - s1 and the two shifts of the tile's bank at the end of cycle n, the
shifted margin and s1 at the end of n+1, and the clamped confidence with the
vector into the entry at the end of n+2. ``entry_valid`` is high from cycle
n+3. A buffer's entries are cleared by ``buffer_start`` and by
``buffer_release`` of that buffer, because the blend comes back to a buffer
before the detector restarts it.

The unit asserts that s2 is not below s1 and that a result never replaces a
valid entry.

``tde_blend``
~~~~~~~~~~~~~

The blend takes the tiles in buffer order, buffer 0 first after reset, the
sub-blocks in output order, and the pixels of a sub-block in raster order.
In every cycle in which no sub-block is issued, the sub-block registers load
from the entry, tile and bank of the next sub-block: the read bases
a + dy + 8 and b + dx + N/2, f = conf & 31, the dither phase, the tile flags,
and a one-hot select of the bank and of m = conf >> 5. The select is all
zero in a frame whose bank has ``scene_cut`` set or ``history`` clear. A
sub-block starts when these registers were loaded for it in the cycle before
and its entry was valid then. The first sub-block of a tile also waits for
``acc_tile_ready``, which is only looked at after the ``acc_tile_done`` of
the tile before. At the start the knot registers take K[m] and K[m+1] of
each of the four tables through the select, so both knots are 0 where the
select is zero, which gives k = 0. Two cycles pass between the last pixel of
a sub-block and the first of the next.

Pixels are issued one a cycle. A word of eight pixels is begun only while
the blend holds at least eight credits, so both output FIFOs have room for
every pixel in flight and nothing stalls behind the issue. The blend starts
with D credits (``tde_stream_out``), spends eight with each word and gets one
back with each ``pixel_credit``. Tile-buffer reads therefore come at least eight cycles
apart, which the tile buffer's held write relies on.

The blend computes k as the Function section gives it, and acc_new in this
equivalent form, where 256 d is a multiple of 256::

    acc_new = x + ((128 - k d) >> 8)

Timing counts from cycle I, in which ``blend_read`` is high. Pixel p of the
word (0 to 7) is read from the accumulator window in cycle I - 2 + p.

.. list-table:: Blend pipeline
   :header-rows: 1

   * - registers
     - loaded at the end of
     - path into them
   * - ``stage1_*``
     - I + 1
     - macro output, flag decode and table select: per pixel Y, Cb, Cr and
       the knots K[m] and K[m+1] of table 2 step + flat
   * - ``stage2_*``
     - I + 2 + p
     - pixel select and d = x - acc_mc per component, after the accumulator
       read, K[m+1] - K[m], and the dither value
   * - ``stage3_*``
     - I + 3 + p
     - interpolation of k
   * - ``stage4_*``
     - I + 4 + p
     - k[3:0] d and k[7:4] d per component
   * - ``stage5_*``
     - I + 5 + p
     - (128 - k d) >> 8, kept modulo the width of the sums that follow
   * - ``stage6_*``, the output register
     - I + 6 + p
     - acc_new = x + step and Y_out = min(4095, (4 x + 4 step + D) >> 4)

The first pixel of a word is in the output register (``pixel_valid``) in
cycle I + 7 and the eighth in cycle I + 14, so L = 7 and L + 7 = 14, in every
tile.

Stage 1 also holds the bank of its word (``stage1_bank``), and each stage after
it the bank of its pixel. In the releases that honour ``dither_off`` the
dither register of stage 2
(``stage2_dither``) loads 8 where ``bank_dither_off[stage1_bank]`` is set, and
the matrix value where it is clear. No other register of the blend changes.
A bank is not copied again before ``frame_release`` for it, which is high in
cycle I + 14 of the frame's last word, four cycles after its last pixel has
left stage 2 (end of cycle I + 9), so the bit that a pixel reads is always its
own frame's.

``acc_tile_done`` is high in the cycle after the tile's last pixel enters
stage 2, when its accumulator value has been taken. ``buffer_release`` is
high in the cycle in which the tile's last pixel is in the output register,
and ``frame_release`` with it when the tile has ``last_column`` and
``last_row`` set.

The unit asserts that the word register is not reloaded before its eighth
pixel, that the credits never exceed D, and that the first pixel of each
word reaches the output register L cycles after the read.

``tde_stream_out``
~~~~~~~~~~~~~~~~~~

Both streams are written together with ``pixel_valid``. Cb and Cr are the
same in both words, so one store holds Cr, Cb, Y_out and the accumulator Y
for both streams. Each stream has its own read pointer and an output
register, which loads from the store while it is empty or taken in that
cycle. A word written in cycle n is on the port from cycle n+2 when the
stream is empty. Each stream holds at most D words, the stream's output
register included, and the store has D - 1 entries. D is the define
``TDE_OUTPUT_DEPTH`` of the top: 39 in releases 1.1, 1.4 and 1.5, and 32 in
the other releases, which keep their netlists. Release 1.1 gets 39 from a
patch of its copy (``eco/30_output_depth.patch``), and its first layout has
32.

The blend begins a word of eight pixels only with eight credits, and a credit
comes back only once a word has left both streams, so the words issued stay
a multiple of eight and at most D ahead of the lagging stream. With the
lagging stream at count c, the leading one can therefore run ahead by the
largest multiple of eight within c + D, less c, which gives the leads of the
interface document (Output streams).

``pixel_credit`` is high in the second cycle after the transfer that takes a
word from the later of the two streams. The readies arrive late in the
cycle, so they only select the head pointers and the output registers, and
the credit count works from the transfers of the cycle before.

The unit asserts that neither stream's store is overrun.

Release 1.1 change
------------------

Release 1.1 adds ``dither_off`` as a functional ECO on the routed block of
release 1.0.1. The RTL and scripts of release 1.0.1 stay as they are, the
change is a patch that the build applies to a copy, and the stage that carries
it into the final database of release 1.0.1 keeps every start cell in place.
Its targets, which its own sign-off configuration holds as goals beside the
locked limits:

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - derivation
   * - cells added
     - at most 22
     - the fan-in cones of the three added registers (the staging bit and one
       per bank) and of the two changed ones (``u_blend.stage2_dither[2]`` and
       ``[3]``) in the synthesized copy hold 19 gates, plus the 3 flip-flops
   * - start cells moved
     - 0
     - only new cells are placed
   * - start cells removed
     - at most 2
     - the inverter and full adder that fed only the old inputs of the changed
       registers
   * - ports, pins, pin order, outline
     - unchanged
     - the block's abstract is that of release 1.0.1
   * - open items
     - none beyond release 1.0.1
     - every locked limit met

The three new flip-flops join leaf nets of their own clock gates and the three
shortest scan chains, so the chains stay within one flip-flop of each other.

Speed grade of 1.60 GHz
-----------------------

Release 1.2 is a speed grade of the block at 1.60 GHz (625 ps). It is
release 1.0.1 implemented again and closed at the shorter period, at the same
corners and with the same abstract, so that the chip can place either grade in
the same spot. The design does not change. The RTL is that of release 1.0.1
with ``SAD_COLUMNS`` at 32, without the change of release 1.1 (bit 4 of
register 0x06 is ignored). The outline (die 180.900 x 289.440 um, core
176.580 x 285.120 um), the places and orientations of the nine memories, the
places, layers and order of the pins and the power grid are those of release
1.0.1, and the scan flip-flops are again stitched into 16 chains. So are the
corners, the uncertainty of 20 ps for setup and 8 ps for hold, the 5% derate
for on-chip variation, the 10% derate of the memories, the delays outside the
block on the five streams, half the period outside the reset and scan ports,
and scan shift at 5 ns.

The functional period is 625 ps. The grade has a synthesis and a layout of its
own, made by the same flow scripts from its own constraints, so its cells,
wires and clock tree differ from those of release 1.0.1. Synthesis and layout
read ``constraints/layout_1600.sdc``, and sign-off reads
``constraints/func_1600.sdc`` in mode func. Mode shift keeps the constraints of
release 1.0.1. The memories' power for the static drop is scaled to the faster
clock.

The floorplan script places the memories and builds the grid from the outline
alone, so both come out as in release 1.0.1. The pins are different. The pin
placer spreads each stream's group within its region by the netlist, and the
grade's own netlist moved 201 of the 289 pins along their edges in its first
layout (``acc_in_data[0]`` by 0.384 um). The grade's floorplan therefore
places every pin at the edge, layer and centre that the committed pin order of
release 1.0.1 gives (``PIN_PLACES``), instead of running the pin placer.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers (Clocking). The
inside share of a port is the period less the outside delay less the setup
uncertainty. The DMAs and the wires to them do not change, so the outside
delays stay and every stream's inside share loses the full 33 ps.

.. list-table::
   :header-rows: 1

   * - budget
     - at 658 ps
     - at 625 ps
     - derivation at 625 ps
   * - ``tile_in``, inside share
     - 375 ps
     - 342 ps
     - 625 - 263 - 20, with 263 ps outside
   * - ``luma_in``, ``acc_in``, inside share
     - 342 ps
     - 309 ps
     - 625 - 296 - 20, with 296 ps outside
   * - ``pix_out``, ``wb_out``, inside share
     - 309 ps
     - 276 ps
     - 625 - 329 - 20, with 329 ps outside
   * - reset and scan ports in mode func, inside share
     - 309 ps
     - 292.5 ps
     - 625 - 312.5 - 20, with half the period (625 / 2) outside
   * - register to register, setup at SS
     - 638 ps
     - 605 ps
     - 625 - 20, with the late derate of 5% on the path's cells and nets
       and the early one on the capture clock. With the clocks together,
       605 / 1.05 = 576 ps before derate.
   * - after a memory read, setup at SS
     - 398 ps
     - 365 ps
     - 605 - 240, where 240 ps is the memory's clock-to-output at SS with the
       10% derate of its typical-only view (Clocking). The 365 ps include
       the capturing register's setup time (51 ps at SS).
   * - into a memory, setup at SS
     - 513 ps
     - 480 ps
     - 605 less the memory's setup time of 50 ps less the lead of its clock
       over the launching register (about 75 ps in release 1.0.1)
   * - hold at FF, beyond the hold time
     - 8 ps
     - 8 ps
     - the hold uncertainty, with the early derate on the data path and the
       late one on the capture clock
   * - port registers from the mean clock arrival
     - 32.9 ps
     - 31.25 ps
     - 5% of 625. The clock tree stage's own measure read 5 to 6 ps less
       than sign-off's on release 1.0.1, so only sign-off's figure settles
       the spread.
   * - worst path into a blend stage, at least
     - 361.9 ps
     - 344 ps
     - 55% of 625 = 343.75 ps

The memories are clocked ahead of the registers around them (Clocking). The
lead pays for their hold time at the inputs, so it is a cost on the paths into
a memory. It gives no time to reads, because the register that captures the
read data is clocked from a nearby leaf whose arrival is close to the memory's
own (3 ps apart on the worst read of release 1.0.1). The memories' setup and
hold times of 50 ps come from the same typical-only view but carry no derate,
because the constraints derate only the memories' delays. A 10% derate would
take 5 ps, against +19 ps on the worst path into a memory of release 1.0.1 at
625 ps. In mode shift every port keeps 2,500 ps outside
and 2,480 ps inside. The layout constraints give the paths from ``scan_en``
seven functional cycles, now 7 x 625 = 4,375 ps, still within one cycle of the
test clock. The reset and scan ports lose 16.5 ps, half the change of the period.

The inside shares above leave out the derate of the clock. The outside edge
is the mean clock arrival with the late derate, while a port register is
clocked with the early one, and no common path gives the difference back.
On release 1.0.1 that took about 50 ps from every input (352.5 ps against
302.7 ps at ``u_stream_out.wb_lap``). Timed at 625 ps, the routed layout of
release 1.0.1 missed or kept under 10 ps on five inputs (``tile_in_valid``,
``luma_in_valid``, ``acc_in_valid``, ``wb_out_ready``, ``pix_out_ready``) and
on ``scan_in``, whose first chain stages carry hold buffers because the
outside minimum is 0 (design review, Speed grade of 1.60 GHz). These paths are
closed by the grade's own synthesis and repair at 625 ps, with the RTL
unchanged, and sign-off's slack on the grade's layout settles them.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and the repairs of the layout may use RVT, LVT and SLVT cells. SLVT
is given by slack, to cells on the fan-in cones of the endpoints with the
least setup slack at SS, and every other cell stays RVT or LVT. SLVT cells
must be at most 35% of the standard cells (taps, fill and decaps left out).
The routed layout of release 1.0.1 had 8.1% SLVT, 19.8% LVT and 72.1% RVT of
86,442 standard cells (7,034, 17,080 and 62,328 cells, by
``make check-vt-mix``). The same check measures the grade's share on its own
routed layout. The clock tree keeps its LVT buffers (Clocking).

Cells on paths that are hold-critical at FF are kept off SLVT where their
setup slack allows. A faster cell shortens the path, so SLVT on a path with
little hold slack at FF costs hold buffers, or a hold miss where none fits.
After the clock tree, and before its repair, every SLVT cell whose output
meets hold at FF by less than 10 ps is given its LVT twin, unless its setup
slack at SS is under 20 ps. Hold at FF, scan stitches included, is then
repaired after every later change of threshold voltage, and hold buffers on
port paths come out of the port budgets. The grade repairs hold to 8 ps after
the tree, at global route and on the extracted wires of the routed layout,
where release 1.0.1 repairs to 2 ps, because on the grade's first layout with
the pins of release 1.0.1 sign-off read one hold end 5.9 ps below the flow's
own extraction. Inside the block of release 1.0.1
the least hold slack at FF was +3.1 ps.

Memory power
~~~~~~~~~~~~

The given power of 8, 5 and 4 mW a macro (tile buffer, luma window,
accumulator window) holds at 1.52 GHz. It is taken as dynamic power, which
scales with the clock by 1.60 / 1.52 = 1.0526. That gives
8 x 1.0526 = 8.42 mW, 5 x 1.0526 = 5.26 mW and 4 x 1.0526 = 4.21 mW, and the
specification takes 8.43, 5.27 and 4.22 mW, each rounded up to the next
0.01 mW (the ratio of the periods, 658 / 625 = 1.0528, rounds up to the same).

The layout of release 1.0.1 dropped 8.3 mV (1.32%) on VDD and 6.1 mV (0.97%)
on VSS at SS (Power grid), less than half of the 18.9 mV allowed. About 5%
more current leaves a wide margin, so the grade keeps the same grid. Its drop
rests on the memories' abstract models and is an estimate.

Checks
~~~~~~

The grade keeps the abstract of release 1.0.1, but not its timing views or
supply figures. Its mean clock arrival, which the chip's tree takes as the
block's insertion delay, its port slacks and its share of the chip's static
drop come from its own tree and layout, and it has its own Liberty views
(integration notes).

Every target of release 1.0.1 holds at 625 ps: setup at SS and hold at FF in
modes func and shift, the port budgets above, port registers clocked within
5% of the period from the mean arrival, the clock-pin slew, a fanout of at
most 32, a stage balance of at least 55% of the period, a fixed blend latency
of 14 cycles, 16 full-scan chains, SLVT at most 35%, a static drop of at most
3% on each rail, the die of 52,360 um2, and a tile interval of 1,296 cycles
(810 ns). They are checked by the grade's sign-off configuration
(``signoff/tde_1600.toml``) on the layout in ``build/tde_1600``, and by the
same own checks as release 1.0.1, run on that layout. The own checks take the
period from ``constraints/func_1600.sdc``, never from a copy of the number.


Spare cells
-----------

Release 1.3 is release 1.0.1 laid out again with spare cells, so that a fix
after tape-out changes only metal and via masks. The RTL is that of release
1.0.1 (``SAD_COLUMNS`` at 32, bit 4 of register 0x06 ignored), the period is
658 ps, and the outline, memory places, power grid, pins and pin order are
those of release 1.0.1. The pins are placed from the committed pin order, as
for the grade of 1.60 GHz. The base also takes the hold care of the grade:
hold is repaired to 8 ps after the tree, at global route and on the extracted
wires of the routed layout, and hold-critical SLVT cells go to LVT (Threshold
voltages). The base is built by ``make SPARES=1`` in ``build/tde_spare`` and
signed off by ``signoff/tde_spare.toml``. The dither bypass of release 1.1,
carried into the base as a metal-only change, is the second configuration of
release 1.3 (``signoff/tde_spare_dither.toml``, Metal-only changes).

Mix
~~~

Spare cells are grouped in islands. Each island holds one scan flip-flop and
fifteen gates, with two tie cells for their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - width (um)
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1.350
     - a new or changed register
   * - ``INVx2_ASAP7_75t_L``
     - 3
     - 0.216
     - inversion, a mux select
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 0.324
     - decoding, gating
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - 0.432 to 0.540
     - and-or terms, compares
   * - ``XOR2x1``, ``XNOR2x1`` (LVT)
     - 1 each
     - 0.648
     - sums, parity, compares
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.486
     - 2:1 mux with an inverter on the select, a load enable
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - 0.432
     - a new wire across an island's reach
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - 0.162
     - holds the island's inputs low, at most 18 inputs a tie

An island takes 7.776 um of row (2.10 um2). The kit has no mux cell, so the
AO22 takes that part. The gates are LVT, because a metal-only change cannot
swap a threshold voltage afterwards and LVT leaves room for longer wires. The
flip-flop is RVT, as are the block's own registers.

The mix is sized on the dither bypass of release 1.1. Its cones in the
synthesized copy hold 19 gates and 3 flip-flops. Mapped by synthesis onto the
spare types alone, with each new register's clock gate turned into a load
enable (Connections), they become 26 gates (7 INV, 6 NAND2, 5 NOR2, 3 AOI21,
1 OAI21, 2 AO22 and 2 XOR2) and 3 flip-flops. The change therefore takes the
inverters, NAND2 and NOR2 gates of at least three islands and the flip-flops
of three. The configuration, blend and output units must hold room for two
such changes, that is six islands near their logic.

Islands
~~~~~~~

The islands stand on a regular grid with a pitch of 21.6 um in both
directions, from the east edge of the input strip and the bottom of the
core, and in one column 10 um inside the core's west edge. The input strip
holds the configuration and gain logic and part of the blend beside the input
registers, and the memory columns east of it hold no rows, so without that
column a change there would need wires of 76 to 150 um. The column stays
clear of the registers that are held at the input pins. A grid point is used
where a row runs through it, which keeps islands off the memories and their
halos.

A second pass adds islands where the configuration, blend and output units
sit: every register of ``u_config``, ``u_blend`` and ``u_stream_out`` counts
towards its nearest grid point in the first placement, and a point gets one
more island for every 150 of them, at most three, a quarter pitch away. Each
island's cells go into two runs of at most 4 um in the nearest free rows to
its point. The islands are placed after the port registers are held and
before the timing-driven placement, and are fixed, so the logic is placed
round them.

.. list-table::
   :header-rows: 1

   * - routed base (``make SPARES=1``, sign-off of 2026-12-25)
     - figure
   * - islands
     - 69: 13 in the strip column, 40 on the grid east of it, 16 added in the
       field of the blend and output units
   * - spare cells
     - 1,242 (1.33% of 93,507 standard cells)
   * - spare area
     - 144.9 um2 (0.89% of 16,354 um2 of standard cells)
   * - utilization of the core
     - 75% with the memories (release 1.0.1: 74%)
   * - distance of a standard cell to the nearest island
     - median 10.6 um, farthest 32.0 um
   * - islands near the configuration and blend logic of the strip
     - 7 in the strip column above 140 um and 9 in the band west of the
       tile buffers
   * - islands in the field of the blend and output units
     - 24

No standard cell may lie more than 35 um (Manhattan) from the middle of an
island. At SS an LVT gate that drives 21.6 um of wire and one input takes
about 30 ps for the BUFx4f, 24 ps for the INVx2 and 42 ps for the NAND2x1,
of which the wire's own resistance is under 2 ps. At 86 um the BUFx4f takes
about 43 ps and the wire's resistance adds 21 ps.

Connections
~~~~~~~~~~~

Every gate input and the flip-flop's D are tied low, at most 18 to a tie
cell of the island, and the gates' outputs are left open. Gates, ties and tie
nets are marked dont_touch, so the repairs neither size nor remove them and
never buffer a tie net.

The spare flip-flop's CLK is on the clock net before the tree is built, so it
becomes a leaf of the ungated tree, balanced with the registers round it. A
change then needs no new clock wire, which would move the arrival of every
register on that leaf. A register behind a clock gate is built as a load
enable on the free-running clock: its D takes the new value where the gate's
enable is high and its own value otherwise (an AO22 and an inverter, because
the flip-flop has only QN). The gate's test enable is left out, because the
spare flip-flop's SE is the scan enable and shifts whatever D sees.

SE is on ``scan_en`` and SI and QN are stitched into the 16 chains by place
like every register, so the scan shift simulation flushes every spare
flip-flop. The chains hold 1,523 or 1,524 flip-flops (1,519 or 1,520 in
release 1.0.1), and the spares fall into the chains whose stripes hold
islands, so some chains take none and others up to 15, and no chain starts or ends
on a spare. A spare flip-flop has
no reset, like every register of the block, and captures 0 in functional
mode. The shift test does not reach the spare gates or a spare flip-flop's D,
so a defect there is found only when a change uses the cell.

Spare cells are named by island and type:
``spare_c<column>_r<row>[_<k>]_<type>_<n>`` (``spare_c00_r06_nand2_1``), with
the ties ``spare_c<column>_r<row>[_<k>]_tie_<n>`` driving the nets
``spare_c<column>_r<row>[_<k>]_low_<n>``.
Column 0 is the strip column. ``get_cells spare_*`` finds them all and the
master gives the type. A gate is free while its output is open, and a
flip-flop while its D is on a tie. ``make check-spares SPARES=1`` checks
every island's mix, that each spare is fixed and free, and the reach of
35 um on the final layout.

Cost
~~~~

The gates' inputs are held, so the spares draw leakage and the clock power
of 69 flip-flops, and take 138 tie cells. Their figures on the routed base,
with its power at SS, static drop and SLVT share against release 1.0.1, are
given in the integration notes.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change leaves every cell and fill cell in place and changes only
signal wires and vias on M1 to M7. On M1 it changes only the landings of new
V1 vias on cell pins, since the signals are routed on M2 to M7. The supply
straps on M8 and M9 and their vias (V7, V8) stay as they are. The change of release 1.1 is applied to a
copy of the sources and synthesized on its own, and its cones are found
against the base's final netlist as for release 1.1. Synthesis then maps the
cones onto the spare types alone, and the ECO stage works on the routed base:

1. Each mapped gate or flip-flop takes the nearest free spare of its type to
   the mean place of the placed pins it joins. Gates that join only other new
   gates are placed in later passes from those.
2. Each used spare's inputs are cut from their tie and joined to the cone's
   nets, its output gets a net, and the changed registers' D pins move to the
   new nets. A used spare flip-flop keeps its place in its chain. Nothing is
   added, removed, resized or moved, and the stage stops if anything is.
3. Only the nets whose pins changed lose their wires. Global routing is
   redone incrementally for them, and the router routes them.
4. Setup at SS and hold at FF are read on extracted wires, through the new
   logic and over the whole block, since a new branch also loads the driver it
   taps. A miss is not repaired by a cell. It is a finding against the spare
   plan, as is a change that finds no free spare of a type, and the plan and
   the base are then laid out again.

The dither bypass took 26 gates and 3 flip-flops from four islands of the
strip column and one of the band, and routed 57 nets again (run of the ECO in
``build/spare_eco``, run record of release 1.3).

Power
-----

Sign-off reads the power at SS over the whole workload run of the testbench,
on the final netlist with extracted wires. Each memory is counted at its
Liberty figures plus its given power of 8, 5 or 4 mW (tile buffer, luma
window, accumulator window), 48.0 mW for the nine. Release 1.0.1 draws
139.3 mW and the base of release 1.3 145.1 mW. Release 1.4 is the 1.52 GHz
block with the spare cells of release 1.3, and it must draw at most 132.0 mW,
5% under release 1.0.1.

Breakdown
~~~~~~~~~

The figures below are sign-off's, from the clean-checkout runs of release 1.3
(commit 8fbb8b1). The units are the sums of sign-off's power table of every
instance (``make power-breakdown``). A cell without a unit name (synthesized
gates, repair buffers) is counted with the unit of the nearest named cell that
its output reaches, or else of the nearest named cell that drives it. Clock
gates count with their unit. Clock buffers, hold buffers and spares keep rows
of their own and pass no unit on. Filler, decap and tap cells draw nothing.

.. list-table::
   :header-rows: 1

   * - figure at SS, mW
     - release 1.0.1
     - base of release 1.3
   * - total
     - 139.27
     - 145.14
   * - internal
     - 71.92
     - 76.52
   * - switching
     - 17.24
     - 18.05
   * - leakage
     - 2.11
     - 2.58
   * - clock network
     - 14.68
     - 17.51
   * - sequential
     - 27.41
     - 28.54
   * - combinational
     - 10.52
     - 12.43
   * - memories
     - 86.66
     - 86.67

.. list-table::
   :header-rows: 1

   * - unit, mW at SS
     - release 1.0.1
     - base of release 1.3
     - of which the memories' own
   * - SAD columns
     - 19.25
     - 20.49
     -
   * - luma window
     - 18.68
     - 18.81
     - 17.22
   * - accumulator window
     - 13.86
     - 13.86
     - 12.78
   * - clock tree
     - 7.99
     - 11.81
     -
   * - detect
     - 11.19
     - 11.09
     -
   * - tile buffer
     - 8.74
     - 8.75
     - 8.67
   * - search
     - 7.80
     - 7.77
     -
   * - blend
     - 1.47
     - 1.55
     -
   * - hold buffers
     - 0.41
     - 0.89
     -
   * - compare
     - 0.73
     - 0.84
     -
   * - stream out
     - 0.65
     - 0.66
     -
   * - configuration
     - 0.44
     - 0.44
     -
   * - spares
     - 0
     - 0.11
     -
   * - gain
     - 0.04
     - 0.04
     -
   * - ports, outside every unit
     - 0.04
     - 0.04
     -
   * - memories, given power
     - 48.00
     - 48.00
     - 48.00

The memories draw 86.7 mW, of which 48.0 mW are given and 38.7 mW are their
Liberty power. Nearly all of the latter, 36.9 mW, is the clock pin's energy
of 1.345 pJ an edge, 4.09 to 4.10 mW a memory at 1.52 GHz, which every memory
draws in every cycle, since its clock is free-running. The chip enable is
high in 13.9% of the cycles of each tile buffer, 61 to 62% of each luma
window and 68% of each accumulator window (the workload's activity at the
memories' pins). The base's 5.9 mW over release 1.0.1 lie in the clock tree
(3.8 mW), the SAD columns (1.2 mW, a quarter of it leakage of SLVT cells and
the rest their internal power), the hold buffers (0.5 mW), the spares
(0.1 mW) and the compare and blend units (0.2 mW).

Plan
~~~~

.. list-table::
   :header-rows: 1

   * - measure
     - where it acts
     - saving, mW
   * - clock gate for each memory, enabled by its chip enable
     - 4.09 mW a memory in each cycle without access
     - 17.3
   * - clock tree of the size of release 1.0.1, bounded at 900 buffers
     - 11.81 against 7.99 mW
     - up to 3.8
   * - routed hold repair only at ends that miss their margin
     - the base's routed repair, 2,853 buffers
     - up to 0.23
   * - hold-critical cells off SLVT, SLVT cells with 30 ps of setup slack
       to LVT at global route
     - leakage 2.58 against 2.11 mW, and the SLVT cells' internal power
     - about 1
   * - total
     -
     - about 22

With every measure the block should draw about 123 mW, and with the memory
gates alone about 128 mW, 4 mW under the goal. The memory gates save
4.09 mW x (1 - duty) a memory: 3.52 mW for each tile buffer, 1.57 to 1.60 mW
for each luma window and 1.31 mW for each accumulator window. The hold
buffers that the repairs after the tree and at global route add to reach the
margin of 8 ps stay, as in the base, since they pay for the ends that routing
moves.

Other measures were weighed against the breakdown and left out, because the
saving above is enough and each of them costs RTL changes in the search or the
detector. The SAD columns and the search already run behind clock gates
that close between searches. Holding the row broadcast into the SAD columns
outside the search would save at most the 16% of cycles in which no search
runs, about 1 mW of the columns' 6.1 mW of switching. The gain tables draw
0.04 mW, so finer gating there saves nothing. Gate cloning and sizing are
left to the flow's repair.

Clock tree
~~~~~~~~~~

The tree builder bounds skew at 30 ps. Where its cheapest tree meets the
bound it is built as such, and where it misses it by a little, the builder
splits the groups of the clock gates into smaller leaves and builds a deeper
tree. On the placement of release 1.0.1 the cheapest tree has 26.2 ps of skew
and 785 buffers. On that of the base of release 1.3 it is just over the
bound, and the tighter tree has 1,650 buffers, 1,354 leaves and a latency of
407 to 431 ps, against 345 to 372 ps (trials on the placed databases, each one
change from the base, tree step alone):

.. list-table::
   :header-rows: 1

   * - trial
     - buffers
     - leaves
     - latency at SS, ps
     - skew, ps
   * - base, bound 30 ps
     - 1,650
     - 1,354
     - 407 to 431
     - 23.5
   * - base, bound 31 or 32 ps
     - 933
     - 704
     - 348 to 375
     - 26.9
   * - base, bound 33 to 60 ps
     - 845
     - 627
     - 339 to 369
     - 29.6
   * - base, spare flip-flops off the clock
     - 840
     - 686
     - 399 to 423
     - 23.8
   * - release 1.0.1, bound 30 to 60 ps
     - 785
     - 660
     - 345 to 372
     - 26.2

The tighter tree splits the groups of 349 clock gates into about 1,000 leaves
of 7.9 registers on average, against 370 leaves of 10.6 behind 173 gates at
40 ps. The 69 spare flip-flops on the free-running clock spread its registers
over 155 squares of 10 um instead of 112, which makes the tighter tree twice
as large. Neither the placement's slack, the distance of the gates to their
registers, the density of the registers nor the buffer settings differ
enough to explain it. The first layout of release 1.4 kept the bound, and its
placement gave the cheapest tree (775 buffers, 313 to 341 ps). With the output
FIFOs of 39 words the builder splits the groups under a bound of 30 to 33 ps
(1,975 buffers) and builds 1,223 at 34 ps, so release 1.4 takes a bound of
36 ps, under which it builds the cheapest tree (830 buffers, skew 28.7 ps,
353 to 382 ps). The flow stops after the tree if it has more than 900
buffers, so the tighter tree cannot pass unseen.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory wrapper of release 1.4 has its own clock gate, an ICG cell behind
the clock-gate wrapper. Its enable is the wrapper's enable, the chip enable
before the scan term, and its test enable is ``scan_en``, so every memory is
clocked during scan shift with its chip enable held low. In a cycle without
access the memory's clock stays low, so its read data hold the last word
read, where the kit's model would make them unknown. No unit reads the data
in such a cycle, so the gates change nothing at the ports. At the ports
release 1.4 differs from release 1.0.1 only in its output FIFOs of 39 words
(``tde_stream_out``). The wrappers of release 1.0.1 stay as they are, and release 1.4 takes
its own copies, so no frozen release changes.

The layout hangs each memory's gate on the register tree beside the memory's
clock pin, three levels above the nearest leaf of the free-running tree,
where release 1.0.1 hangs the memory itself two levels above. The extra level
pays for the gate's own delay, so the memory keeps its lead over the
registers that launch into it, which covers its 50 ps hold time. The gate
drives the memory through a ``BUFx12f``, because the channels between the
memories are kept free of cells and the pin can lie up to 50 um from the
nearest row. The enable arrives at the gate from the access logic, which is
the same as the chip enable's path in release 1.0.1, but it must be set up at
the gate, whose clock arrives about 70 to 90 ps before the memory's (the gate
and the buffer with its wire).

Result
~~~~~~

The first routed layout of release 1.4 drew 121.2 mW at SS over the workload
run, 10.8 mW under the goal. The memories' own power fell by 17.5 mW, the
clock tree was back at 775 buffers (8.0 mW), the SLVT share was 2.3% with
1.81 mW of leakage, and the block held 5,843 hold buffers. The runs of
release 1.4 give the breakdown by unit before and after. The layout with
output FIFOs of 39 words draws 121.5 mW, with 830 clock buffers and 1.83 mW
of leakage.

Derivative of 48 columns
------------------------

The derivative ``tde_wide`` is the block of release 1.4 with ``SAD_COLUMNS``
at 48, the top of the parameter's range, for a chip that needs a horizontal
search of -24 to +23. Its ports, clock, modes, targets and tile interval of
1,296 cycles are those of release 1.4, and so are the memory clock gates, the
threshold recovery and the routed hold repair. It has an outline of its own,
so it cannot replace the 32-column block in place.

Every module has one source for both sizes. ``tde`` takes the default of
``SAD_COLUMNS`` from the define ``TDE_SAD_COLUMNS``, which is 32 unless the
design description sets it, and the derivative's design description sets it
to 48. Nothing else sets the parameter. Everything that the 32-column design
does not have (the early strips of a frame, zero-gain frames, deferred
retirement, the accumulator address of five macros) is elaborated only at
N = 48, so that code leaves the netlists of the 32-column releases as they are.
The sections above stay valid for them, and this section gives only what
differs at N = 48.

Geometry
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - N = 32 (releases 1.0.1 to 1.4)
     - N = 48 (``tde_wide``)
   * - horizontal offsets dx
     - -16 to +15
     - -24 to +23
   * - strips a tile S, strips a tile row
     - 2, W+1
     - 3, W+2
   * - luma groups read by a sub-block G
     - 3
     - 4
   * - luma windows M
     - 4 ``fakeram_256x128``
     - 5 ``fakeram_256x128``, five slots of 48 words each
   * - window read, bits used
     - 512, 384
     - 640, 512
   * - SAD columns, candidates of a sub-block
     - 32, 544
     - 48, 816
   * - compare levels
     - 5
     - 6
   * - sub-block row copies, one for eight columns
     - 4
     - 6
   * - accumulator windows, strip slots
     - 3 ``fakeram7_2048x39``, 4 slots of 512 words
     - 5 ``fakeram7_2048x39``, 6 slots of 308 words
   * - memories
     - 9 (21,365 um2, 48 mW given power)
     - 12 (29,540 um2, 61 mW given power)
   * - frame height H
     - 1 to 255
     - 2 to 255

The tile buffers are unchanged. A frame must be at least two sub-block rows
high, so that the first tile row is always full height and its strips are
always 48 rows (Frame starts). A frame of one sub-block row is not allowed in
``tde_wide``, and the block's behaviour with it is undefined.

The plan estimates about 106,000 cells. A synthesis of the RTL at N = 48 with
the layout constraints gives 97,116 cells, under the machine's fit of about
110,000 synthesized cells in one level, which is the check of the
derivative's trial synthesis. Were it above, the derivative would take the
largest even column count that fits. The outline is derived from the
derivative's own trial synthesis at the starting utilization of 66%, with the
aspect of 1.6 on the die as in Floorplan, and is fixed at the derivative's
RTL freeze.

The power goal of 132.0 mW belongs to release 1.4, and the requirements set
no power target, so ``tde_wide`` has no power goal of its own. Scaled from the
breakdown of release 1.4 (121.2 mW), it draws about 153 mW at SS: 13 mW more
of given memory power (61 against 48 mW), about 4 mW more in the gated
memories' clocks, about 9.7 mW in the 16 more SAD columns, about 2.5 mW in
the copies, window rotation and compare, and about 2.4 mW in the clock tree
for about 30% more registers. This is an estimate resting on the memories'
given power, and the derivative's first sign-off measures it.

The static drop keeps its budget of 18.9 mV (3% of 0.63 V) on each rail. At
153 mW (243 mA) the grid of Power grid over a core about 209 um wide has
about 39 M9 straps a net, 6.2 mA each over about 336 um, or 0.018 mA per um,
which drops about 1.4 mV between two feeds 43.2 um apart, less than the
1.9 mV of release 1.0.1. The memories draw their given power as before, and
the worst drop of the release layout of release 1.0.1 lay next to a memory
(8.3 mV), so the derivative should stay near 9 mV. This is an estimate on the memories'
abstract models, and the static drop analysis of the first sign-off settles
it.

Accumulator windows
~~~~~~~~~~~~~~~~~~~

The window holds 2S strips: the S strips of the last tile of a tile row and
the S strips of the next row's first tile, so a row start costs no cycles. At
N = 48 that is six strips of 1,536 pixels. Pixel i of a strip is stored in
macro i mod 5 at address 308 s + i div 5, where s is the strip's slot (0 to
5), so each macro holds 308 words of each slot and 1,848 of its 2,048 words.
Fewer macros leave the first tile of a new row waiting for its strips:

.. list-table::
   :header-rows: 1

   * - macros
     - slots
     - strip 2 of a new row taken after
     - wait of the row's first tile (estimate)
   * - 3
     - 4
     - the retirement of the last tile of the row before, behind strip 1
     - about 1,350 cycles at every row start
   * - 4
     - 5
     - the retirement of the last tile of the row before
     - about 580 cycles at every row start
   * - 5
     - 6
     - the retirement of tile W-2 of the row before
     - none

The estimates take the schedule of Frame starts: the last tile of a row
retires its strips at about cycle 835 of the next period, a strip takes 768
cycles of ``acc_in``, and the first blend of a tile can start at about cycle
1,020 of its period. With four macros the third strip of the new row is
complete at about cycle 1,600, which holds the buffer of the row's third tile
and so the tile stream at every one of the 68 row starts of a 4K frame.

The two pixels of an ``acc_in`` word lie in two different macros, and the
writer walks them as before with macro i mod 5 and offset i div 5. The read
address divides by five, and it is split so that each stage holds one small
table and at most one adder. The read keeps its latency of four cycles, so
the blend pipeline and its latency are those of the 32-column design.

.. list-table:: Accumulator read at N = 48
   :header-rows: 1

   * - cycle
     - registered at its end
   * - n
     - the slot base 308 s, v div 5, and the rest r = 32 (v mod 5) + (u' mod 32), from 0 to 159
   * - n+1
     - macro r mod 5 and address 308 s + 32 (v div 5) + r div 5
   * - n+2
     - the macro read
   * - n+3
     - ``acc_read_pixel``, selected from the five macro outputs

Pixel i = 32 v + u is 160 (v div 5) + r, and 160 is a multiple of five, so
i div 5 = 32 (v div 5) + r div 5 and i mod 5 = r mod 5. The second stage is a
table of eight inputs followed by an adder of 11 bits. A synthesis of the RTL
at N = 48 with the layout constraints meets 658 ps by its own estimate of the
layout, and its worst path (6 ps to spare) is the blend's multiply of stage
4, not the address. On the first routed layout the worst path into the read
register takes 458 ps at SS, 69.7% of the period, with 98 ps to spare
(``make check-stage-balance WIDE=1``).

Luma windows
~~~~~~~~~~~~

The five luma windows take the groups in one sequence that runs on across
tile rows and frames. Counting every group since reset as k = 0, 1, 2 and
so on, the left group of each strip before its right group, group k is
stored in luma window k mod 5. The stream sends a strip's right group first,
so the writer puts it in the macro after the one that the strip's left group
then takes. A retirement moves the oldest group on by 2 for a strip and by 2S
for a tile row, so the G groups of a read always lie in G consecutive macros.
At N = 32 the sequence starts again at macro 0 with each tile row, which at
N = 48 would depend on the row's width, and that is not known for the early
strips of a frame.

A sub-block reads four consecutive groups, so the sub-blocks of tile t read
the macros of groups 2t to 2t+4, which are all five. The macros of groups
2t+1 to 2t+3 are read by every sub-block of the tile. Both groups of strip
t+3, which tile t+1 needs, lie in two of those three macros, so once the
writer is less than a strip ahead it writes only in the idle cycles of the
search, about 208 a tile (176 before the first sub-block and 32 before the
third). A strip takes 96 macro writes, and the writer completes one word every
second cycle, since a macro word is two stream words. The writer keeps up
within a row but has little to spare at a row start, where the first tile
of the new row needs three strips.

The writer builds up a lead over a tile row in the cycles in which the macro
of its next group is not read, and in a wide frame that lead covers the row
start. The tile interval of 1,296 cycles is stated for frames of 13 tiles and
wider. In a narrower frame the search of a row's first tile waits for the
row's third strip, and tile 2 of the row is taken late, because it needs the
buffer that tile 0 holds. The accumulator stream limits the narrowest frames
as well: a tile row carries W+2 strips of 768 words, at least 768 (W+2) / W
cycles a tile, which is 2,304 at one tile, 1,536 at two and 1,280 at three.

The figures below were measured at the ports in simulations of the RTL at
48 columns, with every input valid and every output ready, in sequences of
10 to 30 frames of one and two tile rows (the first after reset, then frames
with gain). The drift starts in the third to seventh frame. The cases were
generated by the model for this measurement and are not kept in
``tests/cases``. The one-tile row comes from cases of three frames W x 4,
each run as ``+test=workload``, and is bound by the accumulator stream, three
strips a tile.

.. list-table::
   :header-rows: 1

   * - frame width (tiles)
     - cycles a tile, settled
     - longest tile interval
   * - 1
     - 2,304
     - 2,304 (4,068 at a frame start)
   * - 2
     - 1,536
     - 3,013
   * - 3
     - 1,408
     - 2,005 in the second frame, 1,632 later
   * - 4
     - 1,376
     - 1,616
   * - 5
     - 1,357
     - 1,600
   * - 6
     - 1,344
     - 1,584
   * - 7
     - 1,335
     - 1,568
   * - 8
     - 1,328
     - 1,552
   * - 9
     - 1,323
     - 1,536
   * - 10
     - 1,318
     - 1,520
   * - 11
     - 1,315
     - 1,504
   * - 12
     - 1,312
     - 1,488
   * - 13 to 24, 120
     - 1,296
     - 1,296

Frames without gain (the first frame after reset) keep 1,296 cycles at every
width in the cases of three frames W x 4, since there the blend starts each tile as soon as its
results are in. A taller frame of one or two tiles falls to the rate of the
accumulator stream once the window owes more than S retirements (Frame
starts).

In the project's own cases, ``+test=workload +case=wide_workload`` (three
frames 12 tiles wide) measures 1,296 cycles. ``+test=workload +case=wide_widths``
measures 1,296 in its frame of 6 x 3, which follows a frame 12 tiles wide, and
4,066 at tile 2 of its frame of 12 x 2, which follows a frame of one tile
whose six strips hold the accumulator stream. ``+test=workload
+case=wide_onetile`` takes its four one-tile frames 1,335, 1,302 and 3,018
cycles apart, the first two on strips that the window took ahead. Outside the
workload these runs only judge the output. A write buffer of one group
(6,144 bits) ahead of each of the three luma windows that every sub-block
reads would take away the luma writer's limit, though not the accumulator
stream's at one and two tiles, but it adds about 18,400 flip-flops, past the
machine's fit, and is not built.

Frame starts
~~~~~~~~~~~~

The S strips of a frame's first tile take 2,304 cycles of ``acc_in``, while
the blend of tile 0 must release its buffer by cycle 2,592, when tile 2 needs
it. Counted from the frame's first strip word after its ``frame_start``, as
at N = 32, the blend of tile 0 would end at about cycle 3,347, 755 cycles
late in every frame, where N = 32 ends 12 cycles early. Two rules remove the
wait.

The windows take a frame's first S strips before the frame's first tile, into
the slots that the last tile of the frame before leaves free. These early
strips belong to the first tile row, which is full height because the frame
has at least two sub-block rows, so they do not depend on the frame's size,
which is only known at its ``frame_start``. The windows take early strips
only after the first ``frame_start`` since reset, so after a reset
``luma_in_ready`` and ``acc_in_ready`` stay low until the first tile word, as
the interface document states.

In a frame whose gain k is zero for every pixel, the blend does not wait for
a tile's accumulator strips, because acc_new = x there whatever the strip
holds. That is a frame whose bank has ``scene_cut`` set or ``history`` clear:
the first frame after a reset and a scene cut. The blend then makes no
accumulator reads, and the window retires the strips that those tiles leave
behind once they are complete. Such a tile starts only while the window owes
at most S retirements, which ties the blend to the accumulator stream where
that stream falls more than a tile behind (frames of one or two tiles, or a
slow source) and keeps the owed count within 2S. In the frames of the
workload nothing is owed when a tile starts, so the rule costs no cycles
there.

The bench measured these starts in ``+test=workload +case=wide_workload``
(frames of 12 x 2, 12 x 4 and 12 x 2, the first after reset) and, for the
scene cut, in a case of four frames 12 x 2 with a scene cut in the third that
the model generated for this measurement. Cycles count from the cycle in which
the frame's first tile word reaches the detector. The row without early
strips is a count, since the block always takes them.

.. list-table:: Frame and row starts at N = 48
   :header-rows: 1

   * - case
     - strips of tile 0
     - search and blend of tile 0
     - buffer of tile 0 released
   * - first frame after reset
     - luma strips complete at cycles 195, 387 and 579; no accumulator
       strip is awaited
     - searches start at 729, 1,001, 1,305 and 1,577, blends at 1,020,
       1,292, 1,596 and 1,868, four cycles after each result
     - at 2,134, 458 cycles before 2,592
   * - frame that follows another
     - the third accumulator strip complete at 304, the third luma strip at
       662 (second frame) or 838 (third frame)
     - as after reset, or 110 cycles later where the search waits for the
       third luma strip
     - at 2,134 or 2,212
   * - scene cut
     - the third luma strip at 743, accumulator strips not awaited
     - the first search at 744, then as after reset
     - at 2,134
   * - row start
     - the third accumulator strip complete at 308, the third luma strip at
       746
     - the first search at 747, then as after reset
     - at 2,134
   * - frame that follows another, without early strips (count)
     - accumulator strips complete at 770, 1,538 and 2,306
     - blends from 2,307
     - at about 3,347, 755 cycles late

Where the chip feeds ``wb_out`` back as the next frame's ``acc_in``, the early
strips of frame F+1 are the write-back of frame F over its rows -8 to 39 and
columns -24 to 71, which frame F's tiles 0 to 2 of its first tile row (and of
its second, for rows 32 to 39) send. The sources can offer them early only
once that write-back is in memory. In a frame of four tiles or more it is
written long before the early strips are taken. In a narrower frame it is
not. In frames of one tile each frame's strips can then only follow the
write-back of the frame before, which ends about 1,100 cycles after that
frame's own strips are complete, so such frames take about 2,304 + 1,100
cycles and the DMA's turnaround each, not 2,304 (estimate). The bench drives
the streams from files and does not close this loop.

In a frame of one tile the early strips of the next frame go into the three
slots that the frame's own tile does not use. The first tile row of such a
frame is its last as well, and when the window learns that at the frame's
``frame_start`` it ends the row and, where H is 2, the frame, then takes the
next frame's early strips.

Search
~~~~~~

The search reads a window row of four groups, 512 of the 640 bits that the
five macros return, and broadcasts it and the sub-block row through six copy
registers. The compare tree has six levels over 64 leaves, of which 48 hold
columns, so ``result_valid`` comes 15 cycles after the last window read of a
sub-block, one cycle later than at N = 32, and the result of a tile's last
sub-block comes at about cycle 568 of the next period.

.. list-table:: Search pipeline at N = 48
   :header-rows: 1

   * - register
     - cycle, counted from the window read request
   * - macro address and enable
     - 1
   * - ``window_data`` (512 bits)
     - 3
   * - copy registers of the six column groups
     - 4
   * - absolute differences
     - 5
   * - partial sums of the row, in carry-save form
     - 6 and 7
   * - accumulator
     - 8
   * - compare tree levels
     - 9 to 14
   * - running best and ``result_*``
     - 15

Units at 48 columns
~~~~~~~~~~~~~~~~~~~

``tde_luma_window``
  The window counts W+2 strips a tile row. Once the last word of a frame is
  taken and no later frame has started, the window takes up to S strips of
  the next frame, counted as full-height strips of its first tile row, with
  no row or frame end among them. At that frame's ``frame_start`` the count
  goes on with the frame's size, and where W is 1 and all S strips were
  taken early, the row ends in that cycle, with the frame where H is 2.
  Early strips are taken only after the first ``frame_start`` since reset.
  ``strip_done`` follows each early strip like any other, so the search
  counts it. The group sequence runs on across rows and frames (Luma
  windows). The unit also asserts that an early word is taken only after a
  frame has started since reset, only within the first S strips and only in
  the first tile row.

``tde_acc_window``
  The window takes early strips in the same way as the luma window, into
  free slots only, and counts the frame's words on from them at its
  ``frame_start``. ``acc_tile_done`` adds 1, or S for a tile with
  ``last_column``, to the retirements that the window owes, and in every
  cycle the window retires as many of them as it holds complete strips, the
  rest waiting for the strips to complete. ``acc_tile_ready`` is high while
  nothing is owed and at least S complete strips are live, and
  ``acc_tile_room`` (a new signal to the blend, from a register) while at
  most S are owed. The owed count has three bits and never exceeds 2S. The
  blend's
  ``frame_release`` reaches the config through the window, which holds it
  while the window still counts words of that frame, because the bank of the
  frame gives the window its size until its last word. In a zero-gain frame
  the blend can finish a frame long before its strips arrive, and without
  the hold the next frame but one could load the bank while the window
  still counts with it. The window passes a release on one cycle after it
  is free to, so at N = 48 ``frame_release`` reaches the config at least one
  cycle later than at N = 32. The unit also asserts that a retirement only
  takes complete strips, that the owed count stays within 2S, that no read
  comes while a retirement is owed or
  names an incomplete strip, that a strip only takes a free slot (early
  strips included), that early words follow the rules of the luma window,
  that no word is taken in the cycle in which a one-tile row ends at its
  ``frame_start``, and that a release reaches the config only for a frame
  whose words are all taken.

``tde_blend``
  Each sub-block register set also holds whether the sub-block's frame has
  zero gain (``scene_cut`` set or ``history`` clear). The first sub-block of
  a zero-gain tile waits for the ``acc_tile_done`` of the tile before and for
  ``acc_tile_room``, not for ``acc_tile_ready``. A zero-gain sub-block issues
  no ``acc_read``, and stage 2 takes acc_mc as 0 for its pixels, so d = x and
  k = 0 give acc_new = x without reading an accumulator pixel, and no
  unknown value reaches stage 2. ``acc_tile_done`` comes as for any tile.
  The latency stays L = 7, with L + 7 = 14, in every tile. The unit also
  asserts that a zero-gain sub-block issues no accumulator read.

Floorplan at 48 columns
~~~~~~~~~~~~~~~~~~~~~~~

The outline comes from the derivative's trial synthesis, 15,808 um2 of cells and 29,543 um2 of
memories, at the starting utilization of 66%, with the aspect of 1.6 on the die and the height on
the memory grid: core 206.280 x 332.640 um, die 210.600 x 336.960 um (70,964 um2), 66.1% at the
start. The flow takes it from ``WIDE_OUTLINE``. It is frozen with the derivative's RTL at commit
9f5c477 and never grows.

Five accumulator windows at the pitch of release 1.0.1 and the stacked tile buffers would fill
184 um of the north row and leave the blend and its neighbours a field of about 21 um. The tile
buffers therefore stand at the east edge with their pins facing west, and the blend, the gain and
the output logic lie in the field between them and the pins of the last accumulator window. The
blend reads both the tile buffers and the accumulator windows there, and its output FIFOs lie
below the tile buffers next to the output pins.

.. list-table::
   :header-rows: 1

   * - memories
     - place (lower left, um)
     - orientation
   * - accumulator windows 0 to 4
     - x 18.144, 44.496, 70.848, 97.2, 123.552 at y 166.32, hanging from the north edge
     - MY, pins east
   * - tile buffers 1 and 0
     - x 174.96 at y 166.32 and 250.56, stacked at the east edge
     - R0, pins west
   * - luma windows 0 to 4
     - x 18.144, 41.04, 63.936, 86.832, 109.728 at y 2.16, on the south edge
     - MY, pins east

The luma windows feed the SAD array, which takes the band between the memory rows (80.2 um high)
and the field east of the luma windows. The input pins keep their places on the west edge, in
fractions of the height as at 32 columns. The output pins lie on the east edge below the tile
buffers, ``wb_out_*`` at 8% to 27% of the height and ``pix_out_*`` at 29% to 48%. Channels of
6 um are kept free of cells where a pin edge faces the back of another memory. The pins of the
last accumulator window and of the tile buffers face each other across a field of 31.9 um, which
gives them room without a channel.

The placement reports the density of each field (``3_place_fields.txt``), and the floorplan
check fails a field that holds cells on more than 70% of its area. The first placement of the
derivative reads 55.8% to 60.0% (runs of release 1.5).

The clock tree keeps the structure of release 1.4 with a skew bound of 34 ps. The cheapest tree of
the derivative's placement has 30.3 ps of skew and 1,179 buffers, and under a bound of 30 ps the
builder splits the gated groups into 2,168 buffers. The layout with output FIFOs of 39 words
builds 1,157. The port balance keeps the port registers within 5% of the period of the mean
(32.7 ps at SS in that layout, against 32.9 ps). The flow stops beyond 1,300 clock buffers.

Floorplan
---------

The outline follows from the trial synthesis. 12,443 um2 of cells and 21,365 um2 of memories at
the starting utilization of 66% need 51,300 um2, which at 1.6:1 gives a core of
178.848 x 285.120 um after rounding to the memory grid (0.432 um across, 2.16 um up). A margin of
2.16 um all round makes the die 183.168 x 289.440 um. The flow takes the outline from
``CORE_OUTLINE``, so that a later synthesis keeps it. The synthesis after the timing fixes of the
RTL gave 12,357 um2 of cells, 66.1% of the same core.

The RTL is frozen with ``SAD_COLUMNS`` at 32, and the outline above was frozen
with it: core 178.848 x 285.120 um, die 183.168 x 289.440 um (53,016 um2). That
outline put the aspect of 1.6 on the core, which left the die at 1.580. The
core was then narrowed to put the aspect on the die, with the height kept on
the memory grid: core 176.580 x 285.120 um, die 180.900 x 289.440 um
(52,360 um2, aspect 1.600). The memories keep their places. The synthesized
cells and memories fill 67.0% of the narrower core. The outline never grows.

.. list-table::
   :header-rows: 1

   * - memories
     - place (lower left, um)
     - orientation
   * - accumulator windows 0 to 2 (20.33 x 166.6 um)
     - x 18.144, 44.496, 70.848 at y 118.8, hanging from the north edge
     - MY, pins east
   * - tile buffers 1 and 0 (33.25 x 84 um)
     - x 97.2 at y 118.8 and 203.04, stacked
     - MY, pins east
   * - luma windows 0 to 3 (16.72 x 84 um)
     - x 18.144, 41.04, 63.936, 86.832 at y 2.16, on the south edge
     - MY, pins east

The memory columns start 16 um east of the core edge, which leaves a strip for the input
registers along the west edge. Every pin edge that faces the back of another memory has a channel
of 6 um that is kept free of cells. A halo of 1.08 um round each memory keeps taps and rails off
its edge. The band between the two memory rows is 32.6 um high and carries the three input
streams to the east on M5 to M7.

Pins are placed in the order of their bits on M4 and M5. All input streams lie on the west edge
(``luma_in_*`` at 4% to 30% of the height, ``tile_in_*`` at 38% to 50%, ``acc_in_*`` at 56% to
96%), both output streams on the east edge (``wb_out_*`` at 42% to 64%, ``pix_out_*`` at 68% to
96%), and ``clk``, ``rst_n``, ``scan_en`` and the scan pins on the south edge. Each scan pair
lies under the stripe of the core that its chain covers. The 446 registers on port paths are held
next to their pins during the timing-driven placement, so the wire from a pin stays out of the
port budget.

Every clock gate that drives more than 24 registers is split right after the first placement:
the registers are divided by place into groups of at most 24, and each group gets a copy of the
gate, placed among its registers, on the same clock, enable and test enable. Registers whose
output then reaches more than 25 loads, counted through buffers and inverters (clock-gate
enables included), are copied after the first placement and again after the placement's setup
repair, and their loads are split by place among the copies. A copy takes at most 25 loads, which
leaves one load for the scan chain and six for the logic that later repairs add next to a
register, under the limit of 32. The reset tree is left out. Every copy is made before the scan
stitch and joins the chains as a register of its own, and nothing is copied after the clock tree.

Signals are routed on M2 to M7, and the clock on M4 to M7. M8 and M9 carry only the supply.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - joined to
   * - M1, M2
     - rails of 0.018 um on every row
     - each other
   * - M9
     - straps of 1.2 um, VDD and VSS 2.7 um apart, repeating every 5.4 um
     - the rails, by stacks of at most three cuts at a pitch of 0.114 um
   * - M8
     - straps of 0.36 um, each centred on a rail of its own net, every 10.8 um
     - M9, at every crossing of its own net
   * - memory pins (M4)
     - the memories' own supply pins
     - M9, by stacks as for the rails

M8 runs parallel to the rails, so it cannot take current from them directly, and it is narrow
because a wider strap would cover rails of the other net and cut their stacks. It spreads the
current between M9 straps. Where an M9 strap straddles the edge of a memory's halo, its stacks
are left out, because the grid generator fits narrower stacks there whose V8 cuts break the
spacing rule. Supply is taken to enter every M9 strap once in each bump row of
43.2 um.

The static drop at SS is budgeted at 18.9 mV (3% of 0.63 V) on each rail, for 148 mW (235 mA).
The 32 or 33 straps of a net take about 7 mA each, 0.025 mA per um of strap. Fed every 43.2 um, a
strap of 1.2 um at 0.4 ohm per square (0.33 ohm per um) drops
0.025 mA/um x 43.2^2 um^2 / 8 x 0.33 ohm/um, or 1.9 mV, at the middle between two feeds. A rail
carries 2.5 uA per um, and between two straps of its net 5.4 um apart its M1 and M2 together
(28 ohm per um) drop 0.3 mV. Each stack feeds 14 uA through about 40 ohm, another 0.5 mV. The
estimate of 2.7 mV holds only away from the memories. Next to a memory the rails start at its
halo and are fed from one side, and the memories' own current enters the grid there. With straps
every 10.8 um the first routed layout dropped 19.9 mV on VSS at the corner of luma window 3,
three times the estimate for that grid, and 8 to 12 mV away from the memories. Halving the
pitch halves the longest one-sided run of rail, and the routed layout with straps every 5.4 um
dropped 7.6 mV (1.2%) on each rail at SS, with the memories at their given power. The release
layout, on the narrower die, drops 8.3 mV (1.32%) on VDD and 6.1 mV (0.97%) on VSS. This figure rests
on the memories' abstract models and is an estimate.

Clocking
--------

The clock enters at the middle of the south edge and is built into one tree for all registers
and clock gates. The tree uses LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, with a
``BUFx24`` root), and its wires are estimated on M5, whose resistance (19 ohm per um) is less
than half of the kit's default estimate. Skew is bounded at 30 ps.

.. list-table::
   :header-rows: 1

   * - figure at SS, after the tree (release layout)
     - value
   * - latency at the registers
     - 345 to 372 ps
   * - skew
     - 26 ps
   * - clock gates
     - 1,060, from 129 gates split at placement
   * - clock gates ahead of their last register
     - 145 ps at most

A single gate in front of a bank of 2,048 registers stands six levels above them, and its enable
loses that time from the cycle, so the gates are split by register group at placement (Floorplan)
and the tree builder copies none. Groups of 24 put the earliest gate 145 ps ahead of its last
register, against 184 ps when the tree builder copied the gates and 218 ps with one gate per
enable.

The tree bounds the skew between all registers, not their distance from the mean arrival, so
after the tree every register on a port path, the ends of the scan chains included, that lies
more than 15 ps from the mean at either corner is moved to a nearby leaf of its own branch whose
registers arrive closer to the mean, at most four to a leaf, or one level up the tree when it is
late and no such leaf is in reach.

The memories are taken off the clock while the tree is built, so that the tree builder does not
balance them as sinks of their own. Each memory then gets a ``BUFx12f`` of its own next to its
clock pin, fed from the tree net two levels above the nearest leaf buffer. The memories so see
the clock before the registers around them, which pays for their 50 ps hold time at the inputs
and gives time to the read data, whose clock-to-output is 240 ps at SS with the derate for a
typical-only model.

Port budgets count from the mean clock arrival at the registers. After the tree the constraints
are read again with ``clock_tree_built`` set, which moves every port delay to that mean, and setup
and hold are repaired at the slow and the fast corner with a hold margin of 2 ps. The clock tree
stage reports how far each register on a port path is clocked from the mean at both corners, against
the limit of 30 ps.
