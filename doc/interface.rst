Interface
=========

The block ``tde`` has one clock, one reset, five valid/ready streams and the
scan ports. This document gives everything that can be seen at the ports, in
enough detail to build a driver or a testbench from it. The function behind
the ports (what the output words contain) is defined in the specification,
under Function.

Ports
-----

Every port is registered next to its pin. The ``*_ready`` and ``*_valid``
outputs come straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, synchronous to ``clk``
   * - ``tile_in_data``
     - in
     - 30
     - west (middle)
     - tile stream word: Y [9:0], Cb [19:10], Cr [29:20], or a packet word
   * - ``tile_in_valid``
     - in
     - 1
     - west (middle)
     -
   * - ``tile_in_ready``
     - out
     - 1
     - west (middle)
     -
   * - ``luma_in_data``
     - in
     - 64
     - west (south)
     - eight 8-bit luma pixels of the previous frame, leftmost in [7:0]
   * - ``luma_in_valid``
     - in
     - 1
     - west (south)
     -
   * - ``luma_in_ready``
     - out
     - 1
     - west (south)
     -
   * - ``acc_in_data``
     - in
     - 76
     - west (north)
     - two accumulator pixels of the previous frame, left in [37:0]
   * - ``acc_in_valid``
     - in
     - 1
     - west (north)
     -
   * - ``acc_in_ready``
     - out
     - 1
     - west (north)
     -
   * - ``pix_out_data``
     - out
     - 36
     - east
     - output pixel: Y [11:0], Cb [23:12], Cr [35:24]
   * - ``pix_out_valid``
     - out
     - 1
     - east
     -
   * - ``pix_out_ready``
     - in
     - 1
     - east
     -
   * - ``wb_out_data``
     - out
     - 38
     - east
     - accumulator write-back pixel: Y [13:0], Cb [25:14], Cr [37:26]
   * - ``wb_out_valid``
     - out
     - 1
     - east
     -
   * - ``wb_out_ready``
     - in
     - 1
     - east
     -
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

A transfer takes place on a rising edge of ``clk`` at which both ``valid`` and
``ready`` of a stream are high. A source may raise ``valid`` at any time and
must then hold it and the data until the transfer. The block may lower
``ready`` at any time. ``ready`` never depends on ``valid`` in the same
cycle, and neither output stream waits for ``ready`` before raising
``valid``.

Frames, tiles and strips
------------------------

A frame is W tiles wide and H sub-block rows high (W and H are the registers
``frame_width`` and ``frame_height``). A tile row is two sub-block rows, so a
frame has ceil(H/2) tile rows. When H is odd the last tile row is half height.

Tile t of a tile row covers the core columns 32t to 32t+31 of the frame. Its
core is 32 x 32 pixels (32 x 16 in a half-height row), sent with a halo of
two pixels on every side, so a full tile is 36 x 36 words and a half-height
tile 36 x 20 words. Outside the frame the read DMA pads the tile.

The search covers vertical offsets -8 to +8 and horizontal offsets -N/2 to
N/2-1, where N is the build parameter ``SAD_COLUMNS`` (32 in this design). The
previous frame is sent as strips of 32 columns and 48 rows (32 rows in a
half-height row). Strip s of a tile row covers frame columns 32s-N/2 to
32s-N/2+31 and rows 32r-8 to 32r+39 of tile row r, or rows 32r-8 to 32r+23
in a half-height row. Tile t uses strips t to t+S-1, with S = ceil((N+31)/32),
so a tile row of W tiles needs W+S-1 strips (S = 2 and W+1 strips in this
design). Outside the frame the DMA pads the strips.

The derivative of 48 columns (``tde_wide``) has N = 48, S = 3 and W+2 strips
a tile row. It may take the first S strips of a frame on ``luma_in`` and
``acc_in`` before the frame's first tile word, once a frame has started since
the last reset. The tile interval holds at a frame start only where the
sources offer those strips early, while the output does not depend on it.
Where ``acc_in`` is the write-back of the frame before, those strips can be
offered only once that write-back of the frame's first tiles is in memory,
which in frames narrower than four tiles comes after the block could take
them.

Tile stream
-----------

Each frame on ``tile_in`` is one configuration packet followed by the frame's
tiles:

1. the header word;
2. n write words, where n is the count in the header (0 to 255);
3. the tiles of the frame, tile row by tile row, each row from left to right;
   each tile in raster order, 36 words a row, top row first.

.. list-table:: Packet words
   :header-rows: 1

   * - word
     - bits
     - content
   * - header
     - [29:16]
     - tag, 14'h3A5C
   * -
     - [15:8]
     - 0
   * -
     - [7:0]
     - n, the number of write words that follow
   * - write
     - [29:24]
     - ignored
   * -
     - [23:16]
     - register address
   * -
     - [15:0]
     - register data

After the last tile of a frame the next word must be a header. The block
counts words to find the frame's end, so a lost or extra word breaks the
framing of everything after it. A word that is expected as a header and does
not carry the tag is dropped, and the header is then expected in the next
word. A header is recognised by the tag alone, and bits [15:8] are not
checked. A run of words without the tag is therefore dropped word by word, up
to the first word that carries the tag. The only way back from a stream that
lost words is a reset, after which every input stream starts again at the head
of a frame.

Luma stream
-----------

``luma_in`` carries, for every tile row of every frame, the W+S-1 strips of
that row in order, and nothing else. A strip is sent as its two 16-column
groups, the right group first. A group is 48 rows (32 in a half-height row) of
two words, top row first; the first word of a row holds the group's columns 0
to 7 and the second its columns 8 to 15. The leftmost pixel of a word is in
bits [7:0]. A strip is 192 words (128 in a half-height row).

Accumulator stream
------------------

``acc_in`` carries the same strips as the luma stream, in the same order, as
accumulator pixels. A strip is sent in raster order, two pixels a word, 16
words a row, top row first: 768 words (512 in a half-height row). Bits [37:0]
hold the left pixel of the pair and [75:38] the right one. An accumulator
pixel is Y [13:0], Cb [25:14], Cr [37:26].

Output streams
--------------

``pix_out`` and ``wb_out`` each carry 1,024 words for a full tile and 512 for
a half-height tile, in the same order: sub-blocks (0,0), (0,16), (16,0) and
(16,16) of the core, each in raster order. (Sub-block (a,b) is core rows a to
a+15 and columns b to b+15.) A half-height tile has only (0,0) and (0,16).
Tiles follow in the order in which they arrived. The two streams are
independent, and the write DMA may hold either of them while it serves the
other. Each output FIFO holds 39 words in releases 1.1, 1.4 and 1.5 (the
latter is ``tde_wide``), and from every state either stream can run at least 32 words
ahead of the other. How far it can run depends on the count of words that the
lagging stream has taken: 32 words when that count is a multiple of eight, and
40 less the count modulo eight otherwise (39 at most).

A stream can only run ahead by words that the block has to send, that is
words of tiles whose inputs it has taken. At the end of the input, and where
the next frame's accumulator strips need write-back words that the DMA holds
back (frames one tile wide whose ``acc_in`` is fed from ``wb_out``), no such
words come, so there the write DMA must serve the lagging stream to the end
of the frame instead of waiting for a lead.

In releases 1.0, 1.0.1, 1.2 and 1.3, and in the first layouts of releases
1.1, 1.4 and 1.5, each output FIFO holds 32 words, and the leading stream can
run only 32 words less the lagging stream's count modulo eight ahead. With them a write DMA must never wait for a lead of more than 25
words. One that waits for a lead of T words hangs once the lagging count
modulo eight is above 32 - T, and the block then stops taking input.

Configuration registers
-----------------------

A packet writes the staging set. Every staging register keeps its value
until a packet writes it again, and a reset sets it to its reset value. The
staging set is copied into the frame's bank when the first word of the frame's
first tile is accepted, and the frame is processed with that bank. Writes to
addresses not in the table are ignored, and these include the knot addresses
with j from 9 to 15. A later write to the same address in one packet wins.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``frame_width``
     - [7:0]
     - 1
     - frame width W in tiles, 1 to 255
   * - 0x01
     - ``frame_height``
     - [7:0]
     - 2
     - frame height H in sub-block rows, 1 to 255, or 2 to 255 in
       ``tde_wide``
   * - 0x02
     - ``flat_threshold_y``
     - [15:0]
     - 0
     - flatness threshold for Y
   * - 0x03
     - ``flat_threshold_cb``
     - [15:0]
     - 0
     - flatness threshold for Cb
   * - 0x04
     - ``flat_threshold_cr``
     - [15:0]
     - 0
     - flatness threshold for Cr
   * - 0x05
     - ``confidence_shift``
     - [3:0], [7:4]
     - 0
     - margin shift [3:0] and SAD shift [7:4] of the confidence
   * - 0x06
     - ``dither_phase``, ``dither_off``
     - [3:0], [4]
     - 0
     - column offset [1:0] and row offset [3:2] of the dither matrix, and
       ``dither_off`` [4], which replaces the dither value by 8 (honoured
       by release 1.1 and the metal-only change of release 1.3, ignored by
       releases 1.0.1, 1.2, the base of 1.3, 1.4 and 1.5)
   * - 0x07
     - ``scene_cut``
     - [0]
     - 0
     - 1 forces the recursion gain k to 0 for the frame
   * - 0x40 + 16 g + j
     - ``knot[g][j]``
     - [7:0]
     - 0
     - knot j (0 to 8) of gain table g (0 to 3)

Bits not listed are ignored on write. Bit [4] of 0x06 (``dither_off``) is
added in release 1.1 by a functional ECO. Release 1.0.1 ignores it, so a
driver that must get the output of release 1.0.1 from release 1.1 writes it as
0. Data bits [15:5] of 0x06 are reserved and are written as 0.

The value copied into a frame's
bank must not be a ``frame_width`` or ``frame_height`` of 0 (or a
``frame_height`` of 1 in ``tde_wide``). A write of 0 that a later write in the
same packet replaces is harmless. The block's behaviour with such a bank is
undefined.

Banks
-----

There are two banks, used by frames in turn: the first frame after reset uses
bank 0. The copy into a bank waits until the frame that used that bank before
has left the blend, and ``tile_in_ready`` stays low at the first tile word
until then. With frames of one or two tiles and a held output, this is what
holds the tile stream.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. Let edge E0 be the first
edge at which it is sampled low and edge F0 the first edge at which it is
sampled high again.

.. list-table::
   :header-rows: 1

   * - edge
     - effect
   * - E0, E1, E2
     - transfers still take place where ``ready`` is high; their words are lost
   * - E2
     - every control register is cleared, port registers included, so every
       ``*_ready`` and ``*_valid`` output is 0 after this edge
   * - F0, F1
     - the block is still in reset
   * - F2
     - the first edge on which the block leaves reset; ``tile_in_ready`` is 1
       after it
   * - F3
     - the earliest transfer on ``tile_in``

The minimum length of a reset is 32 cycles (rst_n low for 32 rising edges),
which clears every pipeline and handshake in the block. Data registers, the
SRAMs and the output FIFOs' contents are not cleared. A reset discards every
word in flight: tiles in the buffers, strips in the windows and words in the
output FIFOs. After a reset every input stream must start again at the head of
a frame, which is what a DMA does when it is restarted with the block, and the
staging set holds its reset values. The driver's restart sequence after a
reset is therefore: restart the three read DMAs at a frame head, restart the
two write DMAs at a tile head, and make the first packet write every register
that the frame needs.

The first frame after a reset is processed with k = 0 (see the specification,
Recursion gain), so its output does not depend on the strips sent with it.

``luma_in_ready`` and ``acc_in_ready`` stay low until the first tile word of a
frame has been accepted, because the strip writers take the frame's size from
its bank. Strips are then accepted as soon as a window slot is free, also
ahead into later tile rows and frames.

Scan
----

In scan shift (``scan_en`` at 1) the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` on every rising edge, clock gates are open and every SRAM's
chip enable is held low. After a shift the state is undefined and a reset is
required. In functional mode ``scan_en`` must be 0, and each ``scan_out[i]``
follows the last flip-flop of its chain, so the chip must ignore it outside
scan shift.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - tile buffer macro (one port)
     - blend read, detector write, sub-block load
     - the blend read always goes in its cycle; a detector write that meets
       it goes in one cycle later, which is safe because both come at most
       once in eight cycles; a load takes a free cycle
   * - luma window macro (one port)
     - search read, strip write
     - the search always wins; a write waits in its word register
   * - accumulator window macro (one port)
     - blend read, strip write
     - the blend always wins; a write waits in its macro's two-entry register
   * - configuration bank
     - copy from the staging set, units reading the bank
     - the copy waits (tile stream held) until the frame that used the bank
       has left the blend
   * - staging register
     - two writes to one address in one packet
     - the later write wins
   * - search result entry
     - search write, blend read
     - each tile buffer has its own four entries, written by the search of
       the tile in that buffer and kept until the blend releases the buffer
   * - output FIFOs
     - blend issue, DMA read
     - a pixel is issued only when both FIFOs have room for every pixel in
       flight, so the pipeline never stalls
