Release 1.4: power recovery
===========================

Release 1.4 is the base of release 1.3 (release 1.0.1's RTL at 658 ps with the spare islands, in
the outline, pins and pin order of release 1.0.1) with a clock gate in front of each memory, the
threshold voltage recovered on paths with slack, and the routed hold repair limited to ends that
miss their margin. The plan and its breakdown are in the specification (Power), the review of the
plan in the design review (Review of the power plan, release 1.4). Every run below is
``make ... LOW_POWER=1`` at 8 threads in ``build/tde_low_power``, sign-off 1.6d.

Memory gate at the pin
----------------------

The first trial moved each memory's gate beside the memory's clock pin and fed the gate from the
buffer that release 1.0.1 hangs there. The channels between the memories are kept free of cells,
so legalization put the gates of the accumulator windows 22 to 50 um from their pins, and the
``ICGx1`` of the wrapper drove that wire. The gate's output slewed in 530 ps, the memory clock
arrived at 547 ps against a register mean of 320 ps, and setup after the tree was -62.7 ps
(``u_search.g_block[0].rows[2003]``, behind the accumulator read)::

    u_acc_window.g_queue[1].u_ram.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   213.49  498.96
    u_acc_window.g_queue[1].u_ram.u_ram/clk (fakeram7_2048x39)              48.09  547.05

The gate now stands where the buffer stood and drives the memory through the ``BUFx12f``, which
carries the wire out of the channel. The same placement then gave +10.5 ps of setup and +8.0 ps of
hold after the tree, and +35.8 ps and +8.2 ps at global route, with 775 clock buffers.

Threshold recovery
------------------

The trial kept the SLVT share of the base (17.1% at global route), since the repairs after the
tree and at global route change the threshold of about 9,700 cells. ``repair_timing
-recover_power 100`` on that database changed 678 of 15,165 SLVT cells and rebuilt 822 cones. The
project's own step at global route (``flow/vt_recover.tcl``) gives each SLVT cell its LVT twin
where every path through it keeps 30 ps at SS after the swap, timed again before each swap, with
clock gates and clock buffers left as they are. On the trial it swapped 13,282 of 14,732 cells in
44 s, setup went from +34.8 to +29.6 ps and the SLVT share fell to 2.1%. A first version that also
swapped the clock gates took hold at FF from +8.3 to +5.1 ps, so clock cells are left out.

Review changes
--------------

The review (P3, P4, P7) asked for three changes before routing, all in the flow:

* the gated memories hang three levels above the nearest leaf, one more than in release 1.0.1,
  because the gate's delay had taken the memories' lead over their launching registers (3.5 to
  15.8 ps at SS for the accumulator windows, against 45.4 to 52.7 ps in release 1.0.1);
* the flow stops if the tree has more than 900 buffers;
* the routed repair runs only when an end misses the margin, and then pads no end that meets it
  (hook ``eco_repair``).

With these, global route gave +29.2 ps of setup and +8.1 ps of hold, 2,890 hold buffers at global
route and 2,908 after the tree, and an SLVT share of 2.3%.

First routed layout and sign-off
--------------------------------

The routed layout met setup by +23.2 ps and hold by +5.35 ps in the flow. Seven ends under the
margin of 8 ps got 8 buffers, and four scan inputs got their guard buffers, so the routed repair
added 12 cells (2,853 in the base). Sign-off of this layout (flow of commit 886031f, run of
2026-12-25) passed every item but ``record``, which needs the run with ``--record``::

    PASS  power        3 of 3 items passed, 787 s
    PASS  rtl          7 of 7 items passed, 1331 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=121.15 period_ns=0.658 setup_slack_ns=0.026564 hold_slack_ns=0.007683 ...
    SIGNOFF FAIL tde_low_power (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The ``rtl`` item passes with its random runs, which fail on releases 1.0.1, 1.1 and 1.3 (tool
rows in ``signoff/pending``).

Power before and after
----------------------

Sign-off's figures at SS over the workload run, and ``make power-breakdown`` by unit:

=============================== =============== =============== ===============
Figure, mW                      Release 1.0.1   Base of 1.3     Release 1.4
=============================== =============== =============== ===============
total                           139.27          145.14          121.16
internal                        71.92           76.52           54.61
switching                       17.24           18.05           16.73
leakage                         2.11            2.58            1.81
clock network                   14.68           17.51           14.36
sequential                      27.41           28.54           27.54
combinational                   10.52           12.43           10.11
memories                        86.66           86.67           69.14
=============================== =============== =============== ===============

=============================== =============== =============== ===============
Unit, mW                        Release 1.0.1   Base of 1.3     Release 1.4
=============================== =============== =============== ===============
SAD columns                     19.25           20.49           19.02
luma window                     18.68           18.81           12.18
accumulator window              13.86           13.86           9.89
detect                          11.19           11.09           11.21
clock tree                      7.99            11.81           8.02
search                          7.80            7.77            7.65
tile buffer                     8.74            8.75            1.56
blend                           1.47            1.55            1.29
compare                         0.73            0.84            0.63
stream out                      0.65            0.66            0.61
hold buffers                    0.41            0.89            0.51
configuration                   0.44            0.44            0.42
spares                          0               0.11            0.11
gain                            0.04            0.04            0.03
ports, outside every unit       0.04            0.04            0.02
memories, given power           48.00           48.00           48.00
=============================== =============== =============== ===============

The memories' own Liberty power fell from 38.67 to 21.15 mW (17.52 mW, against 17.30 mW planned,
since the read data also hold in cycles without access). The clock tree is back at the size of
release 1.0.1 (775 buffers and 9 memory buffers, 8.02 mW). The SLVT share is 2.3% (8.1% in release
1.0.1, 16.5% in the base), and the leakage 1.81 mW. The block has 5,843 hold buffers (4,403 in
release 1.0.1, 9,624 in the base).

The flow's estimate
-------------------

``make power-estimate`` reads a stage's database at SS with the activity of a workload run by pin
name. Release 1.4's activity did not exist before its first sign-off, so the estimate took the
base's (sign-off run of release 1.3, clean checkout of 8fbb8b1) and clocked each gated memory in
the cycles of its chip enable. About 30% of release 1.4's pins, the gates that synthesis numbered
anew, then get the timer's propagated activity, which reads high (review P5).

=============================== ============================ ==========
Database                        estimate                     sign-off
=============================== ============================ ==========
base, final                     145.70 mW (+0.56)            145.14 mW
base, global route              146.10 mW (+0.96)            145.14 mW
release 1.4 trial, global route 128.50 mW                    n/a
release 1.4, global route       125.70 mW (+4.55)            121.16 mW
release 1.4, final              125.00 mW (+3.84)            121.16 mW
=============================== ============================ ==========

Every idea was judged at global route with this estimate, and the block was routed with the
estimate at 125.7 mW, 6.3 mW under the goal.

Equivalence
-----------

Synthesis of release 1.4 equals its RTL, and its routed netlist equals synthesis with the free
spares loading 0 and clock gates taken as enables (``make equiv LOW_POWER=1``). With clock gates
as cells the second job ended without an answer: 1,069 registers, the 69 free spares and copies of
clock gates, found no partner, where the same job passes on the base. Why the gated memories
change the pairing was not found. Synthesis of release 1.4 against release 1.0.1's RTL, with clock
gates as enables, is not equivalent: each memory is a black box compared at its pins, and its
clock pin is gated in release 1.4, so the nine clock pins differ (``tools/equiv/verdicts.txt``).
No form of the job takes a gated clock into a black box as an enable, so the new RTL cannot be
proved equal to release 1.0.1's this way. The locked bench passes on the RTL and both netlists of
release 1.4 (sign-off ``bench`` and ``gatesim``), and the reset cases pass on its RTL and final
netlist.

Not checked
-----------

The estimate's activity is the base's, not release 1.4's, and was not rerun with the new block's
own activity. The hold padding after the tree and at global route was kept, so 5,798 hold
buffers stay from those stages. Only one placement seed was run, so the margin of the tree under
its skew bound on other placements is not known beyond the stop at 900 buffers.
