Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it and who worked concrete cases through it.
A second review of the plan followed later. Each finding below gives the
failing case, its severity, the fix taken into the specification (or the
reason for none), and the test or run that covers it. Bench runs are named
by their plusargs, as in the verification document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two banks written directly by packets bring back old values: a scene
       cut set in frame 10 returns in frame 12 when that packet writes only
       the dither phase.
     - serious
     - Packets write a staging set that keeps its values; the set is copied
       into the frame's bank at the frame's first tile word.
     - bench case ``packets``
   * - R2
     - Back-pressure on ``pix_out`` delays the blend of tile t into P(t+2),
       while the detector overwrites its buffer; with one-tile frames the
       next packet overwrites a bank still in use.
     - serious
     - The detector starts a buffer only after the blend releases it, and the
       parser holds ``tile_in_ready`` at a bank copy until the bank is free.
     - bench case ``onetile`` with each output held for over a tile
   * - R3
     - At N = 48, strips at 32s-16 make each tile need four strips, which
       fill all four accumulator slots.
     - serious
     - Strip s starts at column 32s-N/2, so a tile needs ceil((N+31)/32)
       strips (2 at N = 32, 3 at N = 48).
     - strip counts in the interface document; bench at N = 32
   * - R4
     - Raster-order luma strips alternate between two macros, one of which
       the search reads in every cycle, so frames narrower than 12 tiles fall
       behind.
     - serious
     - Strips are sent one 16-column group at a time, each group written
       while its macro is idle, with five slots per macro.
     - bench case ``widths`` (1 and 12 tiles wide); RTL assertion that every
       window read finds its groups complete
   * - R5
     - Accumulator pixel pairs fit only where the blend reads the third
       macro: 724 pairs per tile against 774 needed.
     - serious
     - Each pixel is written on its own when its macro is free, through a
       two-entry write register per macro.
     - figure ``tile_interval_cycles`` of the workload run; RTL assertion
       that no blend read waits
   * - R6
     - 68 full tile rows for 2,160 lines take 6.959 ms against 6.944 ms.
     - serious
     - Height is counted in sub-block rows; an odd count ends with a
       half-height tile row (6.913 ms).
     - bench cases ``stalls`` and ``widths`` (odd heights)
   * - R7
     - After a reset in mid-strip, or a lost header, the framing cannot be
       recovered in-band.
     - serious
     - Streams restart at a frame head after reset, framing is by count, and
       a first word without the tag is dropped.
     - bench reset run, with resets on a header and in a packet (cases
       ``reset_header``, ``reset_middle``, ``reset_last``); bench case
       ``malformed``
   * - R8
     - The stacked tile buffers (168 um) do not fit the 167 um band.
     - serious
     - The northern macro field starts low enough for 168 um and halos.
     - floorplan script; placement check in CI; early sign-off on the placed
       design
   * - R9
     - The SAD array at 96% local density beside a nearly empty north-east
       field.
     - serious
     - The array takes the south half east of the luma windows; the parser,
       detector and sub-block buffers move north-east.
     - placement density and global-route overflow in the run records
   * - R10
     - The read stages of the blend are too short for the 55% stage-balance
       target (312 and 272 ps against 362 ps).
     - serious
     - The word register takes the flag decode and table select; the
       accumulator read is registered after the subtraction.
     - stage-balance check on the routed database
   * - R11
     - With a two-stage reset tree, ``ready`` stays high for two cycles of
       reset.
     - minor
     - The interface gives the exact edges; port and core registers clear on
       the same edge.
     - bench reset run, every ready and valid checked around each reset,
       also with full output FIFOs and with the sources starting at F2
   * - R12
     - "Gain times the difference" with gain zero at a cut keeps the old
       scene.
     - minor
     - k weights the history and the blend multiplies by (256 - k)/256.
     - bench case ``packets`` (scene cut) and the first frame of every case
   * - R13
     - IR drop budgeted at 0.7 V; 3% at SS is 18.9 mV.
     - minor
     - Power and drop are taken at SS in the limits.
     - sign-off ``ir`` check
   * - R14
     - The output budget taken from the clock port misses by about 150 ps
       with a 350 ps tree.
     - not taken
     - Port budgets count from the mean clock arrival at the registers; the
       port registers must be clocked within 30 ps of that mean.
     - sign-off ``clocks`` and ``slack`` checks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - In a flat area all 544 SADs are 0 and the first candidate (-8, -N/2)
       wins, so history is fetched from across a one-code step and band
       edges smear.
     - serious
     - The zero vector wins every tie for best SAD; other ties keep the scan
       order.
     - specification, model and compare unit; case content with zero-vector
       ties
   * - S2
     - With one result register, a blend held by back-pressure uses the next
       sub-block's vector and gain.
     - serious
     - Four result entries per tile buffer, kept until the blend releases
       the buffer.
     - bench case ``onetile`` with held outputs, frames after the first
   * - S3
     - Whether configuration survives a reset is undefined, so a driver that
       writes only the dither phase after a reset meets a zero frame size.
     - serious
     - Reset sets every staging register to its reset value, and the
       driver's restart sequence writes every register in the first packet.
     - bench reset run with case ``restart``, and with cases
       ``reset_header``, ``reset_middle`` and ``reset_last``, whose partial
       packets show every staging register at its reset value

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - In a frame one tile wide, every sub-block reads the macros of groups 1
       and 2, so the next tile row's groups for those macros can only be
       written in the 208 idle cycles of a tile. The writer, which holds one
       group word at a time, needs 192 of them, falls behind, and the tile
       interval settles at about 1,470 cycles. The plan's claim that the
       window writes keep up from one tile up does not hold.
     - minor
     - None in this design: keeping up would need a write buffer of about a
       group per busy macro (some 12,000 flops). The specification states
       the rate for frames of two tiles and wider, which covers every
       frame size of the product (3840 pixels is 120 tiles).
     - bench case ``widths`` (frame 0 is one tile wide, judged for output
       only); workload figure ``tile_interval_cycles`` at six tiles wide

Dither bypass (release 1.1)
---------------------------

The change to register 0x06 and the stage-2 dither register was reviewed as
written for the specification and the interface document, before its RTL
patch, by a reviewer who had no part in it and read neither the RTL nor the
model. The cases worked through were the bank copy at a frame's first tile
word, a packet that writes bit 4 while the frame before still blends on the
other bank (with one-tile frames and a held output), frames that set and
clear the bit in turn, resets during a packet, during a frame and between
frames, and the rounding for every acc_new_Y from 0 to 16,383. These showed
no fault in the function.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The change put ``frame_release`` at cycle I + 6 + p, one cycle early
       against the blend table, where the last pixel is in the output
       register in cycle I + 14.
     - error
     - The specification gives I + 14 and shows that the last pixel has
       left stage 2 at the end of I + 9, before any new copy into the bank.
     - bench case ``dither`` (one-tile frames, banks set and clear in turn),
       in the ``reset`` run and with held outputs in the ``hold`` runs
   * - D2
     - "Bits [31:5] are ignored" also ignored the address field of a write
       word, which holds only 30 bits.
     - error
     - Data bits [15:5] of 0x06 are reserved and written as 0.
     - bench case ``packets`` (0x06 = 0xFFF4, release 1.1 output)
   * - D3
     - ``stage1_bank`` was not in the documents. Taking the bank from the
       sub-block registers instead would give the next frame's bit to the
       last three pixels of a frame.
     - ambiguity
     - The specification names ``stage1_bank`` and ``bank_dither_off``; the
       RTL patch reads the bit of the word's bank in stage 1.
     - bench case ``dither``, frames on both banks back to back
   * - D4
     - A driver of release 1.0.1 that writes bit 4 of 0x06 as 1 gets the
       bypass from release 1.1.
     - ambiguity
     - The interface tells drivers to write bit 4 as 0 for the output of
       release 1.0.1.
     - bench case ``packets``, whose output changes in release 1.1
   * - D5
     - "D is 8" named the matrix, and "rounds to the nearest" missed the
       saturation at acc_new_Y of 16,382 and 16,383.
     - editorial
     - The text names the dither value and the saturation at 4095.
     - bench case ``dither``, frame 4 (467 pixels held at 4095); model tests
   * - D6
     - The 0x06 row named one field, and the write rule stood apart from the
       one for 0x05.
     - editorial
     - The row names both fields, and the write rule follows that of 0x05.
     - none needed
