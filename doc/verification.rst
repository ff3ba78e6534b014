Verification
============

The block is checked against a bit-exact reference model of the Function
section of the specification. The model and the generator of the test cases
are in ``model/``, and the generated cases are committed in ``tests/cases/``.
Each case holds the three input streams of one run and the two output streams
that the model expects from them, so a testbench can drive and check the ports
from plain hex files.

Reference model and test cases
------------------------------

Reference model
~~~~~~~~~~~~~~~

``model/tde_model.py`` works on the port streams, as the block does. It
parses the tile stream by count, with headers recognised by the tag, a staging
set that packets write, and a bank copied from it at the first tile word of
each frame. It cuts the luma and accumulator streams into strips with the
width and height of each frame, and returns the ``pix_out`` and ``wb_out``
words in port order. Timing, back-pressure and reset are not modelled. A run
starts at the head of the streams, which is the first frame after a reset, so
that frame has k = 0. ``SAD_COLUMNS`` is a parameter of the model (even, 12 to
48, and 32 by default). A stream that ends inside a packet, a tile or a strip
is an error, and so are strip words left over after the last frame.

The model can also write a trace of every sub-block and pixel for debugging.
The README in ``model/`` shows how to run it and how to read the trace.

The model is checked by ``model/test_model.py`` (``python3 -m pytest model``,
which needs pytest). It holds:

* spot checks computed by hand: the detector window around a single spike,
  step flags beside one- and two-code edges, the zero-vector and scan-order
  tie rules and vectors at the corners of the search range for N = 12, 32
  and 48, the number of strips a tile for N = 12, 32, 34 and 48, the
  confidence clamps, knot interpolation and blend rounding at one half, and
  the dither phase and saturation;
* packet parsing: a dropped word, a repeated address, ignored addresses and
  bits, the staging set kept across frames, and the tile marks;
* a plain per-pixel reading of the Function section, written as loops over
  the formulas, compared with the model on one tile with history at N = 32,
  and at N = 12 and 48 with sub-blocks moved by vectors that only that N
  reaches, such as dx = -21 and 23 at N = 48;
* a rerun of every committed case against its expected outputs, at the N of
  its set.

Case files
~~~~~~~~~~

Each case is a folder ``tests/cases/NAME/``. Every ``.hex`` file holds one
word per line in hex, most significant digit first, with leading zeros, no
prefix and no comments, so ``$readmemh`` reads it directly. No file holds
more than 65,536 words.

.. list-table::
   :header-rows: 1

   * - file
     - bits
     - content
   * - ``tile_in.hex``
     - 30
     - the tile stream, packets included
   * - ``luma_in.hex``
     - 64
     - the luma stream
   * - ``acc_in.hex``
     - 76
     - the accumulator stream
   * - ``pix_out.hex``
     - 36
     - the expected pixel stream
   * - ``wb_out.hex``
     - 38
     - the expected write-back stream
   * - ``tile_mark.hex``
     - 4
     - one digit for each word of ``tile_in.hex``, given below
   * - ``counts.hex``
     - 32
     - five lines: the number of words in ``tile_in``, ``luma_in``,
       ``acc_in``, ``pix_out`` and ``wb_out``
   * - ``README.txt``
     -
     - what the case contains

.. list-table:: Tile marks
   :header-rows: 1

   * - digit
     - word
   * - 0
     - a packet word: a header, a write, or a dropped word without the tag
   * - 1
     - the first word of a tile other than the first tile of a frame
   * - 2
     - the first word of the first tile of a frame
   * - 3
     - any other tile word

Generation
~~~~~~~~~~

``python3 model/gen_cases.py`` writes every case in about five seconds. It is
deterministic, with a fixed seed for each case, and ``--columns N`` generates
the cases for another ``SAD_COLUMNS``. The committed cases are for N = 32,
and for N = 48 in folders of their own, which are described under
`Cases at 48 columns`_. ``make cases`` writes both sets.

Each case is a synthetic video sequence of 10-bit YCbCr frames, 32 W pixels
wide and 16 H high. The frames are windows of a larger scene that pans from
frame to frame. The scene contains regions of full-range texture, low-contrast
texture, luma bands with one- and two-code steps along rows or columns, luma
plateaus, chroma bands, texture in one chroma component only, slow ramps,
flat areas and areas at full luma. Some regions get fresh noise of one or two
codes in every frame. In some frames of the reset cases every component is
also raised or lowered by a few codes, so that x - acc_mc is not 0 in areas
without noise and a change of k reaches the outputs there.

The streams are built as the DMAs would send them:

* the tile stream holds each frame's packet and tiles, with the halo outside
  the frame padded by repeating the edge pixel;
* the luma strips are the previous frame's output luma (``Y_out[11:4]``) and
  the accumulator strips its write-back, both padded by repeating the edge
  pixel of the previous frame, whose size can differ from the current one;
* before the first frame of a case the luma strips carry the pattern
  (5 row + 3 column) mod 256 and the accumulator strips random values, which
  cannot reach the outputs because k is 0 in that frame;
* in the last frame of ``onetile`` the accumulator strips of the left half
  are replaced by values near the top of the range (Y 16,380 to 16,383, Cb and
  Cr 4,092 to 4,095), which the previous write-back cannot hold.

In ``vectors`` the scene is a mosaic of 8 x 8 cells of the region types
above. From the second frame on, every 16 x 16 sub-block is copied from the
previous frame's input at its own offset (dy, dx), with edge pixels repeated
outside the frame, and some sub-blocks get one or two codes of luma noise.
The offsets are drawn so that every dy from -8 to 8 and every dx from -N/2 to
N/2-1 comes up in turn. Cb and Cr are fresh random values in every frame, so
x - acc_mc is large in both chroma components of nearly every pixel and a
change of k by one changes the output. The Cb and Cr thresholds are 65,535 in
this case, which leaves flatness to luma.

The generator runs the model frame by frame to obtain the strips of the next
frame, then runs it once more over the whole case to count the events below.
It checks that the tile marks it wrote agree with the model's parse.

Each reset case names the staging registers whose reset values it must show
and the writes that the staging set held when the reset came. For each of
these registers (for the knots, each gain table as a whole), the generator
runs the model again with that register's writes placed in front of the first
packet, as if the reset had kept them. It fails unless the output of the
first two frames, the part that the bench checks in full, changes, and it
fails when a register is shown by no case.

Cases
~~~~~

Frame sizes are given as W x H, in tiles and sub-block rows. An odd H ends
with a half-height tile row.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - content
     - testbench use
   * - ``workload``
     - 3 of 6 x 4
     - textured and banded content panning by (3, -5) and then (-2, 6), the
       second and third frames with history
     - sustained run, its tile-interval figure and the intervals across frame
       boundaries
   * - ``stalls``
     - 3 of 3 x 3
     - mixed content panning by (-8, -16) and then (8, 15)
     - random bubbles and back-pressure on all five streams, and the traffic
       interrupted by a reset
   * - ``onetile``
     - 4 of 1 x 2
     - one tile a frame, sized by the reset values, with history and new
       knots, thresholds or shifts in every frame
     - each output held off for more than a tile across tile and frame
       boundaries (design review R2)
   * - ``widths``
     - 1 x 4, 12 x 2, 2 x 1
     - size changes between frames, and a frame of a single half-height row
     - window writes at one and at 12 tiles wide (R4), half-height rows (R6)
   * - ``packets``
     - 4 of 2 x 2
     - frame 0 writes every register, with ignored addresses and bits,
       frame 1 sets ``scene_cut`` and new thresholds, frame 2 writes only
       ``scene_cut`` = 0, and frame 3 writes only ``dither_phase``, twice
     - staging set and banks (R1), scene cut (R12)
   * - ``malformed``
     - 2 of 2 x 2
     - a word without the tag before each header
     - dropped words (R7)
   * - ``restart``
     - 2 of 2 x 3
     - a first packet that writes every register and an empty second packet
     - the traffic sent after each reset
   * - ``reset_header``
     - 1 x 2, 2 x 2, 2 x 2
     - an empty first packet, a second packet that writes the size and every
       knot, and a third that writes every register
     - the traffic after a reset on a header, and the packet that the next
       reset cuts in its middle
   * - ``reset_middle``
     - 3 of 2 x 3
     - a first packet that writes the size, a second that writes thresholds,
       shifts and tables 0 and 2, and a third that writes every register
     - the traffic after a reset in the middle of a packet, and the packet
       that the next reset cuts at its last word
   * - ``reset_last``
     - 1 x 2, 2 x 2, 2 x 2
     - a first packet that writes only ``dither_phase``, a second that writes
       size, ``flat_threshold_y``, ``dither_phase`` and tables 1 and 3, and a
       third that writes only ``dither_phase``
     - the traffic after a reset on the last word of a packet, and a frame
       for the next reset to cut with the outputs held
   * - ``vectors``
     - 9 of 3 x 3
     - a vector for each sub-block, new chroma in every frame, and new
       thresholds, shifts and knots in every frame: each bank gets two sets of
       random knots, each followed by its complement (255 - K)
     - every vector component as the best candidate, every bit of every knot
       of both banks at both values, strips written while the blend reads

The cases of release 1.1 are described under `Dither bypass (release 1.1)`_.

The three reset cases run on a scene of texture, luma plateaus and bands,
chroma bands and texture in one chroma component. The registers that they
leave at their reset values through their first two frames are these:

.. list-table::
   :header-rows: 1

   * - case
     - reset values shown
     - staging set before the reset
   * - ``reset_header``
     - ``frame_width``, ``frame_height``, ``dither_phase``, the three
       thresholds and ``confidence_shift``
     - the first packet of ``restart``
   * - ``reset_middle``
     - ``dither_phase``, ``scene_cut``, tables 1 and 3
     - writes 1 to 24 of the third packet of ``reset_header``
   * - ``reset_last``
     - ``frame_width``, ``frame_height``, ``flat_threshold_cb``,
       ``flat_threshold_cr``, ``confidence_shift``, ``scene_cut``, tables 0
       and 2
     - the third packet of ``reset_middle``

Each third packet writes every register with a value other than its reset
value. Its order puts the registers that the next case shows first, and the
word that the next reset takes on E0 writes one of them: ``scene_cut`` (write
22 of 44) in ``reset_header`` and ``frame_width`` (write 44) in
``reset_middle``.

Events
~~~~~~

The generator counts how often each event below occurs and prints the counts
for every case. It fails when a case misses an event that the case needs, when
an event is missed by every case, when a ``dither_phase`` value from 0 to 15
is used by no frame, or when a value of dy or dx is the best vector of no
sub-block. For the cases at N = 32 it also fails when one of the 1,152 knot
bits below is not reached. The confidences that a case reaches follow the
SADs, so with another N this is only printed (1,124 bits at N = 48).
Detector, gain and blend events are counted only in frames in which the gain
is in use (with history and without a scene cut), because elsewhere they
cannot reach the outputs. Search events are counted only in sub-blocks in which at least one
pixel has k above 0, for the same reason. In the names below, P stands for y,
cb or cr.

.. list-table::
   :header-rows: 1

   * - event
     - counted for
     - needed by
   * - ``flat_P``, ``non_flat_P``
     - pixels whose gradient energy of component P is at or below, or above,
       its threshold
     - ``workload``
   * - ``at_threshold_P``
     - pixels whose gradient energy of component P equals its threshold
     - ``workload``
   * - ``only_P``
     - non-flat pixels where component P alone is above its threshold
     - ``workload``
   * - ``step_h1``, ``step_h2``, ``step_v1``, ``step_v2``
     - pixels with a horizontal or vertical step of one or two codes
     - ``workload``
   * - ``table_0`` to ``table_3``
     - pixels that select each gain table
     - ``workload``
   * - ``confidence_low``, ``confidence_high``, ``confidence_between``
     - sub-blocks whose confidence before the clamp is below 0, above 255, or
       from 1 to 254
     - ``workload``
   * - ``knot_half``
     - pixels whose knot interpolation rounds at exactly one half
     - ``workload``
   * - ``tie``
     - sub-blocks whose second-best SAD equals the best
     - ``workload``
   * - ``zero_tie``
     - sub-blocks where the zero vector wins a tie against a candidate earlier
       in scan order
     - ``workload``
   * - ``first_tie``
     - sub-blocks where a tie goes to the first candidate in scan order
     - ``workload``
   * - ``dy_min``, ``dy_max``, ``dx_min``, ``dx_max``
     - sub-blocks whose vector has dy = -8 or 8, or dx = -N/2 or N/2-1
     - ``stalls``
   * - ``blend_half``
     - pixels whose blend rounds at exactly one half
     - ``workload``
   * - ``negative_P``, ``positive_P``
     - pixels with k above 0 and x - acc_mc below or above 0 in component P
     - ``workload``
   * - ``y_saturated``
     - pixels whose ``Y_out`` is held at 4095
     - ``onetile``
   * - ``gain_frames``
     - frames with the gain in use
     - every case
   * - ``half_tiles``
     - half-height tiles
     - ``stalls``, ``widths``, ``restart``, ``reset_middle``
   * - ``scene_cut_frames``, ``ignored_writes``, ``repeated_writes``
     - frames marked as a scene cut, writes to addresses outside the register
       table, and writes to an address already written in the same packet
     - ``packets``
   * - ``dropped_words``
     - words dropped where a header was expected
     - ``malformed``
   * - ``empty_packets``
     - packets without writes
     - ``restart``, ``reset_header``
   * - best and second ``dy`` and ``dx`` values
     - distinct values of dy and dx of the best vector, and of every other
       candidate whose SAD equals the second-best SAD, in sub-blocks with k
       above 0
     - every case together, best values only
   * - knot bits
     - bit b (0 to 7) of knot j of table g in bank n, at value 0 or 1, where
       a pixel of table g takes knot j with a weight above 0 and has
       ``|x - acc_mc|`` of at least 256 in some component
     - every case together

Cases at 48 columns
~~~~~~~~~~~~~~~~~~~

The derivative of release 1.5 (``SAD_COLUMNS`` = 48) has a set of cases of
its own, written by ``python3 model/gen_cases.py --columns 48`` into folders
named ``wide_NAME``. The README of each folder states that it was generated
at 48 columns. The set follows the 32-column one case for case, and each case
needs the same events as its namesake. The generator takes about 11 seconds
for it.

Every frame is at least two sub-block rows high, because the windows take
the first three strips of the next frame before its first tile, and these
are full-height strips only in such frames. The luma windows keep the tile
rate in every frame only from 13 tiles wide (specification, Derivative of 48
columns, Luma windows). The workload is 12 tiles wide, which keeps 1,296
cycles in its three frames, while a longer sequence of frames 12 tiles wide
settles at 1,312. A frame of 12 x 4 takes 31,104 tile words, and three of
them would not fit the 65,536 words that the testbench holds for a stream.
The workload therefore has one frame of two tile rows between two of one, and
its row start falls in a frame with history. The same three frames 13 tiles
wide would not fit either.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - change from the case at 32 columns
   * - ``wide_workload``
     - 12 x 2, 12 x 4, 12 x 2
     - the regions of ``workload`` at twice their column positions, so that
       every kind of content lies in the wider frames, and the same pans
       with history in the second and third frames
   * - ``wide_stalls``
     - 3 of 3 x 3
     - pans by (-8, -24) and then (8, 23), the corners of the search range
       at 48 columns
   * - ``wide_widths``
     - 1 x 4, 12 x 2, 6 x 3
     - frames one, 12 and six tiles wide, the last with a half-height row,
       in place of the frame of 2 x 1
   * - ``wide_malformed``
     - 2 x 2, 2 x 2, 1 x 2, 1 x 4, 1 x 12, 2 x 2
     - four frames added behind the two of ``malformed``, below
   * - ``wide_onetile``, ``wide_packets``, ``wide_restart``,
       ``wide_reset_header``, ``wide_reset_middle``, ``wide_reset_last``,
       ``wide_vectors``
     - as at 32 columns
     - only the search range, and the reset cases name the ``wide_`` cases
       in their descriptions

In ``wide_vectors`` the offsets are drawn from dx = -24 to 23, and every
value of dx is the best vector of some sub-block with k above 0 in the set.
The word counts of the set are these:

.. list-table::
   :header-rows: 1

   * - case
     - ``tile_in``
     - ``luma_in``
     - ``acc_in``
     - ``pix_out`` and ``wb_out``
   * - ``wide_workload``
     - 62,259
     - 10,752
     - 43,008
     - 49,152
   * - ``wide_stalls``
     - 18,194
     - 4,800
     - 19,200
     - 13,824
   * - ``wide_widths``
     - 30,293
     - 6,400
     - 25,600
     - 23,552
   * - ``wide_onetile``
     - 5,307
     - 2,304
     - 9,216
     - 4,096
   * - ``wide_packets``
     - 10,427
     - 3,072
     - 12,288
     - 8,192
   * - ``wide_malformed``
     - 29,490
     - 7,488
     - 29,952
     - 15,360
   * - ``wide_restart``
     - 8,110
     - 2,560
     - 10,240
     - 6,144
   * - ``wide_reset_header``
     - 6,565
     - 2,112
     - 8,448
     - 5,120
   * - ``wide_reset_middle``
     - 12,167
     - 3,840
     - 15,360
     - 9,216
   * - ``wide_reset_last``
     - 6,507
     - 2,112
     - 8,448
     - 5,120
   * - ``wide_vectors``
     - 54,797
     - 14,400
     - 57,600
     - 41,472

The strip streams are longer than at 32 columns because a tile row takes
W + 2 strips instead of W + 1.

The four frames added to ``wide_malformed`` reach two events that only occur
at 48 columns. Frames 2 (1 x 2) and 3 (1 x 4) each follow a run of dropped
words, 5,376 and 4,608 of them, each the packet tag with one bit inverted.
The configuration unit spends two cycles on a dropped word, and the run has
one word for every accumulator word that the window must take before the
frame's first tile (the frame before and the three early strips). The
testbench offers all three sources at the same rate, so with any seed both
windows hold the frame's early strips before its first tile, and each ends
the one-tile row at the frame start (``row_skip`` in ``tde_acc_window`` and
``tde_luma_window``), with the frame's end in frame 2 and without it in
frame 3. Frame 4 is a scene cut of 1 x 12. Its blend runs at the tile rate
while each row of one tile needs three strips of ``acc_in``, so the
accumulator window owes more than S retirements (up to 5, for 2,807 cycles in
the ``mild`` run) and the next tile waits for ``acc_tile_room`` (511 cycles).
Frame 5 has gain, so every accumulator word of frame 4 is taken before the
last output word, which the testbench requires at the end of a case. The
generator's comment gives the same reasoning. The events were seen with a
probe in a scratch copy of the testbench, with seed 5 of the ``mild`` run
and with three other seeds of it and of the ``stalls`` run. Neither the
generator nor the testbench checks that they occur, and the coverage
measurement below is what shows it.

Testbench
---------

The self-checking testbench ``tb/tde_tb.sv`` (module ``tde_tb``) is written
from the interface document and the Function section of the specification.
It instantiates the block as ``dut``, drives the three input streams from one
case and checks both output streams against the words that the model
expects. It runs from the repository root and reads the case with
``$readmemh`` from ``tests/cases/NAME/``. It uses no DPI, writes no files and
reads no signal inside ``dut``. ``scan_en`` and ``scan_in`` are held at 0.
The bench needs a timescale of 1ns/1ps where the RTL sets none, which
``design.json`` gives.

``make bench`` runs every run through sign-off. To debug one run, the bench
can be built with Verilator alone (``--binary --timing --timescale 1ns/1ps
--top-module tde_tb`` and the files of ``design.json``) and started from the
repository root with that run's plusargs. Such a build needs models of the
three SRAM macros and of the clock-gate cell. Note that the kit's Verilog
models of the SRAM macros OR a write into the old word, so the models used
must replace the word instead, as sign-off's do.

Stimulus
~~~~~~~~

Each input stream has its own source. It raises ``valid`` with the next word
of its file and holds ``valid`` and the data until the transfer. A source
either offers a word in every cycle or draws, in each cycle in which it is
free, from its own xorshift generator seeded from ``+seed`` and the stream.
The two output sinks draw ``ready`` in the same way, or hold it low for a set
time. The bench does not use the simulator's random numbers, so a run repeats
exactly in any simulator. In the random runs a stream also starts a gap of 16
to 271 cycles with a probability of 1/1,024 in each cycle.

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - ``workload``, ``plain``, ``stalls``, ``mild``, ``hold`` or ``reset``
   * - ``+case=NAME``
     - case folder, by default the name of the test
   * - ``+seed=N``
     - seed of the stream generators, 1 by default
   * - ``+hold=NAME``
     - output held in the ``hold`` test: ``pix``, ``wb`` or ``both``
   * - ``+period_ns=T``
     - clock period, 0.658 by default

.. list-table:: Stimulus of each test
   :header-rows: 1

   * - test
     - input ``valid``
     - output ``ready``
   * - ``workload``, ``plain``
     - every cycle
     - every cycle
   * - ``stalls``, ``reset``
     - 70% of cycles, with gaps
     - 65% of cycles, with gaps
   * - ``mild``
     - 90% of cycles
     - 90% of cycles
   * - ``hold``
     - every cycle
     - every cycle, except three holds of 1,600 cycles

Around some of its resets the ``reset`` test leaves its draws, as given under
Runs.

Reset
~~~~~

Every run starts with ``rst_n`` low from time 0 for exactly 32 edges, the
minimum length, so the first rising edge is E0 (the edges are named as in the
interface document). The case is loaded after E2. On E3 every source and
sink starts at the head of its stream, and the three sources raise ``valid``
with their first words, which they hold through the rest of the reset. The
tile source therefore offers the header at F3, the first edge on which it can
be taken.

A reset in mid-traffic uses the same sequence. Words taken on E0, E1 and E2
belong to the traffic that the reset cuts off, and the output expected after
the reset comes only from the new case, so a word from those edges that the
block kept would show as a mismatch. Output words taken on those edges are
still checked against the old case, and the handshake values sampled there
are not judged. After every reset but the first, the bench prints how many
words each stream took on E0 to E2.

The ``reset`` run reloads the cases ``restart``, ``reset_header``,
``reset_middle`` and ``reset_last`` after its resets, by fixed name. The
derivative of 48 columns reads a copy of the bench in which their names
start with the prefix that ``+reset_cases`` gives (At 48 columns, below), so
that it is judged against its own streams; a prefix with no such folders
fails the run at the first reset that loads one.

A source can also wait for F2 to raise ``valid``. Its first word is then
offered from F3 on and never before, which is how one reset of the ``reset``
run starts all three sources.

Between two cases the bench can also go on without a reset. After the last
output word of one case, every stream continues at the head of the next, as
the DMAs do with the next frame.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - when
     - rule
   * - output data
     - every transfer on ``pix_out`` and ``wb_out``
     - the word equals the next expected word of that stream, each stream
       counted on its own
   * - extra words
     - every transfer after the last expected word of a stream
     - none may occur
   * - completion
     - after the last expected word of both streams, at the end of a run and
       before a case that follows without a reset
     - every input word has been taken, and 2,000 more cycles with both
       ``ready`` high bring no transfer
   * - quiet in reset
     - edges E3 to F2
     - ``tile_in_ready``, ``luma_in_ready``, ``acc_in_ready``,
       ``pix_out_valid`` and ``wb_out_valid`` are 0
   * - reset judged
     - F3 of every reset, and the end of the run
     - the quiet check was applied on exactly 32 edges, and every reset
       applied was judged
   * - first transfer
     - edge F3
     - ``tile_in_ready`` is 1 and the header is taken
   * - strips held
     - E3 up to the edge that takes the first tile word
     - ``luma_in_ready``, ``acc_in_ready``, ``pix_out_valid`` and
       ``wb_out_valid`` are 0
   * - output held
     - every edge from F3 of the first reset, except E3 to F2
     - a word that was offered and not taken is offered again, unchanged
   * - known values
     - every edge outside reset
     - no handshake output is X or Z (four-state simulators only)
   * - tile interval
     - ``workload``
     - at most 1,296 cycles
   * - frame interval
     - ``workload``, first tile word of every frame but the first
     - at most 1,296 cycles after the first word of the tile before, plus two
       cycles for each packet word in between
   * - outputs held
     - resets with an output held in the ``reset`` run
     - both outputs stop at the same word count, the multiple of eight
       aimed at
   * - watchdog
     - while output words are expected
     - an output transfer within every 20,000 cycles, and no run over
       400,000 cycles

Each mismatch is printed with the cycle, the stream, the word index, and the
expected and received words in hex and by component. A run stops after eight
mismatches on either stream. Its last line is ``BENCH PASS`` only when every
check held, and ``BENCH FAIL`` otherwise or when the watchdog ends it.

Every run prints ``FIGURE cycles N``, the cycles from F3 of the first reset to
the last expected output word. The ``workload`` run also prints
``FIGURE tile_interval_cycles N``, the longest interval between the accepted
first words of two consecutive tiles of one frame, found from
``tile_mark.hex`` as a mark 1 that follows a mark 2 or 1. With every input
valid, an interval above 1,296 cycles means that the block held
``tile_in_ready`` low inside a frame, and the run fails.

The frame interval applies the same throughput across a frame boundary, with
an allowance of two cycles for each packet word, which covers a parser that
takes packet words every other cycle. A frame's first tile word waits for its
bank only until the frame two before has left the blend. At a width of six
tiles that happened long before, so a longer wait shows a bank that was freed
late or by the wrong frame.

Runs
~~~~

A run is named after its plusargs. Sign-off appends ``+period_ns=0.658`` to
each of them. The cycles are those of ``FIGURE cycles`` on the current RTL.
Together the twelve runs take 4.2 s in the sign-off's Verilator build, and
the longest (``reset``) takes 1.2 s.

.. list-table::
   :header-rows: 1

   * - plusargs
     - stimulus
     - covers
     - cycles
   * - ``+test=workload +case=workload``
     - every input valid and every output ready
     - sustained throughput and its figure, the frame interval, activity
       for power, the detector, gain and blend events of the case
     - 47,550
   * - ``+test=stalls +case=stalls +seed=1``
     - random bubbles and back-pressure on all five streams
     - vectors at the corners of the search range, half-height rows
     - 36,672
   * - ``+test=stalls +case=stalls +seed=2``
     - as above, another draw
     - as above
     - 35,460
   * - ``+test=stalls +case=widths +seed=3``
     - random bubbles and back-pressure
     - frames one and 12 tiles wide and a single half-height row (R4, R6)
     - 33,339
   * - ``+test=hold +case=onetile +hold=pix``
     - ``pix_out_ready`` held low for 1,600 cycles three times
     - a held output across tile and frame boundaries with one-tile frames,
       buffers and banks kept while in use (R2, S2)
     - 10,504
   * - ``+test=hold +case=onetile +hold=wb``
     - ``wb_out_ready`` held the same way
     - as above
     - 10,504
   * - ``+test=hold +case=onetile +hold=both``
     - both held together
     - as above
     - 10,504
   * - ``+test=mild +case=packets +seed=4``
     - 90% valid and ready
     - staging set and banks (R1), scene cut (R12), ignored and repeated
       writes
     - 12,730
   * - ``+test=mild +case=malformed +seed=5``
     - 90% valid and ready
     - words without the tag dropped before a header (R7)
     - 6,943
   * - ``+test=reset +case=stalls +seed=6``
     - random, with eight resets in mid-traffic
     - reset edges and restart, resets in a packet, with full output FIFOs
       and with the sources starting at F2, the reset values of the staging
       set (R7, R11, S3)
     - 122,446
   * - ``+test=plain +case=restart +verilator+rand+reset+2 +verilator+seed+7``
     - every input valid and every output ready, from a random start
     - reset from random register and memory contents
     - 9,569
   * - ``+test=plain +case=vectors``
     - every input valid and every output ready
     - every vector component as the best candidate, every knot bit of both
       banks, a new configuration in every frame, strips written while the
       blend reads, also across two half-height strips
     - 58,217

The holds of the ``hold`` runs start when the sink has received word 1,000,
2,560 and 3,072 of the held stream (with ``both``, of ``pix_out``). In
``onetile`` every tile is a frame of 1,024 words, so the first hold spans the
end of a frame, the second starts in the middle of a tile and the third at the
first word of a tile. Each hold is longer than the 1,296 cycles of a tile,
while the inputs stay valid.

The ``reset`` run goes through the resets below in order, each of exactly 32
cycles, and loads the next case after E2 of each. The last column gives the
words that the current RTL takes on E0 to E2, as the run prints them.

.. list-table::
   :header-rows: 1
   :widths: 6 50 16 28

   * - reset
     - E0
     - case loaded
     - words taken on E0 to E2
   * - 1
     - 648 words into the eighth tile of ``stalls`` (the second tile of its
       second frame), on an edge that takes a ``tile_in`` word
     - ``restart``
     - ``tile_in`` 2, ``pix_out`` 3, ``wb_out`` 3
   * - 2
     - after ``pix_out`` word 3,584 of ``restart``, in its second frame, on an
       edge at which ``pix_out`` offers a word that the sink does not take
     - ``restart``
     - ``pix_out`` 1, ``wb_out`` 3
   * - 3
     - the header of the frame after ``restart``, once ``restart`` has been
       checked to its end and every stream has gone on at the head of
       ``reset_header``
     - ``reset_header``
     - ``tile_in`` 2
   * - 4
     - write 22 of the 44 writes of the third packet of ``reset_header``
     - ``reset_middle``
     - ``tile_in`` 3
   * - 5
     - the last write of the third packet of ``reset_middle``
     - ``reset_last``
     - ``tile_in`` 3
   * - 6
     - ``pix_out`` held with 32 words in each output FIFO (full where the
       FIFOs hold 32 words), in the first tile of the
       third frame of ``reset_last``
     - ``restart``
     - ``wb_out`` 3
   * - 7
     - ``wb_out`` held with 32 words in each output FIFO (full where the
       FIFOs hold 32 words), in the second tile of
       ``restart``
     - ``restart``
     - ``pix_out`` 3
   * - 8
     - an edge that takes an ``acc_in`` word after ``pix_out`` word 4,096 of
       ``restart``, with every source waiting for F2 to raise ``valid``
     - ``restart``
     - ``tile_in`` 2, ``acc_in`` 3, ``pix_out`` 1, ``wb_out`` 1

The output of ``restart`` after reset 2 and after reset 8 is checked to its
end, and so are the first two frames of each reset case. In release 1.1 the
run goes on with resets 9 and 10 (see `Dither bypass (release 1.1)`_).

From the first word after reset 2 until reset 3, every input offers a word
in every cycle. Before resets 4 and 5 the tile source stops at the header of
the third packet until both outputs have delivered every word of the first
two frames. Every input then offers a word in every cycle up to the reset, so
E1 and E2 can take the words after the one on E0 (at reset 3 the header
keeps the port busy on E1, and E2 takes the first tile word).

For resets 6 and 7 the output that is ahead waits for the other, and both
stop at the same word count, the next multiple of eight, and are held for
1,600 cycles, longer than a tile. The blend begins a word of eight pixels
only with eight credits free (specification, ``tde_blend``), so a hold from
another count would leave both FIFOs short of 32 words by that count modulo
eight. One cycle before E0 the other output is made ready in every cycle, so
it takes a word on each of E0 to E2 while the held one keeps its word. The
bench cannot see inside the block. A copy of it with a probe on the FIFO
pointers counted 32 words in each FIFO before E0 of both resets, on the RTL
of release 1.0.1. In releases 1.1, 1.4 and 1.5, whose FIFOs hold 39 words, the
same holds leave 32 words in each, so there the FIFOs are not full at these
resets (a hold from a count one above a multiple of eight would fill them).

Not checked
~~~~~~~~~~~

The bench does not check:

* scan shift and ``scan_out``;
* rules that cannot be seen at the ports, such as the fixed blend latency, a
  search that never waits for a window write, or a blend read that never
  waits, other than through the tile interval of the ``workload`` run;
* that ``ready`` does not depend on ``valid`` in the same cycle;
* resets shorter than 32 cycles;
* the reset value of a single knot apart from the rest of its gain table;
* frame sizes beyond those of the cases (at most 12 tiles wide, and 4
  sub-block rows high at 32 columns or 12 at 48), a ``frame_width`` or ``frame_height`` of 0, and
  ``SAD_COLUMNS`` other than 32 and 48;
* how far ahead the strips are taken, beyond their being held until the first
  tile word after a reset;
* the tile interval of narrow frames and half-height rows, which the random
  runs exercise without a figure;
* a write DMA that waits for one stream to lead the other, and a reset with
  both FIFOs full in releases 1.1, 1.4 and 1.5, whose held outputs leave 32 of
  their 39 words filled (Runs, resets 6 and 7).

A ``luma_in`` word taken on E0 to E2, which none of the bench's resets has,
and a reset in a packet while tiles of the frame before are still in the
block, which the bench avoids by holding the tile source at the packet, are
covered by the reset cases under Own checks. The waiting write DMA and the
scan shift in mid-traffic are covered by the stream cases there, on the RTL
alone. No test resets the block with both FIFOs of 39 words full, and none
runs a functional cycle between the end of a shift and the reset after it.
No test holds a stream while ``acc_in`` is fed from ``wb_out``, where the
design review of the output FIFOs found that a DMA waiting for a lead hangs
in frames one tile wide (interface, Output streams).

At 48 columns
~~~~~~~~~~~~~

The derivative's design description runs the same twelve runs on its own
cases (``wide_*``), and gives the ``reset`` run ``+reset_cases=wide_``.
The testbench reloads the four reset cases by fixed name, so at 48 columns
that run was judged against 32-column streams from its first reset on and
failed. Commit 1a9aabf changed 12 lines of the testbench, all for a prefix
of those names that ``+reset_cases`` gives (empty by default), and nothing
else. The 72 runs of the six earlier configurations (``tde``,
``tde_dither``, ``tde_1600``, ``tde_spare``, ``tde_spare_dither`` and
``tde_low_power``) printed the same lines with the changed testbench as in
the clean-checkout runs of commit cd7a28d, apart from the simulator's own
closing lines (path, line of ``$finish`` and run time). With
``+reset_cases=none_`` the ``reset`` run fails at its first reset
(``tests/cases/none_restart/counts.hex missing``, ``BENCH FAIL``).

The sign-off command refuses a pending row for its lock check (``the lock
can't be left open``), so with that commit every configuration ended in
SIGNOFF FAIL on the lock, and so did CI. ``tb/tde_tb.sv`` is therefore
again equal to its locked copy, and the change stands as
``tb/reset_cases.patch`` (the diff of commit 1a9aabf under a header that
says why). For the derivative alone, make applies it with no fuzz to a copy
of the bench in ``build/tde_wide/bench/`` and the design description names
that copy, as the ECO configurations name their patched bench; the copy
equals the testbench of commit 1a9aabf byte for byte. A testbench whose
lines around the change differ stops that step: with one reload line
edited, ``patch --fuzz=0`` failed 2 of 4 hunks and exited 1. Once the
locked copy is renewed from commit 1a9aabf, the change goes into
``tb/tde_tb.sv`` and the patch goes.

With all twelve runs, on the cases of commit bca25e5, the function checks
of sign-off pass at 48 columns: every run, 100% of the lines (1,125) and of
the branches (378), and 26 of 30 mutants with 20 of 20 in control logic. The
runs take 7.2 s together. The reset cases under Own checks load the
configuration's own cases too (``+case_prefix``) and pass at 48 columns, on
the RTL and on the final netlist. ``make check-search-retire WIDE=1`` proves
the search's retirement property at 48 columns, and the section Surviving
mutants at 48 columns gives the answer to each survivor.

Random start
~~~~~~~~~~~~

Every assertion of the RTL is switched off while its unit's registered reset
``reset_n_q`` is low, and also until one cycle after the unit has seen that
reset low. A scan shift leaves the state undefined, so from the first edge
with ``scan_en`` at 1 the checks stay off until the next reset has been seen. From a random start ``reset_n_q`` can be 1 beside a random
count, and ``disable iff`` reads the values after the clock edge, so a check
armed by ``reset_n_q`` alone judged the random state at the first edge. On the
RTL before this guard (commit 55e01a8), seeds 21, 22 and 23 of the
``restart`` run stopped there, on the search unit's 1,296-cycle check, the
tile buffer's check of late writes and the configuration unit's check of bank
release. The guard is code of the checks only: synthesis of the RTL with it
gives the netlist of release 1.0 byte for byte, and with the scan shift term
added it still gives the netlist of release 1.0.1 byte for byte.

``make check-restart`` runs the ``restart`` case from 16 random start states
of the design, with every register and memory of ``tde`` drawn from the seed
and the bench as it declares itself. The seeds are listed beside the check in
``checks/checks.mk``: 7, 21, 22, 23 and 101 to 112. All 16 pass on the RTL in
about 15 seconds, and CI runs them. ``make check-restart-netlist`` runs the
same seeds on the synthesized netlist with the kit's cell models, about 4
minutes a seed, and is not part of CI or ``make checks``. Its run on the
netlist of release 1.0.1 passed all 16 seeds (2026-12-24, 13 minutes on six
cores). ``make check-restart-fault`` removes the guard from the search unit
and sees seed 21 fail.

The sign-off bench's own build (Verilator, ``+verilator+rand+reset+2``) of the
guarded RTL was also run by hand with Verilator seeds 7 and 21 to 35, and every
run passed. That run is not repeated by any make target.

Surviving mutant
~~~~~~~~~~~~~~~~

Sign-off's mutant draw leaves one survivor, in the full sign-off run of the
routed block and again in a run of the function checks alone
(``--only lock,design,bench,coverage,mutants``) on commit 55e01a8, which
caught 29 of the 30 mutants drawn over all modules and 20 of 20 in control
logic. The survivor inverts bit 0 of ``block_last_column`` where
``retire_amount`` in ``tde_search`` selects it by ``search_buffer``
(``rtl/tde_search.sv``, line 275). Bit 1 and the same select in
``strip_retire_row`` are left as they are.

No input sequence can show this mutant at the ports, and no test is added
for it. A tile has four sub-blocks, or two in a half-height row, and they are
loaded into the two sub-block buffers in turn from buffer 0. The last
sub-block of every tile is therefore searched from buffer 1, and
``block_last[0]`` is only ever loaded with 0. A retirement needs
``block_last`` of the buffer in the search, so ``retire_amount`` is nonzero
only while ``search_buffer`` is 1 and the inverted bit is never used. Frame
width, the last tile column, back-pressure and resets do not change this.
Sign-off's equivalence proof of the mutant does not finish within its time
limit, which is why it stays a survivor instead of being replaced.

A copy of the RTL with the mutant passes all twelve runs. In the same runs a
probe on the retirement of the unchanged RTL counts 200 retirements, each from
sub-block buffer 1. Inverting the whole select instead
(``!block_last_column[search_buffer]``), which swaps the retirement of one
strip and of S strips, fails all twelve runs.

``make check-search-retire`` proves the property behind this with
SymbiYosys, by k-induction on smtbmc with z3. It reads ``tde_search`` from the
RTL in a wrapper that leaves every input free, the reset included, and asserts
that after a reset ``retire_d`` is never high while ``search_buffer`` is 0.
Four invariants carry the induction. While the loader is busy, its target
buffer equals bit 0 of the sub-block number, and it is 0 while the loader is
idle. Until a sub-block has been written into buffer 0, that buffer is neither
loaded nor searched, and after that its ``block_last`` is 0. The clock gates
are passed through, because the registers behind them hold pixel data only.
The SAD columns and the compare unit are stubs with free outputs, and the
unit's own assertions are removed when it is read. Nothing is claimed before
the first reset. The proof takes about a second.

``make check-search-retire-fault`` runs the same proof with the target buffer
stated as bit 1 of the sub-block number. It passes only when the proof fails
with a counterexample, and on the frozen RTL the solver finds one at step 35,
once the first sub-block of a tile has been loaded, in about 40 seconds.

Surviving mutants at 48 columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With all twelve runs the derivative's mutant draw catches 26 of 30 and 20 of
20 in control logic, and leaves four survivors. Three are answered by proofs
that the mutant changes no output, and one stays a survivor:

- bit 2 of the constant 5 inverted in the subtraction of the luma window's
  ``wrap()``, in the wrap of ``retire_macro + 1`` (group 1) that the term of
  ``retire_amount`` for macro 3 compares. ``make check-luma-wrap WIDE=1``
  proves from a reset that ``retire_macro`` stays below 5, so the
  subtraction is taken only for 5, which gives 0 against the mutant's 4,
  neither of which is 3;
- ``block_last_column[0]`` inverted in the search's retirement, proved
  unreachable at 48 columns as at 32 by ``make check-search-retire
  WIDE=1`` (section Surviving mutant);
- the room of the accumulator window's write queue of macro 2 held at 1.
  ``make check-acc-queue WIDE=1`` reads the window and the blend together
  and proves that the blend never reads one memory in two cycles running,
  so that queue never holds two pairs and its room is always 1;
- bit 1 of the count of the write queue of macro 1 held at 1 in every
  cycle. This mutant changes ``acc_in_ready``: a copy of the window with it,
  run beside the design in the twelve runs, differed first on that output
  in every run. The testbench compares data and judges ready timing only
  through the workload's tile interval, which the mutant does not lengthen,
  and the window's assertion ``one_strip_end``, which fails on it, is not
  part of the mutant check's RTL. No case or proof answers it.

Each proof has a fault run in ``make check-faults WIDE=1`` that states a
wrong property and must find a counterexample.

Own checks
----------

These checks cover the targets that sign-off does not measure. Each is a
script in ``checks/`` with a make target of its own, and ``make checks`` runs
all of them to the end. A check prints what it measured, ends with a line
``PASS`` or ``FAIL``, and exits non-zero on ``FAIL``. A missing, unreadable or
incomplete input, an unparsed line, a crash or a time-out of the tool that it
runs is a failure. Simulations and timing sessions leave their logs under
``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - target
     - measures
     - limit
     - source of the limit
   * - ``check-vt-mix``
     - share of SLVT cells among the standard cells
     - at most 35%
     - requirements, Targets (Vt mix)
   * - ``check-blend-latency``
     - cycles from each tile-buffer read of the blend to its first and
       eighth pixel in the output register
     - fixed, L+7 at most 20
     - specification, Blend pipeline
   * - ``check-fanout``
     - loads of every register output, reset tree aside
     - at most 32
     - requirements, Targets (high-fanout registers)
   * - ``check-stage-balance``
     - data path delay of the worst setup path into each blend stage
     - at least 55% of the period (362 ps at 658 ps, 344 ps at 625 ps)
     - requirements, Targets (stage balance)
   * - ``check-clock-tree``
     - insertion delay and skew of ``clk`` at both corners, and the spread of
       the port registers around the mean arrival
     - spread at most 5% of the period (32.9 ps at 658 ps, 31.25 ps at
       625 ps)
     - design review, R14; specification, Speed grade of 1.60 GHz
   * - ``check-floorplan``
     - outline, utilization, macros, channels, pin edges, routing layers and
       scan chains of the placed design and the flow's settings
     - see below
     - requirements, Physical; specification, Clock, reset and modes
   * - ``check-scan-shift``
     - a shift through every chain of the final netlist
     - every chain delivers its pattern after its length
     - requirements, Verification and sign-off
   * - ``check-xcheck``
     - unknown values on the control outputs after reset, in four states
     - none
     - requirements, Verification and sign-off
   * - ``check-search-retire``
     - a proof that the search unit retires luma rows only while it searches
       sub-block buffer 1
     - proved by k-induction
     - this document, Surviving mutant
   * - ``check-views``
     - the hand-off abstract against the layout's pins and supply shapes, and
       every port of the timing models at SS and FF against the routed
       block's own timing with the same constraints
     - every pin in place, every port within 2 ps
     - integration notes, Hand-off views
   * - ``check-drop-in``
     - a grade's abstract (outline and every pin's shapes) and pin order
       against the committed views of release 1.0.1; only with ``GRADE``
     - identical
     - specification, Speed grade of 1.60 GHz
   * - ``check-spares``
     - every spare island's mix against the settings, each spare fixed, and
       in the base each gate's output open and its inputs on its island's
       ties; the farthest standard cell from an island; only with
       ``SPARES``, and on a metal-only change without the free test
     - the mix of the settings, at most 35 um
     - specification, Spare cells
   * - ``check-reset-cases``
     - the output after a reset whose E0 takes a ``luma_in`` word, and after
       a reset in a packet while the frame before is still in the block, on
       the RTL, and on the final netlist with
       ``check-reset-cases-netlist``
     - every output word as the model gives it
     - interface document, Reset
   * - ``check-stream-lead``
     - releases 1.4 and 1.5 only: a write DMA that serves one output stream
       until it leads the other by 27 or by 31 words, then the other, on the
       RTL
     - both leads reached, every output word as the model gives it, no hang
     - interface document, Output streams
   * - ``check-scan-traffic``
     - a scan shift of 600 cycles in mid-traffic with the design's checks on,
       a reset, and a frame after it, on the RTL
     - no check fires, every output word after the reset as the model gives
       it
     - interface document, Scan
   * - ``check-wb-loop``
     - at 48 columns only: frames of one to six tiles, two tile rows,
       4 x 4 and 12 x 2 with ``acc_in`` fed from the write-back of the
       frame before, every output word against the model, and the tile
       intervals
     - every output word as the model gives it, no stall
     - integration notes, Release 1.5
   * - ``check-luma-wrap``
     - at 48 columns only: a proof that the luma window's retirement of
       macro 3 is the same with bit 2 of the wrap's constant inverted in
       group 1
     - proved by k-induction
     - this document, Surviving mutants at 48 columns
   * - ``check-acc-queue``
     - at 48 columns only: a proof that the blend never reads one
       accumulator memory in two cycles running, so the write queue of
       macro 2 always has room
     - proved, and a pair seen waiting in a cover run
     - this document, Surviving mutants at 48 columns

By default the layout checks read ``build/tde/``: the placed DEF
(``3_place.def``) for the floorplan, and the final DEF, SPEF and netlist
(``6_final.def``, ``6_final.spef``, ``6_final.v``) for the others. Each input
is a make variable (``VT_MIX_DESIGN``, ``FANOUT_DESIGN``,
``STAGE_BALANCE_DEF``, ``CLOCK_TREE_SPEF``, ``FLOORPLAN_DEF``,
``SCAN_SHIFT_NETLIST`` and so on), so a check can be pointed at another
database. The timing sessions read the kit's LEF and NLDM Liberty, the DEF,
the mode func constraints (``FUNC_SDC``) with the clock propagated, and the
SPEF, and take the period from those constraints. With ``GRADE=1600`` every
check reads the grade's layout in ``build/tde_1600/`` and its constraints
``constraints/func_1600.sdc``, and leaves its logs under
``build/checks_1600/``.

Vt mix
~~~~~~

``checks/vt_mix.py`` counts the instances of a netlist or DEF by the suffix
of their master (``_SL``, ``_L``, ``_R``). Macros are not standard cells, and
tap, fill and decap cells are left out of the count because they carry no
logic. The share is by count, not by area or leakage.

Blend latency
~~~~~~~~~~~~~

The harness ``checks/blend_latency_tb.sv`` instantiates ``tde`` on the RTL,
with the kit's models of the memories and clock gate, and drives the
``workload`` case with every input valid and both outputs ready. It takes the
cycle in which ``u_tile_buffer.blend_read`` is high as the read, and counts
each cycle in which ``u_blend.pixel_valid`` is high as the next pixel in
read order, eight to a read. L is counted from the cycle of the read to the
first cycle in which the pixel is held in the output register, the same count
as the RTL's own assertion. The check fails unless every read gives the same
L, the eighth pixel follows at L+7, L+7 is at most 20, every read delivers
eight pixels and every output word leaves the block.

The latency is measured without back-pressure. Reads under back-pressure are
only delayed at issue, before the tile-buffer read, and this check does not
measure them.

High-fanout registers
~~~~~~~~~~~~~~~~~~~~~

``checks/fanout.py`` reads a netlist or DEF with the kit's LEF and Liberty in
OpenROAD. For every output of every register it counts the input pins and
output ports on its net, and follows buffers and inverters to the loads
behind them, so a register that drives a buffer tree is counted by the leaves
of the tree. That count is judged, and the direct count is printed beside it.
The reset tree is left out by name (``reset_n`` and every ``reset_n_q``), and
``scan_en`` is a port, not a register. The ten largest are listed. Whether the
cloned registers are equivalent is left to sign-off.

Stage balance
~~~~~~~~~~~~~

``checks/stage_balance.py`` takes the stages from the RTL: each
``u_blend.stageN_*`` group of ``rtl/tde_blend.sv``, and the accumulator read
register ``u_acc_window.acc_read_pixel`` that feeds stage 2, because design
review R10 names it as a blend read stage. At the slow corner in mode
``func``, it reports the worst setup path into the D pins of each stage and
judges its data path delay, which is the data arrival less the clock arrival
at the launching register or memory. A stage that has no register in the
layout fails. Scan inputs, the fast corner and hold are not looked at.

Clock tree
~~~~~~~~~~

``checks/clock_tree.py`` times the routed database at the slow and fast
corners and reads the arrival of the rising clock edge at every register
clock pin. Clock gates and memories are left out, as they are no sinks of the
register tree. Insertion delay and skew are given from the late arrivals. The
registers on port paths are those in the first level of registers behind the
stream inputs, ``rst_n`` and ``scan_in``, and ahead of the stream outputs and
``scan_out``. Each is taken midway between its
early and late arrival and compared with the mean of all registers, which is
the reference of the port budgets. The check fails when any is more than
5% of the period read from the constraints from that mean, or when no buffer drives a register clock pin. The
constraints set no limit on clock-path slew, so slew is not judged.

Floorplan
~~~~~~~~~

``checks/floorplan.py`` reads the placed DEF, the kit's LEF, and
``flow/settings.tcl`` through ``tclsh``. It is the CI check of the floorplan
and scan targets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - rule
   * - outline
     - die height over width 1.6 within 1%, and ``aspect`` 1.6 in the settings
   * - utilization
     - ``utilization`` 0.66 in the settings; the utilization at placement
       (cells, taps and macros over the core) is reported against it
   * - macros
     - the counts of ``memory_counts`` in the settings (three
       ``fakeram7_2048x39``, two ``fakeram7_256x256`` and four
       ``fakeram_256x128``, or five, two and five in release 1.5), inside the
       die, each with all signal pins on its east edge after its orientation,
       or on its west edge for the tile buffers where ``tile_buffer_edge`` is
       east
   * - channels
     - at least 6 um from each macro's pin edge to the nearest macro that it
       faces, with no cell centre in the 6 um next to the pin edge where the
       gap is under two channels; placement blockages over the channel are
       reported, and a wider gap is reported as a field
   * - fields
     - no field between the memories (``3_place_fields.txt`` of the
       placement) with cells on more than 70% of its area
   * - pins
     - ``tile_in_*``, ``luma_in_*`` and ``acc_in_*`` on the west edge,
       ``pix_out_*`` and ``wb_out_*`` on the east, ``clk``, ``rst_n`` and
       ``scan_*`` on the south
   * - layers
     - signal, clock and pin layers of the settings at most M7, and no signal
       net routed on M8 or above where the DEF holds routing
   * - scan
     - 16 chains, traced from each ``scan_in`` through the SI pins, buffers
       and inverters to a ``scan_out``, within one flip-flop of each other,
       with every scan flip-flop on a chain

The chains are read from the scan connections because the flow stitches them
in the netlist and writes no SCANCHAINS section. The check does not look at
the power grid, routing congestion or halos other than the channels.

Scan shift
~~~~~~~~~~

``checks/scan_shift.py prepare`` traces the chains of the final netlist, as
the floorplan check does, and counts the inversions of each: one for every
SDFH, whose QN feeds the next SI, and one for every inverter. The harness
``checks/scan_shift_tb.sv`` holds ``scan_en`` at 1, clocks at 5 ns, and shifts
a random pattern into every chain for its length plus 256 cycles, starting
from unknown. The netlist runs on the kit's cell models without specify
blocks. The LVT and SLVT cells get copies of the RVT models under their own
names in ``build/checks/``, because the kit has models of its RVT cells only.
``scan_shift.py judge`` compares each output with its input delayed by the
chain length and inverted as the trace gives, and names a chain that is
broken, inverted or of another length. Capture, timing and the ``scan_en``
tree are not checked.

Unknown control outputs
~~~~~~~~~~~~~~~~~~~~~~~

The harness ``checks/xcheck_tb.sv`` runs the RTL in four states from unknown,
with the kit's models of the memories and clock gate, on the ``restart`` case
for 10,000 cycles with both outputs ready. From the fourth edge of reset on,
every edge is judged: ``tile_in_ready``, ``luma_in_ready``, ``acc_in_ready``,
``pix_out_valid``, ``wb_out_valid`` and the 16 bits of ``scan_out`` must be
0 or 1. Data outputs and signals inside the block are not judged. The check
judges ``scan_out`` on the RTL alone, where it is a constant 0. In the netlist
the scan stitch drives each ``scan_out[i]`` from the last flip-flop of its
chain, so there it is not a control output.

Reset cases
~~~~~~~~~~~

The testbench ``checks/reset_cases_tb.sv`` holds two resets in mid-traffic
that the sign-off testbench leaves out. It is written from the interface
document (Reset, Tile stream, Luma stream) and the specification (Clock,
reset and modes), drives the ports from the committed cases and reads no
signal inside ``tde``. Every input offers a word in every cycle and both
outputs are ready in every cycle, so each cut falls on the same edge on the
RTL and on a netlist. Each case is a run of its own (``+test=NAME``) with two
resets of exactly 32 edges. The first starts the run with the case that the
second one cuts. After E2 of each reset the next case is loaded, and from E3
on every source offers the head of its stream.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - case
     - traffic cut
     - E0 of the second reset
     - case loaded
   * - ``luma_cut``
     - ``restart``
     - the first edge that takes a ``luma_in`` word from word 1,440 on, in
       the second frame, while its tiles and their output are in flight
     - ``restart``
   * - ``packet_cut``
     - ``reset_header``
     - write 22 of the 44 writes of the third packet. The tile source does
       not wait at the packet, so both tiles of the second frame are still
       in the block.
     - ``reset_middle``

The words taken on E0 to E2 are lost. Output words taken up to E2 are checked
against the case that is cut, and every later word against the loaded case,
which runs to its end. A ``luma_in`` word that the block kept would shift
every strip after it and leave the last word of the stream untaken. In the
model a shift by one word changes 1,525 words of the second frame of
``restart``. After the packet cut the staging set must hold its reset values,
which ``reset_middle`` shows (Cases), and the frame that was cut must leave
behind neither its bank, its buffers, its strips nor its output words.

Every run checks:

* ``tile_in_ready``, ``luma_in_ready``, ``acc_in_ready``, ``pix_out_valid``
  and ``wb_out_valid`` at 0 from E3 to F2, on exactly 32 edges;
* the header taken on F3;
* ``luma_in_ready``, ``acc_in_ready`` and both ``valid`` outputs at 0 until
  the first tile word is taken;
* no unknown handshake output from F3 of the first reset on;
* every output word equal to the model's, and no word beyond them;
* every input word taken once the output is complete, and 2,000 more cycles
  without an output word;
* an output transfer within every 20,000 cycles;
* the cut itself: a ``luma_in`` word taken on E0 in ``luma_cut``, and in
  ``packet_cut`` a write of the packet taken on E0, with both outputs short
  of the 3,072 words of the first two frames of ``reset_header`` at E2.

A run ends with ``RESULT NAME PASS`` or ``RESULT NAME FAIL``.
``checks/reset_cases.py judge`` reads the log and exit status of each run.
It fails a case when the line of the words taken on E0 to E2, the line of the
packet write (``packet_cut``), the summary or the verdict is missing, when
the cut is not the one described, and on any message of the simulator or the
RTL after the first reset.

``make check-reset-cases`` runs both cases on the RTL of the configuration
(release 1.0.1, or release 1.4 with ``LOW_POWER=1``), in four states from
unknown with the fixed memory models and the kit's clock-gate model, in about
five seconds. ``make check-reset-cases-netlist`` runs them on the final
netlist (``CHECK_FINAL_NETLIST``) with the kit's cell models and without
specify blocks, as the scan shift does, in about 15 seconds. ``make checks``
runs the netlist check only with ``LOW_POWER``, on the final netlist of
release 1.4. Both cases also passed on the final netlist of the base of
release 1.3, which has the same ports.

.. list-table::
   :header-rows: 1

   * - design
     - ``luma_cut``
     - ``packet_cut``
   * - RTL of release 1.0.1
     - pass
     - pass
   * - RTL of release 1.4
     - pass
     - pass
   * - final netlist of the base of release 1.3
     - pass
     - pass
   * - final netlist of release 1.4
     - pass
     - pass

All four took the same words at the cuts and the same cycles, 18,052 for
``luma_cut`` and 19,959 for ``packet_cut``. In ``luma_cut`` E0 to E2 took
three words on each of the five streams. In ``packet_cut`` they took writes
22 to 24 and three words on each output, and 1,882 of the 3,072 output words
of the cut frames had left the block by E2.

Both fault copies (Fault runs) change a reset only after the first one,
because the run starts from unknown and a register without its reset would
fail on an unknown output instead. The sign-off testbench's ``reset`` run,
run by hand in the simulator, passes the copy of the luma window and stops on
the copy of the configuration at its first reset in mid-traffic.

Stream cases
~~~~~~~~~~~~

The testbench ``checks/stream_cases_tb.sv`` holds two cases that the
sign-off testbench leaves out, each a run of its own. It is written from the
interface document (Output streams, Scan, Reset) and the specification
(``tde_stream_out``), drives the ports from the committed cases and reads no
signal inside ``tde``. Every input offers a word in every cycle, and every
output word is compared with the model's.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - run
     - case
     - what it does
   * - ``+test=lead +lead=27``, ``+lead=31``
     - ``reset_last`` (three frames of one, two and two tiles)
     - After a reset of 32 edges the write DMA serves one stream at a time.
       It holds ``pix_out_ready`` at 1 and ``wb_out_ready`` at 0 until
       ``pix_out`` has taken the lead in words more than ``wb_out``, then the
       other way round, and so on. A stream that has delivered the whole case
       frees the other. The run fails when no port transfers for 5,000
       cycles.
   * - ``+test=scan``
     - ``scan_frame`` (one frame of 2 x 2)
     - After a reset of 32 edges the frame runs with full-rate sources and
       both outputs ready. 1,500 cycles after the reset ``scan_en`` goes to
       1 for 600 cycles with ``scan_in`` at random, then to 0, and a reset of
       32 edges starts on that edge. The case is then sent again from its
       head and its whole output is checked. Output words from the first
       shift edge to F2 are not judged, and any message of the design's
       checks after the first reset fails the run.

``make check-stream-lead`` runs both leads and belongs to releases 1.1, 1.4
and 1.5, whose FIFOs hold 39 words. For release 1.1 ``make eco-checks`` runs
it on the patched copy's RTL, and its fault run on that RTL at 32 words.
``make check-scan-traffic`` runs in every configuration. At 48 columns the cases are ``wide_reset_last`` and
``wide_scan_frame``. Neither is run on a netlist.

On releases 1.1 and 1.4 each lead run takes 13,832 cycles, reaches its lead in both
directions and delivers 5,120 words on each stream. With the frozen depth of
32 words (``TDE_OUTPUT_DEPTH=32``) both hang: at lead 27 with ``pix_out`` at
80 words and ``wb_out`` at 54, where 54 mod 8 = 6 allows a lead of 26, and at
lead 31 with ``pix_out`` at 31 and ``wb_out`` at 56, where 31 mod 8 = 7 allows
25. The scan run takes 7,834 cycles at 32 columns and 7,648 at
48. At 32 columns no output word has left the block when the shift starts,
so only the run at 48 columns (400 words of each stream out) compares output
from before the shift. On the fault copy whose checks stay armed through the
shift (Fault runs) the run stops on
``u_acc_window.read_complete`` (507 messages), ``no_collision``,
``retire_complete`` and ``u_gain.result_order``.

Memory models and reset messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL simulations use the kit's fakeram models, copied into
``build/checks/models/`` with the write fixed to replace the word, because the
kit's models OR a write into the old word. In a four-state run an assertion
that a reset term disables can fire at the first edges, while that term is
still unknown. Messages up to the end of reset are therefore listed and not
judged, and every message after it fails the check.

Fault runs
~~~~~~~~~~

``make check-faults`` runs every check once on a bad input. It passes only
when each fails with the message that names its fault. The layout faults
damage copies of the current layout in ``build/checks/faults/``, so they need
the placed and final databases.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - bad input
     - expected failure
   * - vt mix
     - ``tests/cases/checks/vt_mix_slvt_heavy.v``, 4 SLVT cells of 10
     - SLVT share 40.0%
   * - blend latency
     - a copy of ``tde_blend.sv`` that delays ``pixel_valid`` by seven more
       registers
     - L+7 = 21
   * - fanout
     - ``tests/cases/checks/fanout_buffered.v``, a register that drives 33
       gates through two buffers, beside a reset register that drives as many
     - one register output over 32 loads
   * - stage balance
     - the final DEF with the D pin of every stage 6 register moved to its
       own QN
     - stage 6 under 362 ps
   * - clock tree
     - the final DEF with the ``pix_out_valid`` register clocked straight
       from the ``clk`` port
     - that register far from the mean
   * - floorplan
     - the placed DEF with the first memory turned from FN to N
     - its pins not on the east edge
   * - scan shift
     - the final netlist with the SE pin of one scan flip-flop tied to 0
     - a broken chain
   * - unknown outputs
     - a copy of ``tde_stream_out.sv`` without the reset of
       ``wb_out_valid``
     - ``wb_out_valid`` unknown in reset
   * - search retirement
     - the proof with the loader's target buffer stated as bit 1 of the
       sub-block number
     - a counterexample to that invariant
   * - views
     - the abstract with ``tile_in_valid`` moved by 0.48 um, and the SS model
       with the late arc of ``pix_out_valid`` made 10 ps slower
     - the pin and the arc named
   * - drop-in
     - the grade's abstract with ``tile_in_valid`` moved by 0.48 um, and its
       pin order with ``tile_in_valid`` swapped with its neighbour
     - the pin and the first entry of the order that differ
   * - reset cases
     - a copy of ``tde_luma_window.sv`` whose port register fills in a reset
       after the first and stays full, and a copy of ``tde_config.sv`` that
       keeps its bank flags through such a reset
     - ``luma_cut`` with no output word after the reset, and ``packet_cut``
       after the first frame of ``reset_middle``, each stopped after 20,000
       cycles without an output transfer
   * - stream lead
     - releases 1.4 and 1.5 only: the RTL with ``TDE_OUTPUT_DEPTH=32``, the
       depth of the frozen releases
     - both lead runs hung, no port transfer for 5,000 cycles
   * - scan traffic
     - copies of the nine units whose checks stay armed through a scan shift
       until the next reset
     - the checks that fired, ``u_gain.result_order`` named at 32 columns and
       ``u_acc_window.read_complete`` at 48

Dither bypass (release 1.1)
---------------------------

Release 1.1 adds ``dither_off`` (register 0x06, bit 4) to the routed block of
release 1.0.1 as a functional ECO. The sources of release 1.0.1 stay as they
are, and two patches in ``eco/`` change a copy of them: ``10_rtl.patch`` the
RTL, and ``20_verification.patch`` the model, its tests, the case generator
and the testbench. ``make eco-cases`` applies both to ``$(ECO_DIR)/src``,
regenerates every case there and writes ``$(ECO_DIR)/design.json``, whose
runs read the copy's cases. The cases of release 1.1 are therefore not
committed.

Model and its tests
~~~~~~~~~~~~~~~~~~~

The model keeps ``dither_off`` as a staging register of its own. A write to
0x06 sets ``dither_phase`` from data bits [3:0] and ``dither_off`` from bit
[4]. A run starts with the bit clear, as after a reset, and the bit is copied
into the bank with the rest of the staging set. In a frame whose bank has it
set, the dither value is 8 for every pixel. The trace gives the bit in its
frame record.

``model/test_model.py`` adds these tests:

* the write: both fields from one write, 0x10 alone, bits [15:5] ignored, and
  writes to 0x05 and 0x07 leaving the bit as it is;
* the banks of six one-tile frames, with the bit written, kept by an empty
  packet, cleared, kept through a scene cut, written as 0x10 alone and written
  twice in one packet;
* a run that never writes 0x06 has the bit clear in every bank, also when the
  run before it set the bit;
* the rounding at every phase: acc_new_Y of 0, 1, 2, 3, 5 and 6 gives 0, 0,
  1, 1, 1 and 2, and 16,380 to 16,383 give 4095, the last two through the
  saturation; every acc_new_Y from 0 to 16,383 gives
  min(4095, (acc_new_Y + 2) >> 2);
* multiples of 16, which are all that a frame with k = 0 produces, give the
  same output with the bit set or clear;
* one frame with the bit set and one with it clear, both with history, against
  the plain reading of the Function section, which with the bit clear is the
  formula of release 1.0.1. ``wb_out`` is the same in both frames.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - content
   * - ``dither``
     - 6 of 1 x 2
     - ``dither_off`` set and clear in turn in both banks, as given below
   * - ``dither_reset``
     - 3 of 2 x 2
     - sent after a reset in frame 5 of ``dither``. Frame 0 writes the size,
       thresholds, shifts and tables but not 0x06, frame 1 has an empty packet
       and frame 2 writes 0x06 = 0x1D

.. list-table:: Frames of ``dither``
   :header-rows: 1

   * - frame
     - bank
     - packet
     - ``dither_off``
   * - 0
     - 0
     - every register, 0x06 = 0x12
     - 1, not visible (k = 0)
   * - 1
     - 1
     - 0x06 = 0x17
     - 1
   * - 2
     - 0
     - 0x06 = 0x07 and all four tables
     - 0
   * - 3
     - 1
     - ``flat_threshold_y`` and ``confidence_shift``
     - 0, kept
   * - 4
     - 0
     - 0x06 = 0x10
     - 1
   * - 5
     - 1
     - empty
     - 1, kept

The scene of ``dither`` is flat at full luma in its left 16 columns, with
low-contrast texture and fresh noise above the middle and luma bands below
it. Frames 1, 3 and 5 also move every component by a few codes. In frame 4
the accumulator strips of the left half are near the top of the range, as in
``onetile``, so acc_new_Y reaches 16,380 to 16,383 and ``Y_out`` is held at
4095 in 467 pixels with the bit set.

Runs
~~~~

Both cases run in the ``reset`` run (``+test=reset +case=stalls +seed=6``),
which goes on after reset 8 once ``restart`` has been checked to its end.
``dither`` also runs in the three ``hold`` runs, after ``onetile`` and a reset
without traffic. The run's output (``pix``, ``wb`` or both) is held for 1,600
cycles at words 1000, 1536 and 4096 of ``dither``. The first hold reaches from
the end of frame 0 into frame 1 and the second lies in the middle of frame 1,
both with the bit set. The third falls on the first word of frame 4, whose
bank 0 sets the bit again after frame 2 cleared it. No run is added, so the
bench keeps the twelve runs that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 6 50 16 28

   * - reset
     - E0
     - case loaded
     - words taken on E0 to E2
   * - 9
     - with no traffic
     - ``dither``
     - none
   * - 10
     - word 648 of the tile of frame 5 of ``dither``, with the tile stream held
       at the frame's packet until frames 0 to 4 have left the block
     - ``dither_reset``
     - ``tile_in`` 2, ``acc_in`` 3

At reset 10 ``dither_off`` is 1 in the staging set and in both banks. The
output of frames 0 to 4 of ``dither`` and of all of ``dither_reset`` is
checked. Frame 5 only loads bank 1 before the reset, and its output is
checked in the ``hold`` runs instead.

The bench takes the folder of the cases from ``+cases=DIR/`` (by default
``tests/cases/``), and ``eco/design.py`` adds the copy's folder to every run.
On the patched RTL the ``reset`` run takes 155,864 cycles instead of 122,446,
and each ``hold`` run 25,626 instead of 10,504. In the bench check of the
working build on 2026-12-24, with a layout run beside it, the twelve runs
took 10.1 s in the sign-off's Verilator build, 2.3 s of them in the ``reset``
run and 1.9 s in the three ``hold`` runs.

Sensitivity
~~~~~~~~~~~

The bit reaches the output only in frames with k > 0, and there only where
acc_new_Y mod 4 is not 0, so the generator proves that each case shows it. It
runs the model twice more on the same strips, with one more write to 0x06 at
the end of every packet, which keeps the frame's phase and sets bit 4 to 0
and then to 1. It fails when ``wb_out`` changes, when a frame changes whose
gain is not in use or whose bank already had the forced value, and, in
``dither`` and ``dither_reset``, when a frame after the first does not change.
The ``pix_out`` words that change under the other value are these:

.. list-table::
   :header-rows: 1

   * - case
     - frame
     - ``dither_off``
     - words changed
   * - ``dither``
     - 0, 1, 2, 3, 4, 5
     - 1, 1, 0, 0, 1, 1
     - 0, 125, 70, 160, 175, 143
   * - ``dither_reset``
     - 0, 1, 2
     - 0, 0, 1
     - 0, 156, 231

The held outputs were seen to fail once on the RTL of release 1.0.1 with the
patched bench and cases. Each ``hold`` run passed ``onetile`` and then stopped
at ``pix_out`` word 1299 of ``dither`` (frame 1, Y 1007 for 1008).

``dither_off`` is also a register of the reset-value check under Generation.
The write 0x06 = 0x10 that the staging set held at reset 10 is placed in
front of the first packet of ``dither_reset``, and the output of frames 0 and
1 must change, which it does in frame 1. For this check the two registers at
0x06 are kept apart, each with its own bits of the write. The events
``dither_off_frames`` (frames with the gain in use and the bit set) and
``dither_off_saturated`` (pixels of such frames held at 4095) are needed by
``dither``.

Output FIFOs
~~~~~~~~~~~~

A third patch, ``30_output_depth.patch``, sets the default of the top's
``TDE_OUTPUT_DEPTH`` in the copy to 39, so that release 1.1 holds 39 words in
each output FIFO as releases 1.4 and 1.5 do. No case depends on the depth.
``make eco-checks`` runs the two lead runs of ``make check-stream-lead`` on
the copy's RTL, and both pass in 13,832 cycles. Its fault run on the same RTL
at 32 words (``TDE_OUTPUT_DEPTH=32``), which is release 1.1 without the
patch, hangs at lead 27 with ``pix_out`` at 80 words and ``wb_out`` at 54,
and at lead 31 with ``pix_out`` at 31 and ``wb_out`` at 56.

Release cases
~~~~~~~~~~~~~

Every case of release 1.0.1 comes out of the patched generator byte for byte
except ``packets``. Its frame 0 writes 0x06 = 0xFFF4 to show ignored bits,
and bit 4 of that value sets ``dither_off`` in release 1.1. Frame 1 is a scene
cut, so frame 2 is the first to show the bit, in 43 ``pix_out`` words, and
the luma strips of frame 3, which are made from the output of frame 2, change
with it. The copy's ``packets`` therefore differs from the committed case in
``pix_out.hex`` and ``luma_in.hex``, and ``wide_packets`` does the same at 48
columns. ``make eco-cases`` allows exactly these four files to differ,
requires each of them to differ, and fails on any other changed file of a
committed case. The case is kept as the model gives it. Bits [15:5] of the write
are still ignored, the patched RTL passes it, and the RTL of release 1.0.1
fails it at ``pix_out`` word 5,123.

Results and fault runs
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``design`` and ``bench`` checks were run on the patched copy with a
configuration that names its design description, and every run ended with
``BENCH PASS``. ``dither`` and ``dither_reset`` alone (``+test=plain``) and
the ``reset`` run also passed in the four-state simulator on the patched RTL.
The fault runs below were made by hand in copies, and none is a make target.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - failure
   * - RTL of release 1.0.1
     - ``reset`` run at word 1,299 of ``dither`` (frame 1), Y 1007 for 1008,
       and ``packets`` at word 5,123
   * - patched RTL with the staging bit left out of the reset
     - ``reset`` run at word 2,048 of ``dither_reset``, the first of frame 1
   * - patched RTL with both banks read from the staging bit
     - ``reset`` run at word 1,299 of ``dither``
   * - model with 7 as the bypass value, cases generated from it
     - ``reset`` run at word 1,809 of ``dither``
   * - word 2,100 of the expected ``pix_out`` of ``dither_reset`` with Y
       changed by one
     - ``reset`` run with one mismatch at that word
   * - model that ignores the bit, in the generator
     - the seven frames of the table above and the reset value of
       ``dither_off`` named as not shown

Not checked
~~~~~~~~~~~

These are not checked for release 1.1:

* the copy of the bit into bank 0 in the first frame after a reset, which has
  k = 0;
* the bit in the ``workload``, ``vectors`` or random start runs, or with
  ``SAD_COLUMNS`` other than 32;
* a reset that cuts a packet at its write to 0x06;
* the patched netlists, their equivalence and the ECO layout, which only the
  full sign-off of the ECO configuration checks.
