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

Speed grade of 1.60 GHz
-----------------------

The section Speed grade of 1.60 GHz of the specification was reviewed before
the first layout at 625 ps. Its cases were worked on the routed layout of
release 1.0.1 with the grade's constraints: static timing at 625 ps and, as a
baseline on the same basis, at 658 ps (the flow's parasitics of the slow
corner at both corners, so its figures differ from sign-off's by a few
picoseconds), a change of threshold voltages in that static timing, the own
clock-tree check with the grade's constraints, and the sign-off ir check
alone with the grade's limits. None of these is a result of the grade's own
layout, which does not exist yet, and the fixes below are still to be made
in the specification.

Every derived number of the section was recomputed and is right: the inside
shares of 342, 309, 276 and 292.5 ps, 605 ps and 605 / 1.05 = 576 ps,
365 ps after a read, 31.25 ps, 343.75 ps, 7 x 625 = 4,375 ps, the loss of
16.5 ps at the reset and scan ports, the memory power of 8.43, 5.27 and
4.22 mW by either ratio, the shares of 8.1%, 19.8% and 72.1% of 86,442 cells,
the die of 52,360 um2 and the tile interval of 810 ns. No clock-gate enable
is among the 165 endpoints that fail at 625 ps, and the worst paths into the
blend stages (428 to 551 ps on release 1.0.1) stay far above 344 ps.

.. list-table:: Worst setup slack at SS, static timing of the release 1.0.1 layout
   :header-rows: 1
   :widths: 22 46 16 16

   * - ports or memory
     - worst path
     - at 658 ps
     - at 625 ps
   * - ``tile_in_valid``
     - to ``u_config.tile_in_ready``
     - +29.9 ps
     - -3.1 ps
   * - ``luma_in_valid``
     - to ``u_luma_window.word_row[4]``
     - +30.8 ps
     - -2.2 ps
   * - ``acc_in_valid``
     - to ``u_acc_window.tile_row[3]``
     - +21.3 ps
     - -11.7 ps
   * - ``pix_out_ready``
     - to ``u_stream_out.pix_lap``
     - +41.2 ps
     - +8.2 ps
   * - ``wb_out_ready``
     - to ``u_stream_out.wb_lap``
     - +33.0 ps
     - +0.0 ps
   * - ``scan_in``
     - ``scan_in[1]`` to ``u_luma_window.window_data[210]``
     - +11.1 ps
     - -5.4 ps
   * - ``rst_n``
     - to ``reset_n``
     - +74.8 ps
     - +58.3 ps
   * - ``pix_out``, ``wb_out``
     - from ``pix_out_valid`` and ``wb_out_valid``
     - +126.2, +128.0 ps
     - +93.2, +95.0 ps
   * - ``tile_in_ready``, ``luma_in_ready``, ``acc_in_ready``
     - from their registers
     - +137.7, +106.0, +126.1 ps
     - +104.7, +73.0, +93.1 ps
   * - tile buffer read
     - to ``u_blend.stage1_knot_low[25]``
     - +109.7 ps
     - +76.7 ps
   * - luma window read
     - to ``u_luma_window.window_data[100]``
     - +95.5 ps
     - +62.5 ps
   * - accumulator window read
     - to ``u_acc_window.acc_read_pixel[32]``
     - +193.4 ps
     - +160.4 ps
   * - luma window write
     - ``u_luma_window.write_left`` to ``addr_in[7]``
     - +52.1 ps
     - +19.1 ps

.. list-table:: Threshold voltages against hold, static timing of the release 1.0.1 layout at 625 ps
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - cells
     - SLVT
     - setup at SS, worst and failing ends
     - hold at FF, worst
     - hold ends below 0 ps
   * - as routed
     - 8.1%
     - -13.5 ps, 165
     - +3.5 ps
     - 0
   * - every cell on the worst path into each failing end made SLVT (988 cells)
     - 9.3%
     - -9.4 ps, 7
     - -1.6 ps
     - 1
   * - the 22 cells of the 40 worst hold paths at FF made SLVT as well
     - 9.3%
     - -9.4 ps, 7
     - -6.9 ps
     - 15

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The worst read through a memory at 625 ps has +62.5 ps (luma window
       1), so the budget of 365 ps after a read holds. The statement that
       the memories' clock lead adds to the time after a read does not hold
       on that path. The memory is clocked at 320.8 ps (late) and the
       capturing register at 296.6 ps (early) plus 21.0 ps of common path,
       a lead of -3.2 ps.
     - minor
     - The specification should count no lead for reads and say that the
       365 ps include the capturing register's setup time (51 ps at SS).
     - sign-off ``slack`` (setup, func, SS) on the grade's layout
   * - G2
     - The section gives no budget into a memory, where the lead is a cost.
       The worst such path, into the address of luma window 2, launches at
       364.7 ps and the memory captures at 278.3 ps plus 13.9 ps of common
       path, 72.6 ps earlier. It has +19.1 ps at 625 ps. The memories' setup
       and hold times of 50 ps carry no derate, because the constraints
       derate only the memories' delays.
     - minor
     - Add the budget into a memory, 605 ps less the memory's setup time less
       the lead (about 480 ps with the lead of release 1.0.1), and either
       derate the memories' checks by 10% or give the reason for none.
     - sign-off ``slack`` (setup, func, SS and hold, func, FF) on the
       grade's layout
   * - G3
     - The outputs keep at least +73.0 ps at 625 ps (``pix_out`` +93.2 ps,
       ``wb_out`` +95.0 ps), so their inside share of 276 ps holds.
     - none
     - none needed
     - sign-off ``slack`` and port budgets on the grade's layout
   * - G4
     - Five input paths fail or keep less than 10 ps at 625 ps: ``tile_in_valid``,
       ``luma_in_valid``, ``acc_in_valid``, ``wb_out_ready`` and
       ``pix_out_ready`` (first table). The section names only
       ``acc_in_valid`` and ``wb_out_ready``. The integration notes' table
       that it cites counts an end only where its own worst path starts at
       a port, which hides ``tile_in_valid`` (its end's worst path is
       internal) and ``luma_in_valid``. These paths are already mostly
       SLVT (9 of 10 cells from ``tile_in_valid``, 5 of 7 from
       ``wb_out_ready``) and carry hold buffers of 26.6, 41.5 and 31.6 ps
       at SS, so the threshold rule gains them little. The inside shares
       of the section also leave out the derate of the clock latency: the
       outside edge is the mean arrival with the late derate (352.5 ps),
       the port register is clocked with the early one (302.7 ps at
       ``u_stream_out.wb_lap``), and no common path gives the difference
       back.
     - serious
     - The specification must say how these paths close with the RTL
       unchanged (for example the logic behind the valid and ready inputs
       placed next to their pins, and the hold repair bounded on port
       paths), or state that the grade needs an RTL change. The port
       budgets should be given after the derate of the clock latency.
     - sign-off ``slack`` (setup, func, SS) on the grade's layout, which
       alone can settle it
   * - G5
     - ``scan_in[1]`` to the first stage of chain 1 has +11.1 ps at 658 ps
       (+17.7 ps at sign-off) and loses 16.5 ps, which leaves +1.2 ps at
       best and -5.4 ps in this static timing. Its path holds eight hold
       buffers (243 ps at SS) because the outside minimum is 0 and the
       register is the latest port register (24.7 ps after the mean at SS).
       ``rst_n`` keeps +58.3 ps.
     - serious
     - The specification must give this margin and how it is kept, for
       example the first stage of each chain clocked nearer the mean so that
       it needs fewer hold buffers.
     - sign-off ``slack`` (setup, func, SS, from ``scan_in``) on the grade's
       layout
   * - G6
     - The own clock-tree check with the grade's constraints finds the port
       registers of release 1.0.1 within 19.6 ps (SS) and 13.1 ps (FF) of
       the mean, against 31.2 ps, and sign-off found 24.7 and 18.9 ps on
       the same tree, so the spread holds there. The statement that the
       clock tree stage's limit of 30 ps stays below 31.25 ps does not
       protect the grade, because the flow's measure read 5.1 ps (SS) and
       5.8 ps (FF) less than sign-off's on the same tree, more than the
       1.25 ps between the two limits. The two also count 479 and 466
       registers.
     - minor
     - The stage's limit should be at most 25 ps, or the specification
       should say that only sign-off's figure settles the spread.
     - sign-off ``clocks`` (port skew) and ``make check-clock-tree
       GRADE=1600`` on the grade's layout
   * - G7
     - The sign-off ir check alone, on the layout of release 1.0.1 with the
       grade's limits (memories at 8.43, 5.27 and 4.22 mW) and the workload
       run at 625 ps, gives 146 mW and drops of 8.77 mV (1.39%) on VDD and
       6.41 mV (1.02%) on VSS, against 8.34 and 6.10 mV at 658 ps. The
       section's claim holds with more than half of the 18.9 mV left. Note
       that 146 mW is close to the 148 mW for which the grid was budgeted
       (specification, Power grid), and that the figure rests on the memories' abstract
       models and is an estimate.
     - none
     - None needed in the section. The drop that the block takes from the
       shared limit grows by 0.43 mV, which G10 covers.
     - sign-off ``power`` and ``ir`` on the grade's layout
   * - G8
     - The grade's sign-off configuration cannot run ``power`` and ``ir`` as
       written. The workload runs the clock at 0.658 ns while mode func
       signs off at 0.625 ns, and the check stops with "the workload's power
       is not known".
     - error
     - The configuration's ``[power]`` table names the workload run with
       ``+period_ns=0.625``, which the testbench takes. The ir run of this
       review was made so.
     - sign-off ``power`` on the grade's layout
   * - G9
     - Cells on hold-critical paths cannot all be kept off SLVT, and nothing
       in the flow does it. Synthesis and every repair may use all three
       flavours, and the Vt check counts only the share. The worst hold
       paths at FF are scan stitches whose launching registers are near
       the setup limit themselves (``u_search.column_first[10]`` +8.8 ps,
       ``u_detect.difference_vertical[30]`` -2.5 ps). Making the failing
       setup paths SLVT (second table) puts
       ``u_search.g_column[20].u_column.distance_q[5]`` on SLVT, and the
       scan input that it drives directly,
       ``u_search.g_group[2].window_q[86]``, then misses hold at FF by
       1.6 ps. The same change leaves SLVT at 9.3%, so the limit of 35% is
       not what binds.
     - serious
     - The specification must drop "kept off SLVT" or say how it is done,
       and state instead that hold at FF, scan stitches included, is
       repaired after the last change of threshold voltage, and that hold
       buffers on port paths come out of the port budgets (G4, G5).
     - sign-off ``slack`` (hold, func and shift, FF) on the grade's layout,
       and ``make check-vt-mix`` for the share
   * - G10
     - The grade keeps the abstract of release 1.0.1 but not its timing view
       or supply figures. The mean clock arrival, which the chip's tree
       takes as the block's insertion delay (336.4 ps at SS and 204.8 ps at
       FF on release 1.0.1), the port slacks and the drop that the block
       takes from the shared limit (8.77 mV instead of 8.34 mV on VDD in
       the ir run of G7, which leaves the chip 10.13 mV instead of
       10.56 mV) all come from the grade's own tree and layout.
     - minor
     - The specification should state that the grade has its own Liberty
       views and integration figures, and that the chip balances its clock
       and shares the drop with them.
     - the grade's hand-off views and ``check-drop-in`` on the grade's
       layout

After the review the specification was corrected for G1, G2, G4, G6, G9 and
G10, and the configuration for G8. The findings were settled on the grade's
layout with the hold margin of 8 ps
(run record *Speed grade of 1.60 GHz: closure at 625 ps*, fourth layout,
commit f7c7158), by its full sign-off run and ``make checks GRADE=1600`` in
the working build, and by static timing of that layout at 625 ps with the
flow's extraction for the ports and memories:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - on the grade's layout
     - check
   * - G1
     - worst read through a memory +53.7 ps (tile buffer 1 to
       ``u_blend.stage1_knot_low[5]``); the specification no longer counts
       a lead for reads
     - static timing; sign-off ``slack`` passes
   * - G2
     - worst path into a memory +33.5 ps (``addr_in`` of luma window 2);
       the budget into a memory is in the specification, the memories'
       checks stay without a derate, for the reason given there
     - static timing; sign-off ``slack`` passes
   * - G3
     - ``pix_out`` +113.3 ps, ``wb_out`` +107.3 ps
     - static timing
   * - G4
     - ``tile_in`` +21.3, ``luma_in`` +12.2, ``acc_in`` +17.3,
       ``pix_out_ready`` +19.0, ``wb_out_ready`` +22.4 ps at SS; sign-off's
       worst setup end is ``luma_in_data[6]`` at +14.6 ps. The grade's
       synthesis and repair at 625 ps closed them with the RTL unchanged.
     - static timing; sign-off ``slack``
   * - G5
     - ``scan_in`` +20.8 ps at SS
     - static timing; sign-off ``slack``
   * - G6
     - port registers 19.6 ps (SS), 18.2 ps (TT) and 15.9 ps (FF) from the
       mean by sign-off, 10.9 and 8.3 ps by the own check, limit 31.25 ps
     - sign-off ``clocks``, ``check-clock-tree``
   * - G7
     - 152.8 mW, 9.28 mV (1.47%) on VDD and 7.16 mV (1.14%) on VSS
     - sign-off ``power`` and ``ir``
   * - G8
     - the workload runs at 625 ps and ``power`` passes
     - sign-off ``power``
   * - G9
     - 695 SLVT cells with less than 10 ps of hold at FF moved to LVT after
       the tree and 264 kept for setup. SLVT 18.8%, hold at FF +9.9 ps in
       both modes.
     - sign-off ``slack``, ``check-vt-mix``
   * - G10
     - the grade's own views are in ``views/tde_1600/``, and its figures in
       the integration notes (Hand-off views); abstract and pin order equal
       release 1.0.1's
     - sign-off ``frozen`` and ``rebuilt``, ``check-drop-in``
