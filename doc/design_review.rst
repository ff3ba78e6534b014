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
       window writes keep up from one tile up does not hold. (Corrected in
       release 1.5: a tile row one tile wide also carries two accumulator
       strips of 768 words, so the interval is at least 1,536 cycles, and
       the bench measured exactly 1,536 there.)
     - minor
     - None in this design: keeping up would need a write buffer of about a
       group per busy macro (some 12,000 flops). The specification states
       the rate for frames of two tiles and wider, which covers every
       frame size of the product (3840 pixels is 120 tiles).
     - bench case ``widths`` (frame 0 is one tile wide, judged for output
       only); workload figure ``tile_interval_cycles`` at six tiles wide;
       run ``+test=workload +case=widths`` on the RTL of releases 1.0.1 and
       1.4, which prints ``tile_interval_cycles`` 1,536 for the frame of
       1 x 4 and fails on it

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

Review of the spare cells (release 1.3)
---------------------------------------

The section Spare cells of the specification (Mix, Islands, Connections,
Cost, Metal-only changes) was worked through on the trial run of the base,
its layout through global route in ``build/tde_spare``. That run is a trial,
not the final layout of the base, and no routed or extracted figure of the
base exists yet. The dither cone of release 1.1, mapped by synthesis onto the
spare types as a trial, was given to the spares by the rule of the plan
(nearest free spare of a type to the mean place of the placed pins that each
gate joins, later passes for gates that join only new gates). Its nets were
then connected in memory on the global-route database of the trial, and
static timing was read with the wires estimated from placement with the
platform's wire RC (32.3 ohm and 0.173 fF per um), before and after the
change, at SS for setup and FF for hold. The scan chains were traced in the
DEF of the trial and in the final DEF of release 1.0.1. The structure and
equivalence cases rest on the sign-off help and on the project's own
equivalence scripts, read but not run, and on one early sign-off run on the
trial's placement. Release 1.1's ECO timing report is quoted as a reference
only.

S1 (minor). The dither cone takes 26 gates and 3 flip-flops from three
islands, ``spare_c00_r05`` (31.0, 117.4 um), ``spare_c00_r05_1``
(36.4, 117.4 um) and ``spare_c00_r04`` (31.0, 99.3 um), as the plan expects.

.. list-table::
   :header-rows: 1

   * - island
     - INV
     - NAND2
     - NOR2
     - AOI21
     - OAI21
     - XOR2
     - AO22
     - flip-flop
   * - ``spare_c00_r05``
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``spare_c00_r05_1``
     - 2
     - 2
     - 2
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``spare_c00_r04``
     - 3
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1

Every pin that the cone joins lies in the input strip (x 3 to 16 um,
y 142 to 187 um) except ``u_blend.stage1_pixel[0]`` (48.4, 117.6 um), so 15
new branches are 50 um or longer. The longest is 108.7 um, from
``u_config.reset_n_q`` to ``spare_c00_r04_aoi21_0``, whose distributed RC
alone is 33 ps at SS. It is that long because the two nearer AOI21 gates had
already gone to the blend path in the same pass. The new paths meet setup
with room. ``u_blend.stage2_dither[2]`` goes from +374.8 to +164.2 ps and
``[3]`` from +251.9 to +115.6 ps (+371.0 and +263.4 ps at global route in
the trial, +226.0 and +295.5 ps in release 1.1's routed ECO). The D pins of
the three used spare flip-flops have +228.3, +103.8 and +198.9 ps. On these
paths an RVT ``SDFHx1`` in the blend drives its new branch of 74 to 80 um in
187 to 192 ps, and a NOR2 or NAND2 of an island drives 57 to 60 um back to
``stage2_dither`` in 72 to 97 ps. The plan does not say how a spare
flip-flop is chosen, since its D and QN join only new gates, and the greedy
order of the rule gives wires that a joint choice would avoid. The ECO stage
should choose the flip-flops first, at the mean place of the cone's placed
pins, and then give each pass's gates in the order that shortens the longest
wire.

S2 (serious). The plan bounds only the delay of the new gate and its wire.
The new wire also loads the existing driver, and the repair of a miss by a
cell is not allowed. ``u_config.word[4]`` is an RVT ``SDFHx1`` with one load.
Its new 58.8 um branch to ``spare_c00_r05_1_nor2_1`` raises its QN from
0.6 to 11.7 fF and its delay from 86.0 to 159.2 ps. Its existing path to
``u_config.staging_threshold[4]`` then drops from +107.8 to +10.4 ps, which
leaves little for the difference between this estimate and extracted wires.
The same
change takes ``u_config.word[17]`` from +92.3 to +36.4 ps, ``word[20]`` from
+99.6 to +39.3 ps and ``u_config.reset_n_q`` from +107.5 to +78.0 ps, and
the enable of ``u_config.g_bank[1].u_bank_gate`` from +240.7 to +207.6 ps.
The plan should count the added load against every path through each tapped
net, and should take a branch longer than about 30 um through a buffer next
to its driver. That needs islands near the drivers (S3).

S3 (serious). The plan states that a cell lies at most 21.6 um from an
island, which holds only inside the grid. The input strip holds 4,189
registers of the trial (all 271 of ``u_gain``, 1,041 of the 1,214 of
``u_config``, 597 of ``u_acc_window``, 380 of ``u_blend`` and 1,598 of
``u_search``) and no island. 20,145 of 89,552 standard cells lie more than
21.6 um from the nearest island, 14,132 more than 43.2 um, and the farthest
(``u_config.staging_knot[241]``) lies 149.5 um away. The second pass does
not help there, because the configuration registers in the upper strip
count towards grid points more than 110 um away. A change of 10 gates and
2 flip-flops in ``u_gain`` (mean place 8.6, 173.1 um) finds its nearest
islands at 76.5, 81.9 and 94.9 um, and once the dither change has used
their flip-flops, the next at 99.8 um (``spare_c01_r05``) and 118.1 um
(``spare_c01_r04``). Each hop of 100 to 120 um has 28 to 40 ps of
distributed RC alone. Scaled from the figures of S1, an RVT register or an
x1 gate would need about 150 to 200 ps for such a hop, so a change that
leaves the strip and returns would cost an estimated 300 to 400 ps. The
slack of the gain paths was not read. The same
change in ``u_search`` holds. Its control registers (mean place 154.6,
114.7 um) are 10.7 and 20.0 um from ``spare_c06_r05`` and ``spare_c06_r04``,
and its columns lie within 9.5 um (``spare_c04_r03``), so the wires stay
under about 25 um and the plan's 24 to 42 ps apply. The islands should also
stand in the input strip, for example a column at about x 9 um with a pitch
of 21.6 um over the rows of the configuration, gain, accumulator window and
blend logic, and the statement of reach should be measured on the placed
base for every unit.

S4 (none). The spare flip-flop that takes ``held_dither_off`` of bank 0,
``spare_c00_r05_sdfh_0``, is clocked at 327.7 to 383.2 ps at SS and 208.1 to
241.9 ps at FF (early to late) after the tree of the trial. The 328 registers
within 20 um arrive at 342.4 to 368.1 ps (mean 358.2 ps) at SS and 218.3 to
229.6 ps (mean 223.7 ps) at FF, taking the middle of early and late, against
355.5 and 225.0 ps for the spare. The worst hold path at FF into its D runs
from the staging flip-flop ``spare_c00_r04_sdfh_0`` through an INV and the
AO22 of the load enable and has +24.0 ps. The two flip-flops lie 18 um apart
but on branches that part at the second level of the tree, and their
clocks differ by 43 ps at FF. The other two used flip-flops have +44.1 and +57.1 ps, and
``stage2_dither[2]`` and ``[3]`` +69.5 and +46.2 ps. The plan holds here,
subject to the reading on extracted wires in step 4.

S5 (editorial). The chains of release 1.0.1 hold 1,520 or 1,519
flip-flops (24,312 in all), and those of the trial 1,523 or 1,522 (24,365),
so every chain grew by 3. The 57 spare flip-flops are not spread 3 or 4 to a
chain as the plan says. Chains are stitched by place, so chains 6 and 11 hold
13 spares each and seven chains hold none. No chain starts or ends on a
spare. The base holds 4 fewer other flip-flops than release 1.0.1,
because the register copies follow the placement.
The shift simulation traces the chains from the netlist and flushes every
chain, so it covers the spares' scan path. It does not exercise their D, and
the spare gates, whose outputs are open, are not tested at all. After the
change the QN net of a used spare also feeds gates of the cone, which the
tracer passes over because it follows only scan inputs, buffers and
inverters. The plan should give the spares per chain as measured and state
that the gates are untested until they are used.

S6 (error). The project's own equivalence step, as committed (6354807),
cannot pass on the base. ``tools/equiv/pair_layout.py`` pairs every layout
register with a register of the synthesized netlist or with the source of a
copy named ``_clone``, and otherwise stops with "register ... has no
source". The 57 ``spare_*_sdfh_*`` flip-flops of the base are scan
flip-flops with neither, so ``make equiv`` on ``build/tde_spare`` stops
there, and the CI check of the last netlist fails with it. After the
metal-only change the new registers of the resynthesized RTL
(``u_config.g_bank[0].held_dither_off`` and the others) stand in the layout
under spare names, and the step stops with "lacks 3 registers of the
synthesis". The pairing should give every free spare flip-flop, whose D is on
a tie, a twin that loads 0, and take from the ECO stage a map from each used
spare to its register. A change in the working tree, not yet committed, adds
both (a pattern for free spares and a file of pairs). It was read, not run,
and it is settled only by ``make equiv`` on the base and on the change.

S7 (minor). For sign-off's structure, equiv and rtl checks the help states
that spare cells and spare flip-flops need no entry. A spare gate has no
output net and its inputs are on tie nets, so it should not count as an
undriven net or as several drivers. A spare flip-flop whose D is tied low
holds 0 in functional mode with ``scan_en`` held at 0, and its QN reaches
only the next scan input, which the hold deselects, so equiv and rtl see a
register without a counterpart that reaches nothing compared. None of this
was run, because the checks need the final netlist, which does not exist for
the base. The one early run on ``build/tde_spare/3_place.def`` passed lock,
placement (taps only), exceptions, constrained and sdc (102,120 timed ends)
and ended SIGNOFF PARTIAL, with structure, equiv and rtl not run in that
mode. The first full run of the base should confirm that structure lists
no spare or tie cell.

S8 (editorial). Some figures of the plan do not match its table or the
trial. An island is 7.776 um of row (2.10 um2), not 7.45 um (2.01 um2), and
57 islands make the 119.7 um2 of the trial. The trial has 40 islands on the
grid and 17 added at nine grid points, not 41 and 16. The 1,026
spare cells are 1.2% of the 86,442 standard cells of release 1.0.1. The
plan's delays are for a lumped load, which leaves out half the wire's RC.
That is 20.7 ps more for the BUFx4f over 86 um and 47 ps over 130 um with
the platform's wire RC. The cost leaves out the 57 clock sinks that the
spares add to the ungated tree and the 114 tie cells.

.. list-table:: Settled
   :header-rows: 1
   :widths: 10 55 35

   * - finding
     - settled by
     - run
   * - S1
     - The strip column puts the cone's gates next to the configuration
       logic. The change takes 29 spares of four strip islands and one band
       island, no gate farther than 30.6 um from the mean of the pins it
       joins, and meets setup through the new logic by 131.8 ps (flow) with
       the rule unchanged.
     - metal-only change on the final base (``build/spare_eco``)
   * - S2
     - The stage reads setup over the whole block after the change, since a
       new branch loads the driver that it taps (specification, Metal-only
       changes, step 4). With the taps now in the strip, the block's worst
       setup moved from +19.74 to +19.70 ps (flow). No buffer is put on long
       taps.
     - metal-only change on the final base
   * - S3
     - A column of 13 islands 10 um inside the west edge of the core. No
       standard cell lies more than 32.0 um from an island (median 10.6 um),
       which ``check-spares`` holds to 35 um.
     - final base, ``make checks SPARES=1``
   * - S4
     - Hold at FF into the D pins of the used spare flip-flops is +49.9 ps
       or more on extracted wires (flow).
     - metal-only change on the final base
   * - S5
     - The specification gives the spares per chain as measured (0 to 15)
       and states that the spare gates and D pins are not tested until used.
     - final base
   * - S6
     - The pairing gives every free spare flip-flop a twin that loads 0 and
       renames used spares from the stage's list; the change's job takes
       clock gates as enables. ``make equiv SPARES=1`` and ``make eco-equiv
       SPARES=1`` prove equal.
     - final base and change
   * - S7
     - Sign-off's structure check passed on the base with no entry for the
       spares; equiv passed; the rtl check's random item failed on a copy of
       ``u_blend.blend_read_buffer``, as on release 1.0.1 (``tool:`` row).
     - sign-off of the final base, 2026-12-25
   * - S8
     - The specification now gives 7.776 um (2.10 um2) an island, the
       routed base's counts, delays with the wire's resistance, and the
       cost of the spare flip-flops' clock pins and tie cells.
     - final base

Review of the power plan (release 1.4)
--------------------------------------

The section Power of the specification (Breakdown, Plan, Memory clock gates) was worked through
before the first layout of release 1.4. It was checked against the sign-off runs of release 1.0.1
and of the base of release 1.3, the memory wrappers in ``low_power/``, and the trial layout of
release 1.4 in ``build/tde_low_power``, which reaches global route. No routed, extracted or
sign-off figure of release 1.4 exists yet. Timing was read in the flow's own sessions with the
layout constraints (``scan_en`` free), on wires estimated from placement after the tree and from
global route, at SS for setup and FF for hold. The same stages of the base and of release 1.0.1
were read the same way as a baseline. Power figures of the trial are the flow's estimate on the
base's workload activity. The scripts and benches named below were scratch files of the review,
kept outside the repository, and are not part of it.

P1 (editorial). A rerun of ``flow/power_breakdown.py`` on both sign-off runs gives the same
tables (``rerun_spare.txt``), and every figure of the specification's two tables matches them. The
savings are right. 4.09 mW x (1 - duty) gives 3.52 mW for each tile buffer, 1.57 to 1.60 mW for
each luma window and 1.31 mW for each accumulator window, 17.30 mW for the nine, and
145.14 - 17.30 = 127.84 mW. Two statements are wrong. The column "of which memories
(Liberty)" holds only the clock pins' internal power (8.19, 16.36 and 12.31 mW), while the
memories' whole Liberty power is 8.67, 17.22 and 12.78 mW. Of the SAD columns' 1.15 mW over
release 1.0.1, 0.29 mW is leakage (a quarter, not half) and the rest internal power.

P2 (minor). The attribution walk starts from every named cell, hold buffers, clock buffers and
spares included, so a synthesized gate that drives a hold buffer counts as a hold buffer. In the
base the hold buffers' unit holds 9,624 hold buffers (0.888 mW) and 2,562 logic cells such as
AO32, OAI22, FAx1 and inverters (0.436 mW). In release 1.0.1 it holds 4,403 (0.412 mW) and 858
(0.209 mW) (``attribution.py``, ``attribution.txt``). Those classes should not start the walk, so
that the logic returns to its units. A rerun of the breakdown settles it.

P3 (minor). The routed hold repair of the base added 2,853 cells (2,822 BUFx2 and 27 BUFx4 hold
buffers, 4 scan input guards), and they draw 0.232 mW in sign-off (``eco_added.py`` on the base's
``5_route.def`` against ``6_final.def``). Only that is within reach of the measure, not 0.7 mW.
The rest of the difference comes from the repairs after the tree and at global route to the
margin of 8 ps, and from the logic of P2. The saving is also fragile. With ``eco_hold_padding 0``,
``flow/eco.tcl`` still calls the full hold repair when the worst routed hold is under 8 ps, and
that repair pads every end that meets hold narrowly (3,378 ends in the base). The
base's routed layout had +8.22 ps. The trial's global-route repair already padded in the same
way, with 2,798 buffers for 208 ends under the margin (``reports/groute.log``), and no measure
touches that stage. Each end under the margin should get a buffer of its own, as the stage's loop
does for negative ends, and the plan should count at most 0.23 mW. The routed ECO log of
release 1.4 and the breakdown of its sign-off settle it.

P4 (minor). The clock tree measure has no change in the flow behind it. The trial's tree came
out at 775 buffers (784 clock buffers with the memories' own, against 1,659 in the base and 794 in
release 1.0.1, ``cell_counts.tcl``), but the record of release 1.3 shows that the size of the tree
follows the placement (1,213 buffers in a trial with only the pins placed), so another placement
can lose it. The threshold measure got its mechanism only after the trial was built
(``flow/vt_recover.tcl`` at global route, SLVT cells whose paths keep 30 ps after the swap, in
d1b6b15). The hold-critical swap that the plan also names was in the base already
(``slvt_hold_guard`` 10, 825 cells swapped there and 874 in the trial). In the trial the SLVT share
rises from 8.2% after the tree to 17.1% after global route, where the repair changed the Vt of
9,690 cells, against 17.0% in the base, so the new step has a large share to work on, but its
saving and its effect on routed setup are not measured. The plan's 123 mW rests on both
measures. The tree should be left out of the count or get a mechanism and a check, for example a
bound on the clock buffers after the tree. Sign-off's clock and leakage figures of release 1.4
settle it.

P5 (minor). The trial's estimate first read 145.80 mW, because ``flow/power_estimate.tcl`` looked
for the gate as the memory's clock driver, where the layout puts the BUFx12f. The working tree's
script now walks back through the buffer and reads 128.50 mW on ``5_1_grt.odb``. The base's
activity names only 237,429 of the trial's 338,951 pins, and the 35,043 unnamed gates without
activity draw 11.68 mW from propagated activity (``power_estimate_split.tcl``, ``split_sum.py``).
The combinational group reads 15.9 mW against 12.4 mW in the base's own estimate. The same
estimate of the base with the activity of its unnamed gates left out reads 160.00 mW instead of
146.10 mW, so the trial's figure is probably high, by an amount that is not known. It confirms
the gates' 17.3 mW, but neither the 123 mW nor the margin to the goal. Only sign-off's power of
release 1.4, on its own workload run, settles the goal. That run should also show less switching
on the read-data nets, which now hold in cycles without access where the base's run gave them a
constant.

P6 (none). Enable setup at the gate at SS is +44.5 ps at worst after the tree (accumulator
window 2, and +45.0 ps at luma window 3) and +82.2 ps at global route (luma window 3). Hold at
the enable at FF is +118.7 ps or more (``gate_timing.tcl``, ``gate_table.py``,
``out/gate_table.txt``). The gate's clock arrives 70 to 87 ps before the memory's at SS (34 to
39 ps in the ICG, 35 to 49 ps in the buffer and its wire), so it leads by two cell delays, not one
as the plan says. In the same layout the enable has 11 to 33 ps less slack than the memory's
chip enable. The gates and buffers of the accumulator windows stand 22.7 to 49.9 um from their
pins and the others within 3.3 um (``gate_places.tcl``), as the plan expects. Sign-off slack on
extracted wires settles it.

P7 (minor). The gate stands between the feed and the buffer, so each memory is clocked one ICG
delay later than the scheme of release 1.0.1 puts it, and nearly together with its neighbours.
The table gives the lead of each memory's clock pin before the mean clock of the registers that
launch into its inputs, at global route. Hold at FF into the memories is still +10.6 ps or more
after repair (base +14.7 ps, release 1.0.1 +18.4 ps). After the tree, however, 645 buffers stand
in front of the 1,240 memory inputs, against 333 in the base (445 and 132 of them from the hold
repair, ``memory_hold_buffers.tcl``). The read data gain that time (worst read setup +90.5 ps
against +68.0 ps). The cost in power is small, but the plan does not state the loss of margin.
Feeding the gated memories one level higher (``memory_clock_lead`` 3) would restore the lead, and
the enable's +82 ps leaves room for it. Sign-off hold at FF on the memory pins settles it.

.. list-table:: Lead of the memory clock before its launching registers at global route, ps
   :header-rows: 1

   * - memories
     - release 1.0.1, SS / FF
     - base, SS / FF
     - trial of release 1.4, SS / FF
   * - accumulator windows
     - 45.4 to 52.7 / 22.3 to 29.4
     - 24.1 to 45.9 / 10.5 to 22.6
     - 3.5 to 15.8 / -0.5 to 12.6
   * - luma windows
     - 40.3 to 72.8 / 27.5 to 47.2
     - 27.5 to 50.0 / 12.0 to 27.6
     - 20.0 to 30.0 / 11.9 to 25.8
   * - tile buffers
     - 46.1 to 60.7 / 26.9 to 39.7
     - 46.4 to 54.3 / 28.0 to 30.1
     - 16.5 to 21.1 / 12.5 to 16.4

P8 (none). The locked testbench passed all 15 items on the RTL of release 1.4
(``signoff run signoff/tde_low_power.toml --only lock,design,bench``, ``bench/report.json``),
its run with 8 resets in traffic among them. A second bench runs both releases side by side on
the same inputs under the locked testbench (``pair/``). Its release 1.0.1 copy returns a random
word after every edge without access, so any read of such data would reach its ports. In 14 runs,
three of them reset runs with 9 resets each (seeds 6, 11 and 12), no port differed in any cycle
after the first reset, control or data, with or without valid (``pair/pair_results.txt``). The run
from a random start state differs only at the first edge and in data without valid, and a pair of
release 1.0.1 with itself gives the same counts (1, 1 and 1,634, ``pair_control/``). The memory
enables are high in 6 to 9 reset cycles of each reset run, all within the first four cycles of a
reset, for accesses already under way, and the gates stay closed from then until the first
access after it. The four-state check passed on the RTL of release 1.4 (``make check-xcheck
LOW_POWER=1`` into ``checks/``, 10,029 edges, no unknown control output). The plan holds here.

P9 (none). A bench of one gated tile memory beside the free-running one of release 1.0.1
(``scan/tb.sv``, in the simulator) shifts for 200 cycles with random enables, writes and addresses. Both
memories see 201 clock edges, the chip enable stays low in every shift cycle and the contents
are unchanged afterwards. In 20 cycles without access the gated memory sees no edge and holds its
read data, where the kit's model makes release 1.0.1's unknown. The shift constraints hold
``scan_en`` at 1, and OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
mode the flow leaves the memories' pins untimed, as it already does for every register behind
the 1,060 other gates. Sign-off times them. The paths into a memory are the same cells and clock
in both modes, and the flow times them with ``scan_en`` free. The plan holds here, subject to the
sign-off shift mode and the chain flush on the final netlist.

P10 (none). Stage balance at global route (``stage_balance_grt.tcl``, ``stage_table.py``) is 468
to 517 ps in the trial (71.2% to 78.5%) and 423 to 559 ps in the base, against 362 ps. The gates do
not change the data delay of the read paths into stage 1 and the accumulator read, and LVT cells
and fewer hold buffers lengthen paths or leave them as they are. The largest gap of a port
register to the mean arrival after the tree is 16.0 ps in the trial (base 7.7 ps, release 1.0.1
13.9 ps, limit 30 ps). No measure touches the port registers, and the gap follows the tree. Every
measure lowers current, and the gates take 1.3 to 3.5 mW from each memory's Liberty power, beside
the memories where the base's worst drop lies (1.50% on VDD and 1.17% on VSS). The gate and its
buffer stand where release 1.0.1's buffer stood. Sign-off's ``ir`` and ``make checks LOW_POWER=1``
on the routed layout settle these.

Not checked. Nothing was routed or extracted, and no sign-off power, ir or slack run of release
1.4 was made, so every timing figure above is the flow's estimate and every power figure of the
trial an estimate on the base's activity. The memories' figures rest on their typical-only models
and are estimates as well. The shift mode was not timed, and equivalence, the gate-level
simulation, the chain flush and the clock-tree slew check were not run. The pair bench holds
``scan_en`` at 0, so it covers functional mode only, and it was run at the bench's reset length
of 32 cycles only.

.. list-table:: Open
   :header-rows: 1
   :widths: 10 12 43 35

   * - finding
     - before routing
     - action
     - settled by
   * - P1, P2
     - no
     - correct the breakdown's text, and keep named classes out of the attribution walk
     - rerun of the breakdown
   * - P3
     - yes
     - buffer only the routed ends under the margin, and count at most 0.23 mW
     - routed ECO log and breakdown of release 1.4
   * - P4
     - yes
     - leave the tree out of the count or bound it, and measure the threshold recovery on a new trial
     - sign-off clock and leakage figures of release 1.4
   * - P5
     - no
     - none in the plan
     - sign-off ``power`` of release 1.4 against 132.0 mW
   * - P6
     - no
     - state that the gate leads the memory by two cell delays
     - sign-off slack at SS and FF
   * - P7
     - yes
     - feed the gated memories one level higher, or state the loss of lead
     - sign-off hold at FF on the memory pins
   * - P8 to P10
     - no
     - none
     - sign-off ``bench``, ``ir``, ``slack`` in shift mode, and ``make checks LOW_POWER=1``

Settlement of the power review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was laid out after the three changes that the review asked for before routing, and
its first routed layout was signed off (runs of release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - finding
     - how it was settled
     - run or test
   * - P1, P2
     - The specification's tables give the memories' whole Liberty power, and a quarter of the SAD
       columns' rise as leakage. Clock buffers, hold buffers and spares keep rows of their own and
       pass no unit on, so the hold buffers' row of the base holds 9,624 hold cells (0.89 mW).
     - rerun of ``make power-breakdown`` on the three sign-off runs
   * - P3
     - The routed repair runs only where an end misses the margin, and then pads no end that meets it. It
       added 8 hold buffers and 4 scan guards (2,853 in the base). The repairs after the tree and at
       global route keep their padding (2,908 and 2,890 buffers).
     - routed ECO log and breakdown of release 1.4: 5,843 hold buffers, 0.51 mW
   * - P4
     - The tree's cause is recorded (specification, Power, Clock tree), and the flow stops after
       the tree beyond 900 buffers. The threshold step was measured on a new trial and then in the
       layout: SLVT share 2.3% at global route and in the final layout.
     - sign-off: clock network 14.36 mW, leakage 1.81 mW (17.51 and 2.58 mW in the base)
   * - P5
     - The estimate read 125.7 mW at global route and sign-off 121.16 mW, so it read 4.5 mW high.
     - sign-off ``power`` of release 1.4, 121.16 mW against 132.0 mW
   * - P6
     - The specification states the gate's lead over the memory (gate and buffer).
     - sign-off ``slack``, setup +26.6 ps at SS and hold +7.7 ps at FF over the whole block
   * - P7
     - The gated memories hang three levels above the nearest leaf (``memory_clock_lead`` 3).
     - sign-off ``slack`` at FF, every memory input among the ends that met hold
   * - P8 to P10
     - none needed
     - sign-off ``bench``, ``gatesim``, ``ir`` (1.37% and 0.99%) and ``slack`` in shift mode
       passed, and ``make checks LOW_POWER=1``


Review of the derivative of 48 columns (release 1.5)
----------------------------------------------------

The section "Derivative of 48 columns" of the specification and the rule that it adds to the
interface document were worked through before the derivative's RTL was committed, against the
requirements and the 32-column sections that it changes, without the RTL. Schedule figures came
from the plan's own counts and from a small cycle model of the windows, the search and the blend
that the review kept outside the repository. Each finding was then answered in the specification,
and the counts that it questioned were measured in the bench on the derivative's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The luma rule put a strip's right group in the macro after the left group of the strip
       before. Groups 0 to 7 then land in macros 1, 0, 3, 2, 0, 4, 2, 1, and sub-block (0,16) of
       tile 0 needs two words of macro 0 in one cycle.
     - major
     - The specification gives the mapping as an equation: group k of the sequence since reset,
       left before right, is in window k mod 5, as the RTL stores them.
     - bench runs of ``wide_workload``, ``wide_vectors`` and ``wide_stalls``, with the window's
       assertions on complete groups and read-write conflicts
   * - W2
     - The derivative takes the targets of release 1.4, whose own goal is 132.0 mW, and the plan
       gave no power at 48 columns. Scaled from release 1.4 it is about 153 mW.
     - major
     - The 132.0 mW goal is release 1.4's, the requirements set no power target, and the
       derivative's limits carry none. The specification gives the estimate of about 153 mW.
     - power of the derivative's first sign-off run
   * - W3
     - The drop budget was derived for 148 mW on the 32-column die and not restated.
     - minor
     - The specification restates it for the derivative (243 mA, about 39 M9 straps a net, near
       9 mV next to the memories, against 18.9 mV), as an estimate.
     - ``ir`` of the derivative's first sign-off run
   * - W4
     - The frame-start table had every early strip complete before cycle 0. The third
       accumulator strip can only be taken when tile W-2 retires and completes near cycle 300.
     - minor
     - The table holds measured figures: third accumulator strip at cycle 304 (308 at a row
       start), first blend at 1,020, buffer of tile 0 released at 2,134 or 2,212.
     - bench run ``+test=workload +case=wide_workload``
   * - W5
     - Two-tile frames are held by the accumulator stream, and the intervals given at widths 6, 7,
       8 and 10 did not fall with the width. A write buffer would not lift one- and two-tile
       frames and is three buffers of 6,144 bits.
     - minor
     - The accumulator bound 768 (W+2)/W cycles a tile is stated, the intervals are measured at
       every width from 1 to 12, and the write-buffer sentence is corrected. The stated rate stays
       at 11 tiles and wider.
     - ``+test=workload`` runs of cases three frames W tiles wide, generated for the measurement
       and not kept; ``wide_widths`` and ``wide_onetile``
   * - W6
     - The frame height range was given twice with two values, and a frame of one sub-block row
       would misframe every strip after the early strips.
     - minor
     - The register table gives 2 to 255 for ``tde_wide`` once, and a height of 1 is undefined
       there, as 0 is everywhere.
     - the derivative's cases hold no frame of one sub-block row
   * - W7
     - The plan put the aspect of 1.6 on the core, which gives a die of 1.591.
     - minor
     - The outline takes the aspect on the die: core 206.280 x 332.640 um, die 210.600 x
       336.960 um.
     - ``make check-floorplan WIDE=1``
   * - W8
     - The count of owed retirements had no bound. A long one-tile-wide zero-gain frame owes
       about 107 strips.
     - minor
     - A tile without gain starts only while at most S retirements are owed, so at most 2S are
       ever owed, in three bits, with an assertion. Without the bound, a zero-gain frame of 1 x 50
       stopped the output beyond the bench's watchdog under stalled outputs.
     - scratch cases of long narrow zero-gain frames in the bench and the four-state simulator;
       since commit bca25e5 the scene cut of 1 x 12 in ``wide_malformed`` (owed count up to 5,
       the blend waiting for the room)
   * - W9
     - The early strips of frame F+1 hold frame F's write-back. A source that closes that loop
       cannot offer them early in frames narrower than four tiles.
     - note
     - The specification and the interface say so; one-tile frames then take about 2,304 + 1,100
       cycles plus the DMA's turnaround (estimate).
     - ``make check-wb-loop WIDE=1``: a looped frame of one tile takes 2,452 cycles plus the
       turnaround (the estimate was too high), frames from two tiles wide lose nothing at a
       turnaround of 0, frames of two tiles from a turnaround of about 360 cycles
   * - W10
     - The cell ceiling of 212,000 does not guard the machine's fit of about 110,000, and no
       fallback was named at 48 columns.
     - note
     - The trial synthesis is read against 110,000, with the largest even column count that fits
       as the fallback. It gave 97,116 cells, so 48 stays.
     - the derivative's trial synthesis
   * - W11
     - "None above about 70%" could not be tested.
     - note
     - The floorplan check fails a field over 70% of its area in cells.
     - ``make check-floorplan WIDE=1``, and its fault run on a crowded report
   * - W12
     - Figures given twice with different values (row-start wait 1,500 and 1,350 cycles,
       lateness 757 and 755, frame spare 47,000 against about 49,300 cycles).
     - note
     - The specification gives each once, as its own count.
     - none needed
   * - W13
     - The 32-column text gave about 1,470 cycles for one-tile frames, which the accumulator stream
       bounds at 1,536.
     - note
     - Corrected in the specification, the integration notes and finding I1.
     - ``+test=workload +case=widths`` on the RTL of releases 1.0.1 and 1.4 (1,536)

The plan of the derivative itself came with these findings, each answered before or at the first
layout:

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - finding
     - failing case
     - fix
     - covered by
   * - geometry
     - At N = 48 the search covers -24 to +23 with S = 3, G = 4 and M = 5, a 640-bit window read
       with 512 bits used, six compare levels and six row copies.
     - the RTL's parameters at 48 columns (specification, Derivative of 48 columns, Geometry)
     - the twelve bench runs on the ``wide_`` cases, whose stalls case reaches dx -24 and +23
   * - accumulator windows
     - Three macros give four slots and about 1,350 cycles of wait at every row start, four
       leave the third strip of a new row about 580 cycles late.
     - five macros, six slots of 308 words, pixel i in macro i mod 5
     - workload run at 12 tiles wide, 1,296 cycles with 2 row starts
   * - frame starts
     - The three strips of tile 0 take 2,304 cycles of ``acc_in``, so tile 0's blend would end
       about 755 cycles after cycle 2,592, when tile 2 needs its buffer.
     - early strips of the next frame in both windows, zero-gain frames without accumulator
       reads, deferred retirement bounded at 2S
     - workload run (first frame after reset, frames that follow one another, row starts), the
       scene cut of ``wide_packets``, the measured starts in the specification
   * - width
     - The luma writer has only the idle cycles of the search once less than a strip ahead.
     - rate stated for frames of 13 tiles and wider, narrower frames measured over 10 to 30
       frames
     - ``+test=workload`` runs at widths 1 to 12 (scratch cases) and on ``wide_onetile`` and
       ``wide_widths``
   * - size
     - The estimate of about 106,000 cells is near the machine's fit of about 110,000.
     - trial synthesis read against the fit
     - trial synthesis, 97,116 cells
   * - memories and outline
     - 12 macros of 29,543 um2 and about 16,800 um2 of cells need a core near 209 x 335 um.
     - outline from the derivative's own trial synthesis, aspect on the die
     - ``make check-floorplan WIDE=1``: core 206.280 x 332.640 um, die 1.600
   * - floorplan
     - Five accumulator windows and the stacked tile buffers in one north row leave the blend
       a field of about 21 um at about 100% density.
     - tile buffers at the east edge, pins west, output pins below them
     - field report of the first placement, 55.8% to 60.0%, and the floorplan check's limit
   * - blend address
     - The accumulator address divides by five.
     - split over two stages; the read keeps four cycles and the blend L = 7, L+7 = 14
     - ``make check-blend-latency WIDE=1`` (14) and ``check-stage-balance`` (read at 69.7%, every
       blend stage 80.6% or more)
   * - power and drop
     - The plan gave no power or drop for the larger block.
     - estimate of about 153 mW and the drop budget in the specification
     - first sign-off: 151.0 mW, drop 1.60% on VDD and 1.42% on VSS
   * - one-tile interval
     - The 32-column documents gave about 1,470 cycles, while two strips of 768 words need at
       least 1,536.
     - corrected to the measured 1,536 (finding I1)
     - ``+test=workload +case=widths`` on the RTL of releases 1.0.1 and 1.4

Review of the output FIFOs of 39 words (releases 1.4 and 1.5)
--------------------------------------------------------------

The change of the output depth to 39 words and the blend's credits to 39 was reviewed on the
interface document (Output streams) and the specification (``tde_blend``, ``tde_stream_out``)
alone, with a cycle model of the credits, the shared store and both streams (160 runs of 6,000
cycles with random and hold-one-stream write DMAs). The lead figures, the bound of the store at
38 entries, the bound of the credits at D, the fixed blend latency and the behaviour at tile,
frame and half-height boundaries and at reset held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Frames one tile wide with ``acc_in`` fed from ``wb_out``: both streams at 1,000 words of
       a frame, the DMA serves ``pix_out`` alone and waits for a lead of 32. ``pix_out`` ends the
       frame at 1,024, a lead of 24, and the next frame's first strip needs ``wb_out`` words
       1,000 to 1,023, which the DMA holds, so nothing moves again. The same holds at the end of
       the input and for the 25 words of the frozen releases.
     - high
     - the interface document states that a stream runs ahead only by words that the block has
       to send, and that there the DMA must serve the lagging stream to the end of the frame;
       the integration notes say the same for every release
     - the review's model; the stream cases feed ``acc_in`` from the case, not from
       ``wb_out``, and do not cover it
   * - The rule for the frozen releases gave "25 at least" without stating the lead that a DMA
       must never wait for.
     - low
     - stated once: never more than 25 words, and a wait for T words hangs once the lagging
       count modulo eight is above 32 - T
     - ``make check-stream-lead-fault`` (leads 27 and 31 hang at the frozen depth)
   * - The lead rule stood in both the interface document and the specification.
     - low
     - the specification derives it and refers to the interface document for the figures
     - document
   * - Release 1.5 was not named as ``tde_wide`` where the interface document first gives it
       the FIFOs of 39 words.
     - low
     - named there
     - document
   * - "Output register" could mean the blend's stage 6 or a stream's port register.
     - low
     - none for the blend: the specification (Blend pipeline) names stage 6 (``pixel_valid``) as
       the output register of the latency; ``tde_stream_out`` now says the stream's output
       register
     - ``make check-blend-latency``
