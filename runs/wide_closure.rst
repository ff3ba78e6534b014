Release 1.5: closure and hand-off
=================================

The first pass of release 1.5 (``runs/wide.rst``) left the derivative open on the testbench's
reset run and the checks that need it, on the rtl check's random item, on four surviving mutants
and on three conditions that no kept case or run had measured. This record covers the changes
that close them, the sign-off of the final layout and its hand-off. The RTL and the layout are
those of the first pass: no RTL or layout setting changed, and the working build rebuilt the same
DEF. Every run is ``make ... WIDE=1`` at 8 threads in ``build/tde_wide``, sign-off 1.6d.

Testbench reset cases
---------------------

The ``reset`` run reloads ``restart``, ``reset_header``, ``reset_middle`` and ``reset_last``
after its resets. Commit 1a9aabf starts those four names with the prefix that ``+reset_cases``
gives, empty by default, and the derivative's design description sets ``+reset_cases=wide_``
for its ``reset`` run (``flow/design.py``, which also stops if one of the four folders is
missing). The change is 12 lines of ``tb/tde_tb.sv`` and nothing else in the testbench. The
ECO copy's verification patch, which also edits the testbench, was rebased onto it, and its
patched testbench carries the same change as before.

The twelve runs of each of the six earlier configurations were run with the changed testbench
(``signoff run CONFIG --only design,bench``) and their logs compared with those of the
clean-checkout run of commit cd7a28d, leaving out the simulator's own closing lines (path and
line of ``$finish``, run time):

============================== ====== ===============================
configuration                  runs   lines that differ
============================== ====== ===============================
``tde``                        12     none
``tde_dither``                 12     none
``tde_1600``                   12     none
``tde_spare``                  12     none
``tde_spare_dither``           12     none
``tde_low_power``              12     none
============================== ====== ===============================

A run that names reset cases that do not exist fails. The derivative's ``reset`` run with
``+reset_cases=none_`` stopped at its first reset::

    14373: reset at tile_in word 8039, pix_out word 4608
    %Warning: tests/cases/none_restart/counts.hex:0: $readmem file not found
    14376: tests/cases/none_restart/counts.hex missing or line 1 out of range
    BENCH FAIL

With ``+reset_cases=wide_`` the run passes, and so do the derivative's gate-level runs of it, its
coverage and its mutants, all in the sign-off configuration with all twelve runs in the design
description (below).

The lock check now fails on ``tb/tde_tb.sv`` in every configuration. A pending row for it
stopped the sign-off command before any check::

    SIGNOFF ERROR: signoff/pending: *:lock:files: the lock can't be left open

so the change stood in ``signoff/pending`` under the project's own key ``bench-lock``, and each
configuration ended in SIGNOFF FAIL on the lock alone. CI failed on the same check for the same
reason, so this state could not land (and the CI run on record also stopped at 734 s with no
space left on the device).

Commit 699c268 puts the testbench back to its locked copy and keeps the change as
``tb/reset_cases.patch`` (the diff of commit 1a9aabf with a header). For ``WIDE=1`` make applies
it with ``patch --fuzz=0`` to ``build/tde_wide/bench/tde_tb.sv``, which equals the bench of
commit 1a9aabf byte for byte, and the derivative's design description names that copy, as the
ECO configurations name their patched bench. The row ``bench-lock`` is gone; the released
configurations read the locked bench again. With one reload line of the bench edited, the patch
step failed 2 of 4 hunks and exited 1. Once the locked copy is renewed from commit 1a9aabf, the
change moves into ``tb/tde_tb.sv`` and the patch file goes.

Kept cases at 48 columns
------------------------

Commit bca25e5 adds four frames to ``wide_malformed``, so that kept cases reach what only
scratch cases had reached: two one-tile frames after long runs of dropped words, whose first row
ends at the frame start after early strips in both windows (``row_skip``), and a scene cut of
1 x 12 in which the accumulator window owes more than S retirements (up to 5) and the blend
waits 511 cycles for ``acc_tile_room``. The verification document (Cases at 48 columns) gives
how the frames reach these events. The 32-column cases are unchanged byte for byte, and ``make
eco-cases`` with and without ``SPARES=1`` passes.

=============================== ================================ ==============================
figure                          first pass (eleven runs)         now (twelve runs)
=============================== ================================ ==============================
bench                           11 of 12 runs passed             12 of 12, 7.2 s together
lines                           99.6% (1,121 of 1,125)           100% (1,125)
branches                        98.9% (374 of 378)               100% (378)
mutants, all                    26 of 30                         26 of 30
mutants, control                20 of 20                         20 of 20
=============================== ================================ ==============================

Survivors
---------

The same four mutants survive with all twelve runs (``build/signoff/tde_wide/mutants``). Three
are answered by proofs in the style of ``make check-search-retire`` (SymbiYosys, from a reset,
in ``make checks WIDE=1`` with a fault run each in ``make check-faults WIDE=1``), and one stays a
survivor:

.. list-table::
   :header-rows: 1

   * - mutant
     - instance
     - answer
   * - 3, ``rtl/tde_luma_window.sv`` line 43, bit 2 of the constant 5 inverted in the
       subtraction of ``wrap()``
     - the wrap of ``retire_macro + 1`` (group 1) in the term of ``retire_amount`` for macro 3
       (read from the mutated netlist of the check: the subtraction's output is compared with
       3)
     - proof, ``make check-luma-wrap WIDE=1``: ``retire_macro`` stays below 5, the subtraction
       is taken only for 5, which gives 0 against the mutant's 4, and neither is 3, so
       ``retire_amount`` of macro 3 never changes. The fault run, compared with macro 4, finds
       a counterexample at step 3
   * - 7, ``rtl/tde_search.sv`` line 286, ``block_last_column[0]`` inverted
     - the retirement's select by ``search_buffer``
     - proof, ``make check-search-retire WIDE=1`` (passed again on this RTL)
   * - 16, ``rtl/tde_acc_window.sv`` line 433, bit 1 of a write queue's count stuck at 1
     - ``g_queue[1]`` (the mutated register of the check's netlist is ``queue_count[1]``); bit 1
       is held at 1 in every cycle, not only in reset
     - **survivor, no case and no proof.** It changes an output: with a count held at 2 a pair
       waits for a read of macro 1 where the design writes at once, and ``acc_in_ready`` drops
       earlier. A copy of the window with the mutant, run beside the design on the same inputs in
       the twelve runs, differed first on ``acc_in_ready`` in every run (cycles 4,702 to 26,844),
       then on ``acc_tile_ready`` and ``frame_release``. The data written stay correct by
       reasoning (the repeated writes are pairs already written), which is not proved, and the
       testbench judges no stream's ready timing except through the workload's tile interval,
       which the mutant does not lengthen. The window's own assertion ``one_strip_end`` fails on
       it in every run, but the mutant check reads the RTL without assertions
   * - 25, ``rtl/tde_acc_window.sv`` line 405, room of the write queue of macro 2 stuck at 1
     - ``g_queue[2]``
     - proof, ``make check-acc-queue WIDE=1``: the accumulator window and the blend together,
       from a reset, every other input free. The blend never reads one memory in two cycles
       running, so the queue of macro 2 never holds two pairs and ``room[2]`` is always high. A
       cover run reaches a pair waiting for a read (step 6). The fault run, for reads two cycles
       apart, finds a counterexample at step 8, at a strip boundary

The write-back loop
-------------------

``make check-wb-loop WIDE=1`` (commit 18978c6) feeds ``acc_in`` only from words that ``wb_out``
has delivered in the frame before and compares every output word with the model run in the same
loop. No run stalled or gave a wrong output, so no RTL change followed. The last frame of each
sequence gave:

=================== ========= ===================== ================= =====================
frames (W x H)      frames    longest interval      cycles a tile,    cycles a tile,
                                                    looped            offered freely
=================== ========= ===================== ================= =====================
1 x 2               6         3,057                 2,452             2,304
2 x 2               5         2,532                 1,536             1,536
3 x 2               5         2,004                 1,297             1,297
4 x 2               4         1,476                 1,297             1,297
5 x 2               4         1,458                 1,297             1,297
6 x 2               3         1,299                 1,296             1,296
2 x 4               3         3,012                 1,845             1,845
4 x 4               3         1,616                 1,324             1,324
12 x 2              2         1,299                 1,296             1,296
=================== ========= ===================== ================= =====================

Only frames of one tile are slowed by the loop: the block asks for the next frame's first strip
word 148 cycles before the write-back of the frame's first pixel. The first pass had estimated
about 3,400 cycles. With a turnaround of T cycles from a ``wb_out`` transfer to the word being
readable (``+latency=T``, runs of ``make sim-wb-loop`` at T = 100 to 1,000), a frame of one tile
takes 2,452 + T cycles and one of two tiles the larger of 3,072 and 2,713 + T. Frames of three
tiles were held only at T = 1,000, and the others not up to T = 1,000. The longest intervals are
the same with the strips offered freely: the tile stream running ahead after reset, and the
second tile row of 4 x 4. The integration notes (Release 1.5) carry these figures.

Sign-off of the final layout
----------------------------

With the derivative's bench from ``tb/reset_cases.patch`` (commit 699c268), ``make signoff-one
WIDE=1`` on the working build (the same DEF, GDS and synthesis as below), 2026-12-25::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        15 of 15 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1123 s
    OPEN  rtl          6 of 7 items passed, 1231 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles:
            u_tile_buffer.blend_buffer_q[0] in cycle 0, [1], [2], [3] (the same four)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN tde_wide (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, faults

Its figures equal those of the run below to the last digit given (setup +18.4 ps, hold +6.3
ps, drop 1.60%, 150.99 mW, port registers 29.5 ps, 26 of 30 mutants and 20 of 20 in control
logic). The run below, with the testbench of commit 1a9aabf in place:

``make signoff-one WIDE=1`` on the working build (RTL of commit 9f5c477, cases of commit
bca25e5 read by the bench while the run started, the same DEF as the first pass), 2026-12-25::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 5 locked files are missing or changed: tb/tde_tb.sv
    PASS  bench        15 of 15 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 983 s
    PASS  equiv        6 of 6 items passed, 1064 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1233 s
    OPEN  rtl          6 of 7 items passed, 1290 s
    SIGNOFF FAIL tde_wide (not signed off): 27 passed; failed: lock; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The clean-checkout run of commit 56714ab (``runs/release.rst``, Release 1.5) rebuilt this
layout byte for byte and gave the same verdict and figures, with every committed view equal to
its rebuild. The rtl check's random item reported ``u_tile_buffer.blend_buffer_q[0]`` to ``[3]`` in cycle 0
again, the same four registers as on the first layout, which load from the register copy
``u_blend.blend_read_buffer$_DFF_P__clone2_1``. It stays a ``tool:`` row, and ``make equiv
WIDE=1`` passed again (synthesis against the RTL, and the final netlist against synthesis, both
EQUIVALENT). ``make checks WIDE=1`` on the same layout passed every own check, now with the
write-back loop and the luma window's proof, and ``make check-acc-queue WIDE=1`` passed beside
it (added to the checks later, in commit 49072e5). ``make check-faults WIDE=1`` first stopped
twice on the derivative: the stage-balance fault took a split inverter named after its
register for a flip-flop of stage 6 (commit 56714ab takes only flip-flops), and the drop-in
fault compared the derivative's own pins with release 1.0.1's views (left out at 48 columns,
commit 77ab6ec). It then ended in "every check failed on its bad input", with the new
fault runs of the write-back loop (10 mismatches), the luma window's proof (counterexample at
step 3) and the accumulator queue's proof (step 8).

======================================= =================== ====================
figure                                  release 1.5         release 1.4
======================================= =================== ====================
setup at SS, func                       +18.4 ps            +26.6 ps
hold at FF                              +6.3 ps             +7.7 ps
router and DRC violations               0                   0
static drop at SS, VDD / VSS            1.60% / 1.42%       1.37% / 0.99%
port registers from the mean, SS        29.5 ps             23.2 ps
clock latency at SS, mean at registers  340 ps              307 ps
clock skew at the registers, SS         46 ps               41 ps
clock buffers                           1,179               775
hold buffers                            8,318               5,843
SLVT share                              3.6%                2.3%
blend latency                           14 cycles           14 cycles
worst stage into the blend              69.7% (accumulator  75.2%
                                        read), 80.6% above
register fanout                         26 loads at most    28 at most
scan                                    16 of 1,822 flops   16 of 1,523 or 1,524
die                                     70,964 um2          52,360 um2
synthesized cells                       97,104              74,886
power at SS, workload run (estimate)    150.99 mW           121.15 mW
======================================= =================== ====================

Power at SS over the workload run by unit (``make power-breakdown``), against release 1.4:

=============================== =============== ===============
unit, mW                        release 1.5     release 1.4
=============================== =============== ===============
SAD columns                     27.39           19.02
luma window                     16.03           12.18
detect                          11.26           11.21
clock tree                      10.49           8.02
accumulator window              9.82            9.89
search                          9.19            7.65
tile buffer                     1.58            1.56
blend                           1.32            1.29
compare                         0.95            0.63
hold buffers                    0.74            0.51
stream out                      0.62            0.61
configuration                   0.41            0.42
spares                          0.15            0.11
gain                            0.03            0.03
ports, outside every unit       0.03            0.02
memories, given power           61.00           48.00
total                           150.99          121.15
=============================== =============== ===============

The SAD columns grow by half with the column count, and the luma window by its fifth memory. The
tree has 404 more buffers for 4,777 more sinks, with its skew bound at 34 ps (``runs/wide.rst``,
Clock tree). Leakage is 2.54 mW (1.81 mW in release 1.4).

Hand-off
--------

Commit adfb272 commits the views of ``views/tde_wide/`` (LEF, Liberty at SS and FF, the SDC of
both modes, pin order), each written in a session of its own corner, and adds them to the
sign-off configuration as ``[[rebuilt]]`` views. ``make handoff WIDE=1`` builds the GDS, the
final netlist and the SPEF at both corners into ``build/tde_wide/views/``, where they stay, as
for every release. ``doc/place_wide.png`` shows the placement with its memories, fields and
pins (``make place-picture WIDE=1``), since the routed picture hides them.

Not checked
-----------

- The write-back loop uses a fixed turnaround per word, with no DMA bursts or arbitration, two
  accumulator planes, no half-height rows or changes of size within a sequence, one content a
  width, and the RTL only.
- Whether ``wide_malformed`` reaches the row ends and owed retirements is shown by the coverage
  measurement and a probe, not checked by the generator or the testbench. Only the ``mild`` run
  takes that case.
- The testbench cannot end a case on a narrow frame without gain: its last frame's strips are
  still being taken when the drain time ends, so the case ends on a frame with gain.
- Survivor 16 has no case that catches it. A check of the queue of macro 1 like that of macro 2
  ran for over 30 minutes without a result and was dropped. In the twelve runs, with a probe,
  only the queue of macro 0 ever held two pairs (8 cycles), at strip boundaries.
- The proofs replace the clock gates by enables and the memories by free read data, and read
  the accumulator window without its assertions.
- One placement seed, as in the first pass. The 231 warnings of the grid generator at the tile
  buffers' edge stand as in the first pass.
