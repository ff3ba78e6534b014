Release 1.5
===========

Release 1.5 is the derivative of 48 SAD columns (``tde_wide``, ``make ... WIDE=1``), RTL frozen
at commit 9f5c477, closed on commit 56714ab (run records ``runs/wide.rst`` and
``runs/wide_closure.rst``). The frozen RTL and the layouts of releases 1.0.1 to 1.4 are
unchanged. Commit 699c268 puts the testbench back to its locked copy; the derivative alone reads
a copy of it with ``tb/reset_cases.patch`` applied (the change of commit 1a9aabf).

With the locked testbench (commit 00f9417)
------------------------------------------

Commit 00f9417 was cloned into an empty folder with an empty ``build/`` and judged by ``make
signoff SIGNOFF_ARGS=--record`` on 2026-12-26, from 00:02 to 02:45 (163 minutes, 8 threads,
exit 0, one sign-off run at a time and nothing else running beside it)::

    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    SIGNOFF PASS tde_1600: 30 passed; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_spare (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_spare_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    SIGNOFF PASS tde_low_power: 30 passed; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_wide (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed

Every lock check passed. The grade and release 1.4 end in SIGNOFF PASS, and the other five in
SIGNOFF OPEN on the rtl check's random item alone, each with the same registers as in its
``tool:`` row (retried again on 2026-12-25 on the working build, with the same result). The
derivative's items, from its run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        15 of 15 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  gatesim      24 of 24 items passed, 793 s
    PASS  equiv        6 of 6 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 839 s
            note: survivor 16 (all): rtl/tde_acc_window.sv:433: bit 1 of the value after 'if (!reset_n_q) begin' stuck at 1, in the logic of u_acc_window.queue_count (Yosys's $mux, pin Y, bit 1 of 2)
    PASS  ir           2 of 2 items passed, 995 s
    PASS  drc          3 of 3 items passed, 1030 s
    OPEN  rtl          6 of 7 items passed, 1064 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[0] in cycle 0, [1], [2], [3]
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared

(survivors 3, 7 and 25 as well, each answered by a proof in the run record of the closure). The
record item wrote every configuration's figures, and ``runs/signoff.csv`` came out unchanged.

================== ======== ============ ========= ========= ========= ==============
configuration      verdict  setup at SS  hold at   drop      power at  port registers
                            (ps)         FF (ps)   (%)       SS (mW)   from mean (ps)
================== ======== ============ ========= ========= ========= ==============
tde                OPEN     +17.7        +3.1      1.32      139.27    24.7
tde_dither         OPEN     +16.8        +3.1      1.32      139.27    24.7
tde_1600           PASS     +14.6        +9.9      1.47      152.76    19.6
tde_spare          OPEN     +22.6        +10.4     1.50      145.14    13.3
tde_spare_dither   OPEN     +21.5        +10.4     1.50      145.16    13.3
tde_low_power      PASS     +26.6        +7.7      1.37      121.15    23.2
tde_wide           OPEN     +18.4        +6.3      1.60      150.99    29.5
================== ======== ============ ========= ========= ========= ==============

The DEFs of all seven configurations came out byte for byte as in the working build, and the
derivative's committed views equal their rebuild (``rebuilt``).

CI (``.ci/run`` with an empty ``HOME``) on a fresh clone of commit 3016754 passed in 27 minutes
48 seconds and wrote 13 GB into its build folder. The CI run on record before it, of the state
with the testbench of commit 1a9aabf, had stopped at 734 seconds with no space left on the
device (results of earlier sessions under ``/var/cache`` filled the disk; they were removed), and
would have failed on the lock check in any case. CI on a fresh clone of commit b87b9a7 (this
record's first commit) passed in 26 minutes 36 seconds.

With the testbench of commit 1a9aabf (commit 56714ab)
-----------------------------------------------------

Commit 56714ab was cloned into an empty folder with an empty ``build/`` and judged by ``make
signoff SIGNOFF_ARGS=--record`` on 2026-12-25 (8 threads). The sign-off runs follow one another,
and each configuration's own checks ran beside the next one's layout and sign-off::

    SIGNOFF FAIL tde (not signed off): 27 passed; failed: lock; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed
    SIGNOFF FAIL tde_dither (not signed off): 28 passed; failed: lock; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    SIGNOFF FAIL tde_1600 (not signed off): 29 passed; failed: lock; not applicable: antenna, levels, faults, record
    every check passed
    make[2]: *** [Makefile:94: signoff-one] Killed
    make[2]: *** [eco/eco.mk:158: eco-signoff-one] Killed
    every check passed
    every eco check passed
    SIGNOFF FAIL tde_low_power (not signed off): 29 passed; failed: lock; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF FAIL tde_wide (not signed off): 27 passed; failed: lock; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed

where the two killed runs are those of ``tde_spare`` and ``tde_spare_dither``, and, run again
in the same checkout after the chain had ended::

    SIGNOFF FAIL tde_spare (not signed off): 28 passed; failed: lock; open: rtl; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL tde_spare_dither (not signed off): 28 passed; failed: lock; open: rtl; not applicable: antenna, levels, faults, record

The verdict of each configuration is SIGNOFF FAIL on the lock alone. The rtl check's random item
was tried again on every layout: it passed on the grade and on release 1.4, as before, and
reported the same registers as before on the others, which keep their ``tool:`` rows. The
``record`` item is not applicable to a run that fails, so ``runs/signoff.csv`` is unchanged.

The sign-off runs of ``tde_spare`` and ``tde_spare_dither`` were killed by the kernel for want
of memory, because a second clean checkout of the same commit ran the derivative's layout and
sign-off beside them to save time, and two sign-off runs at once overran the 47 GB of the
machine. That second checkout was stopped. Both runs were repeated alone in the first checkout
once its chain had ended (``make signoff-one SPARES=1 SIGNOFF_ARGS=--record`` and ``make
eco-signoff-one SPARES=1 SIGNOFF_ARGS=--record``), on the layouts that the chain had built, and
their own checks had passed in the chain. The chain took 153 minutes from 18:54 and the two
repeated runs 27 minutes. Before this run, a first clean-checkout run of commit 55aeb9a stopped
after ``tde``, because ``make signoff`` then ended its chain at the first failed sign-off; commit
34fd235 lets the chain go on and lists the failed steps at its end:

.. code-block:: text

    sign-off steps that failed:
    make -j1 signoff-one
    make -j1 eco-signoff-one
    make -j1 signoff-one GRADE=1600
    make -j1 signoff-one SPARES=1
    make -j1 eco-signoff-one SPARES=1
    make -j1 signoff-one LOW_POWER=1
    make -j1 signoff-one WIDE=1

The DEFs of releases 1.0.1, 1.1, 1.2, both configurations of release 1.3 and release 1.4 came
out byte for byte as in the working build, whose layouts are those of their release commits, and
so did the derivative's DEF, final netlist, synthesized netlist and every committed view. Its
GDS, final netlist and SPEF at both corners, built by ``make handoff WIDE=1`` and kept in
``build/``, equal the working build's, the GDS apart from the dates of its library and structure
records.

CI (``.ci/run`` with an empty ``HOME``) on a fresh clone of commit 1827dbc took 27 minutes 12
seconds and failed on the lock check alone. Its function job (design, bench, coverage and
mutants passed), the early sign-off runs of five configurations and the derivative's bench job
(design and bench passed) each failed on the lock, and every flow through its final stage, the
flow-result, blend-latency, four-state and random-start checks and every equivalence job
passed. The final DEFs of all seven configurations equal the working build's. In that run the
ECO's bench step ran only its lock, because the comma in its list of checks split the step
(fixed in commit c62cb34); run alone in the same clone afterwards, its design and bench passed.
CI on a fresh clone of commit c62cb34 took 26 minutes 59 seconds with the same outcome, now with
the ECO's design and bench passed beside its lock: every failed step (the function job, the ECO
bench, five early runs and the derivative's bench) failed on the lock alone, the ten equivalence
jobs were EQUIVALENT, and all seven final DEFs equal the working build's.

Release 1.5 against the specification
-------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.5
     - release 1.4
   * - setup at SS, func
     - 0 or more
     - +18.4 ps
     - +26.6 ps
   * - hold at FF, func and shift
     - 0 or more
     - +6.3 ps
     - +7.7 ps
   * - port registers from the mean arrival
     - 5% or 30 ps (32.9 ps)
     - 29.5 ps at SS
     - 23.2 ps
   * - clock latency at SS, mean at the registers
     - recorded
     - 340 ps
     - 307 ps
   * - clock skew at the registers, SS
     - recorded
     - 46 ps
     - 41 ps
   * - clock buffers
     - recorded
     - 1,179
     - 775
   * - hold buffers
     - recorded
     - 8,318
     - 5,843
   * - register fanout
     - 32 loads, equivalence holds
     - 26 at most, equiv passes
     - 28 at most
   * - stage balance
     - 55% of the period
     - 80.6% or more in every blend stage, 69.7% into the accumulator read
     - 75.2% or more
   * - blend latency
     - fixed, at most 20 cycles
     - 14 cycles, fixed
     - 14 cycles, fixed
   * - SLVT share
     - 35% of cells
     - 3.6%
     - 2.3%
   * - static drop at SS
     - 3% per rail
     - 1.60% on VDD, 1.42% on VSS
     - 1.37%, 0.99%
   * - die
     - at most 70,964 um2 (goal of release 1.5)
     - 210.600 x 336.960 um, 70,964 um2
     - 52,360 um2
   * - tile interval, workload run
     - 1,296 cycles
     - 1,296
     - 1,296
   * - bench, coverage, mutants
     - 90% lines and branches, 26 of 30, 14 of 20
     - 12 of 12 runs, 100% and 100%, 26 of 30, 20 of 20
     - pass
   * - power at SS, workload run
     - recorded (plan about 153 mW)
     - 151.0 mW (estimate)
     - 121.2 mW

The layout-side figures are sign-off's on the derivative's final layout, and the figures of the
own checks come from ``make checks WIDE=1`` on it. The tile intervals of narrow frames and of
the write-back loop are in the integration notes (Release 1.5).

Release 1.4
===========

Release 1.4 is commit 9c11020. It adds the 1.52 GHz block with its power recovered (``make
LOW_POWER=1``): the base of release 1.3 with a clock gate in front of each memory, the threshold
voltage recovered on paths with slack and the routed hold repair limited to missed ends (run
record ``runs/low_power.rst``). The frozen RTL and the layouts of releases 1.0.1 to 1.3 are
unchanged.

It was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff SIGNOFF_ARGS=--record`` on 2026-12-25 (128 minutes on 8 threads, exit 0). The six
sign-off runs follow one another, and each configuration's own checks ran beside the next one's
layout and sign-off::

    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    SIGNOFF PASS tde_1600: 30 passed; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_spare (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_spare_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    SIGNOFF PASS tde_low_power: 30 passed; not applicable: antenna, levels, faults, record
    every check passed

The DEFs of releases 1.0.1, 1.1, 1.2 and of both configurations of release 1.3 came out byte for
byte as in the clean-checkout run of release 1.3, and their rows in ``runs/signoff.csv`` are
unchanged. The DEF of release 1.4 equals the first routed layout of the working build whose
sign-off is quoted in the run record, and its 14 rows in ``runs/signoff.csv`` are new. The rtl
check's random item was tried again in every configuration. It fails as before on releases 1.0.1,
1.1 and both configurations of release 1.3, at the same registers, and passes on the grade and on
release 1.4.

``signoff run signoff/tde_low_power.toml --release`` then ran on the record commit 99f674d, on the
working build whose DEF equals the clean checkout's (2026-12-25, 26 minutes), and passed its
release bars, its 16 recorded figures among them::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tde_low_power: 31 passed; not applicable: antenna, levels, faults

It was not run for the other configurations: an item is open in four of them, and for the grade
the run was left out for time.

After the record, commit 222b90c moved the routed repair's option that spares ends meeting the
margin into the hook ``eco_repair``, because it is not one of OpenROAD's options, and later
commits changed only documents and ``tools/``. From that commit the working build rebuilt the DEFs
of release 1.4 and of the base of release 1.3, whose routed repairs take the two paths of the
change, byte for byte. The clean-checkout record stands for commit 9c11020 and was not repeated.
CI passed on a fresh clone of 222b90c in 35 minutes 51 seconds.

============================== ============ ============ ============ ============ ============ ============
Figure                         1.0.1        1.1          1.2          1.3 base     1.3 change   1.4
============================== ============ ============ ============ ============ ============ ============
period                         658 ps       658 ps       625 ps       658 ps       658 ps       658 ps
setup at SS, func              +17.7 ps     +16.8 ps     +14.6 ps     +22.6 ps     +21.5 ps     +26.6 ps
hold at FF                     +3.1 ps      +3.1 ps      +9.9 ps      +10.4 ps     +10.4 ps     +7.7 ps
power at SS                    139.27 mW    139.27 mW    152.76 mW    145.14 mW    145.16 mW    121.15 mW
leakage at SS                  2.11 mW      2.11 mW      2.70 mW      2.58 mW      2.58 mW      1.81 mW
static drop, VDD               1.32%        1.32%        1.47%        1.50%        1.50%        1.37%
clock latency at SS            336 ps       336 ps       348 ps       393 ps       393 ps       307 ps
verdict                        OPEN         OPEN         PASS         OPEN         OPEN         PASS
own checks                     all pass     all pass     all pass     all pass     all pass     all pass
============================== ============ ============ ============ ============ ============ ============

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of 9c11020 in 33 minutes 45
seconds, beside this release run, with release 1.4's flow through its final stage, its early
sign-off, flow-result check and equivalence.

Release 1.4 against the specification
-------------------------------------

Release 1.4 is commit 9c11020 (``make ... LOW_POWER=1`` into ``build/tde_low_power``,
``signoff/tde_low_power.toml``) is the 1.52 GHz block with its power
recovered: the base of release 1.3 with a clock gate in front of each memory
(the wrappers of ``low_power/``), SLVT cells with setup slack taken to LVT,
and the routed hold repair limited to ends that miss their margin. It keeps
the outline, memory places, grid, pins and pin order of release 1.0.1, the
spare islands of release 1.3 and the hold margin of 8 ps of releases 1.2 and
1.3. Its goal is at most 132.0 mW at SS over the workload run, 5% under
release 1.0.1. The specification gives the breakdown, the plan and the
tree's cause (Power), the design review its review (Review of the power
plan), and ``runs/low_power.rst`` the runs. The views are in
``views/tde_low_power/``, and ``doc/layout_low_power.png`` draws the layout.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.4
     - base of release 1.3
     - release 1.0.1
   * - power at SS, workload run
     - at most 132.0 mW
     - 121.2 mW
     - 145.1 mW
     - 139.3 mW
   * - setup at SS, func
     - 0 or more
     - +26.6 ps
     - +22.6 ps
     - +17.7 ps
   * - hold at FF, func and shift
     - 0 or more
     - +7.7 ps
     - +10.4 ps
     - +3.1 ps
   * - clock latency at SS, mean at the registers
     - recorded
     - 307 ps
     - 393 ps
     - 336 ps
   * - clock buffers
     - recorded
     - 775
     - 1,650
     - 785
   * - hold buffers
     - recorded
     - 5,843
     - 9,624
     - 4,403
   * - port registers from the mean arrival
     - 5% or 30 ps (32.9 ps)
     - 23.2 ps at SS (sign-off)
     - 13.3 ps
     - 24.7 ps
   * - SLVT share
     - 35% of cells
     - 2.3%
     - 16.5%
     - 8.1%
   * - static drop at SS
     - 3% per rail
     - 1.37% on VDD, 0.99% on VSS
     - 1.50%, 1.17%
     - 1.32%, 0.97%
   * - spare cells
     - the islands of release 1.3
     - 69 islands, 1,242 cells
     - 69 islands, 1,242 cells
     - none
   * - utilization of the core
     - outline never grows
     - 74% with the memories
     - 75%
     - 74%

The figures of release 1.4 are from the clean-checkout run of commit 9c11020
(``make signoff SIGNOFF_ARGS=--record``, 2026-12-25, 128 minutes, exit 0),
which ended in SIGNOFF PASS and passed every own check. Its layout equals the
first routed layout of the working build (``runs/low_power.rst``). Those of
the base and of release 1.0.1 are from the same run, and equal those of the
clean-checkout run of release 1.3 (commit 8fbb8b1).

Release 1.3
===========

Release 1.3 is commit 8fbb8b1. It adds the base of release 1.3, the RTL of release 1.0.1 laid
out again at 658 ps with 69 islands of spare cells (``make SPARES=1``), and the dither bypass of
release 1.1 carried into that base as a metal-only change on the spares (``make eco SPARES=1``),
run record ``runs/spares.rst``. Releases 1.0.1, 1.1 and 1.2 are unchanged.

It was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff SIGNOFF_ARGS=--record`` on 2026-12-25 (166 minutes on 8 threads, exit
0), which rebuilds and judges release 1.0.1, release 1.1, the grade, the base and the change,
each followed by its own checks::

    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    SIGNOFF PASS tde_1600: 30 passed; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_spare (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_spare_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed

The DEFs of releases 1.0.1, 1.1 and 1.2 came out byte for byte as in the clean-checkout run of
release 1.2, and their figures in ``runs/signoff.csv`` are unchanged. The grade now reads its own
design description and passed as before. The DEFs of the base and of the change equal those of the
working build quoted in the run record, and gave the same figures. In both the only open item is
the rtl check's random item, which ``signoff/pending`` lists as a ``tool:`` row, and their 14 rows
each in ``runs/signoff.csv`` are new. The change's frozen check passed on every item, with no cell
added, removed, resized or moved and 60 nets routed again. ``signoff run --release`` was not run:
an item is open in four configurations, and for the grade the run would have ended after the
landing time.

============================== =============== =============== =============== =============== ===============
Figure                         Release 1.0.1   Release 1.1     Release 1.2     Base (1.3)      Change (1.3)
============================== =============== =============== =============== =============== ===============
period                         658 ps          658 ps          625 ps          658 ps          658 ps
setup at SS, func              +17.7 ps        +16.8 ps        +14.6 ps        +22.6 ps        +21.5 ps
hold at FF                     +3.1 ps         +3.1 ps         +9.9 ps         +10.4 ps        +10.4 ps
SLVT share                     8.1%            8.1%            18.8%           16.5%           16.5%
power at SS                    139.27 mW       139.27 mW       152.76 mW       145.14 mW       145.16 mW
spare cells                    none            none            none            1,242           1,213 free
die                            52,360 um2      52,360 um2      52,360 um2      52,360 um2      52,360 um2
verdict                        SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF PASS    SIGNOFF OPEN    SIGNOFF OPEN
own checks                     all pass        all pass        all pass        all pass        all pass
============================== =============== =============== =============== =============== ===============

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of 8fbb8b1 in 30 minutes
47 seconds, beside this release run, with the base's flow through its final stage, its early
sign-off and flow-result check, and the metal-only stage with its flow result and equivalence.

Release 1.3 against the specification
-------------------------------------

Release 1.3 is commit 8fbb8b1 (run records ``runs/spares.rst`` and
``runs/release.rst``). It holds two configurations. The base (``make ... SPARES=1`` into ``build/tde_spare``,
``signoff/tde_spare.toml``) is the RTL of release 1.0.1 laid out again at
658 ps with 69 islands of spare cells (1,242 cells, 0.89% of the cell area),
in the outline, memory places, grid, pins and pin order of release 1.0.1. The
metal-only change (``make eco SPARES=1`` into ``build/spare_eco``,
``signoff/tde_spare_dither.toml``) carries the dither bypass of release 1.1
into the routed base on spare cells, adding, removing, resizing and moving no
cell and changing only signal wires and vias. The specification describes
both (Spare cells), and the integration notes say where the spares are and
how to use them. The views are in ``views/tde_spare/`` and
``views/spare_dither/``, and ``doc/spares.png`` maps the islands.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base
     - metal-only change
     - release 1.0.1
     - release 1.1
   * - setup at SS, func
     - 0 or more
     - +22.6 ps
     - +21.5 ps
     - +17.7 ps
     - +16.8 ps
   * - hold at FF, func and shift
     - 0 or more
     - +10.4 ps
     - +10.4 ps
     - +3.1 ps
     - +3.1 ps
   * - through the change's new logic, setup and hold
     - 0 or more
     - n/a
     - +131.8 ps and +49.9 ps (flow)
     - n/a
     - n/a
   * - port registers from the mean arrival
     - 5% or 30 ps (32.9 ps)
     - 13.3 ps at SS (sign-off)
     - 13.3 ps at SS (sign-off)
     - 24.7 ps
     - 19.6 ps (own check)
   * - SLVT share
     - 35% of cells
     - 16.5%
     - 16.5% (no cell changed)
     - 8.1%
     - 8.1%
   * - static drop at SS
     - 3% per rail
     - 1.50% on VDD, 1.17% on VSS
     - 1.50%, 1.17%
     - 1.32%, 0.97%
     - n/a
   * - power at SS
     - estimate
     - 145.1 mW
     - 145.2 mW
     - 139.3 mW
     - 139.3 mW
   * - spare cells
     - islands on a grid, denser near configuration, blend and output
     - 69 islands, 1,242 cells, 144.9 um2, farthest cell 32.0 um from an
       island
     - 29 used
     - none
     - none
   * - cells added, removed, resized, moved
     - 0 for the metal-only change
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 22, 2, 0, 0
   * - nets routed again
     - recorded
     - n/a
     - 60 (57 by the stage)
     - n/a
     - 68
   * - utilization of the core
     - outline never grows
     - 75% with the memories
     - 75%
     - 74%
     - 74%
   * - scan
     - 16 full-scan chains, shift simulated
     - 1,523 to 1,524 flops
     - 1,523 to 1,524 flops
     - 1,519 to 1,520 flops
     - 1,519 to 1,520 flops
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (rtl random, tool)
     - SIGNOFF OPEN (rtl random, tool)
     - SIGNOFF OPEN (rtl random, tool)
     - SIGNOFF OPEN (rtl random, tool)

The figures of the base and the change are from their sign-off runs and ``make checks SPARES=1``
of 2026-12-25 in the working build (``runs/spares.rst``); the clean-checkout run of 8fbb8b1
(``make signoff SIGNOFF_ARGS=--record``, 2026-12-25, 166 minutes, exit 0) rebuilt both DEFs byte
for byte and gave the same figures, ending in SIGNOFF OPEN for both. Those of releases
1.0.1 and 1.1 are from the clean-checkout run of b012023. The rtl check's random item fails on the
base and on the change as on release 1.0.1, at registers that load from the layout's copy of
``u_blend.blend_read_buffer``, and ``signoff/pending`` lists it as a ``tool:`` row for each.

Release 1.2
===========

Release 1.2 is commit c83f93f. It adds the speed grade of 1.60 GHz, the RTL of release 1.0.1
synthesized and laid out again at 625 ps by the same flow (``make GRADE=1600``), in the outline
and with the pins of release 1.0.1 (run record ``runs/grade_1600.rst``). Releases 1.0.1 and 1.1
are unchanged.

It was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff SIGNOFF_ARGS=--record`` on 2026-12-24 (102 minutes on 8 threads, exit 0), which
rebuilds and judges release 1.0.1, then release 1.1 and then the grade, each followed by its own
checks::

    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed
    SIGNOFF OPEN tde_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed
    PASS  frozen       4 of 4 items passed, 379 s
    PASS  slack        36 of 36 items passed, 283 s
    PASS  rtl          7 of 7 items passed, 1622 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=152.76 period_ns=0.625 setup_slack_ns=0.014621 hold_slack_ns=0.00994 ...
    SIGNOFF PASS tde_1600: 30 passed; not applicable: antenna, levels, faults, record
    every check passed

The layouts of releases 1.0.1 and 1.1 came out as before, byte for byte (DEF of release 1.0.1
compared with the working build's). The grade's DEF equals the one of the working build whose
full sign-off run and own checks are quoted in the run record. The grade passed every check of its
configuration, its [frozen] table against the DEF of release 1.0.1 among them, and every own
check, ``check-drop-in`` included. The figures written to ``runs/signoff.csv`` for releases 1.0.1
and 1.1 equal the committed ones, and the grade's 14 rows are new. ``signoff run --release`` was
not run for any configuration. For releases 1.0.1 and 1.1 an item is open, and for the grade the
run would have ended after the landing time of the session.

============================== =============== =============== ===============
Figure                         Release 1.0.1   Release 1.1     Release 1.2
============================== =============== =============== ===============
period                         658 ps          658 ps          625 ps
setup at SS, func              +17.7 ps        +16.8 ps        +14.6 ps
hold at FF                     +3.1 ps         +3.1 ps         +9.9 ps
SLVT share                     8.1%            8.1%            18.8%
power at SS                    139.27 mW       139.27 mW       152.76 mW
die                            52,360 um2      52,360 um2      52,360 um2
verdict                        SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF PASS
own checks                     all pass        all pass        all pass
============================== =============== =============== ===============

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of c83f93f in 20 minutes
22 seconds, with the grade's flow through its final stage, its early sign-off and its
flow-result check beside the flow of release 1.0.1 and the ECO.

Release 1.2 against the specification
-------------------------------------

Release 1.2 is commit c83f93f (run records ``runs/grade_1600.rst`` and
``runs/release.rst``). It is the RTL of release 1.0.1 synthesized and laid out
again at 625 ps by the same flow (``make ... GRADE=1600`` into
``build/tde_1600``), with the outline, memory places, grid, pins and pin order
of release 1.0.1, so that the chip can place either grade in the same spot.
It does not carry the dither bypass of release 1.1. Its configuration
``signoff/tde_1600.toml`` holds the grade's locked limits and a [frozen] table
that keeps the ports, pin shapes, pin order and outline of release 1.0.1, and
``make check-drop-in GRADE=1600`` compares its abstract and pin order with
``views/``. Its views are in ``views/tde_1600/``.

.. list-table::
   :header-rows: 1

   * - target
     - grade of 1.60 GHz
     - measured, grade (c83f93f)
     - release 1.0.1 (fb47884)
     - release 1.1 (b012023)
   * - period in mode func
     - 625 ps, 20/8 ps uncertainty, 5% OCV
     - 625 ps
     - 658 ps
     - 658 ps
   * - setup at SS, func
     - 0 or more
     - +14.6 ps
     - +17.7 ps
     - +16.8 ps
   * - hold at FF, func and shift
     - 0 or more
     - +9.9 ps
     - +3.1 ps
     - +3.1 ps
   * - scan shift, setup at SS
     - 5 ns
     - +2,163 ps
     - +2,138 ps
     - n/a
   * - port budgets outside
     - 263 / 296 / 329 ps
     - met; worst input ``luma_in_data[6]`` at +14.6 ps
     - met
     - met
   * - port registers from the mean arrival
     - 5% of the period (31.25 ps)
     - 19.6 ps at SS (sign-off), 10.9 ps (own check)
     - 24.7 ps, 19.6 ps
     - 19.6 ps (own check)
   * - clock-pin slew at TT
     - 60 ps
     - 30.3 ps
     - 33.8 ps
     - n/a
   * - register fanout
     - 32 loads, equivalence holds
     - 27 or fewer; sign-off equiv and rtl pass
     - 27 or fewer
     - n/a
   * - stage balance
     - 55% of the period (344 ps)
     - 77.0% or more in every blend stage
     - 79.1% or more
     - 79.1% or more
   * - blend latency
     - fixed, at most 20 cycles
     - L+7 = 14
     - L+7 = 14
     - L+7 = 14
   * - scan
     - 16 full-scan chains, shift simulated
     - 1,519 to 1,520 flops
     - 1,519 to 1,520 flops
     - 1,519 to 1,520 flops
   * - SLVT share
     - 35% of cells
     - 18.8%
     - 8.1%
     - 8.1%
   * - static drop at SS
     - 3% per rail
     - 1.47% on VDD, 1.14% on VSS
     - 1.32%, 0.97%
     - n/a
   * - die
     - 52,360 um2, outline of release 1.0.1
     - 52,360 um2, pins and pin order as release 1.0.1
     - 52,360 um2
     - 52,360 um2
   * - tile interval
     - 1,296 cycles
     - 1,296 cycles
     - 1,296 cycles
     - 1,296 cycles
   * - cells synthesized, placed
     - about 80,000
     - 75,955, 94,317
     - 75,359, 86,442
     - 75,324, 86,462
   * - power at SS
     - estimate
     - 152.8 mW
     - 139.3 mW
     - 139.3 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (rtl random, tool)
     - SIGNOFF OPEN (rtl random, tool)

The figures of the grade are from that clean-checkout run, whose grade DEF equals the one
of the working build quoted in ``runs/grade_1600.rst``. Those of releases 1.0.1 and
1.1 are from the clean-checkout run of b012023 (``runs/release.rst``), and
n/a marks a figure that is not restated here for release 1.1.

Release 1.1
===========

Release 1.1 is commit b012023. It adds ``dither_off`` (register 0x06, bit 4) to the routed block
of release 1.0.1 as a functional ECO (run record ``runs/eco_dither.rst``). The sources of release
1.0.1 are unchanged: the patches in ``eco/`` change a copy, and the stage ``eco/dither_off.tcl``
carries the synthesized change into the final database of release 1.0.1.

It was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff SIGNOFF_ARGS=--record`` on 2026-12-24 (65 minutes on 8 threads, exit 0), which
rebuilds and judges release 1.0.1 and then the ECO, each followed by its own checks::

    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record
    every check passed
    PASS  frozen       6 of 6 items passed, 352 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.016785 hold_slack_ns=0.003125 ...
    SIGNOFF OPEN tde_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record
    every eco check passed

Both configurations leave open only the random item of the rtl check, the fault of the command
that ``signoff/pending`` lists for each of them; signoff 1.6d reports the same four registers in
both. The layout of release 1.0.1 came out as the DEF of release 1.0 byte for byte, and the ECO
database as the DEF of the earlier clean run of f00a009. The figures written to
``runs/signoff.csv`` equal the committed ones for both configurations.

============================== =============== ===============
Figure                         Release 1.0.1   Release 1.1
============================== =============== ===============
setup at SS, func              +17.7 ps        +16.8 ps
hold at FF                     +3.1 ps         +3.1 ps
cells added, removed           n/a             22, 2
cells resized, moved           n/a             0, 0
nets rerouted                  n/a             68
power at SS                    139.27 mW       139.27 mW (estimate)
die                            52,360 um2      52,360 um2
verdict                        SIGNOFF OPEN    SIGNOFF OPEN
own checks                     all pass        all pass
============================== =============== ===============

``signoff run --release`` was not run for either configuration, because an item is open. CI
(``.ci/run`` with an empty ``HOME``) passed on a fresh clone of b012023 in 12 minutes 45 seconds,
the ECO stage, its equivalence and its bench included.

Release 1.1 against release 1.0.1
---------------------------------

Release 1.1 is commit b012023 (run records ``runs/release.rst`` and
``runs/eco_dither.rst``). It adds ``dither_off`` (register 0x06, bit 4) as a
functional ECO on the routed block of release 1.0.1: patches in ``eco/``
change a copy of the sources, and the stage ``eco/dither_off.tcl`` carries the
synthesized change into the final database of release 1.0.1. Its
configuration ``signoff/tde_dither.toml`` holds the locked limits, a [frozen]
table and the change's own targets. Its clean-checkout run (``make signoff
SIGNOFF_ARGS=--record``, 2026-12-24) rebuilt and judged both releases and gave
these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (fb47884, rebuilt at b012023)
     - release 1.1 (b012023)
   * - setup at SS / hold at FF
     - +17.7 / +3.1 ps
     - +16.8 / +3.1 ps
   * - cells added, removed, resized, moved
     - n/a
     - 22, 2, 0, 0 (goals: at most 22 added, 2 removed, 0 moved)
   * - nets rerouted
     - n/a
     - 68
   * - ports, pins, pin order, outline
     - n/a
     - unchanged (frozen)
   * - scan chains
     - 1,519 to 1,520
     - 1,519 to 1,520
   * - power at SS, die
     - 139.3 mW, 52,360 um2
     - 139.3 mW, 52,360 um2
   * - verdict
     - SIGNOFF OPEN (rtl random, tool)
     - SIGNOFF OPEN (rtl random, tool)
   * - own checks
     - all pass
     - all pass

The goal of 22 added cells is the cones that the synthesized patch needs,
19 gates and 3 flip-flops. The views of release 1.1 are in ``views/dither/``
and those of release 1.0.1 in ``views/``; ``doc/integration.rst`` says which
belong to which release. ``signoff run --release`` was not run, because an
item is open.

Release 1.0.1
=============

Release 1.0.1 is commit fb47884. It adds to release 1.0 the guard of the RTL's checks (armed one
cycle after a unit has seen its reset), the restart run from 16 random starts, six more resets
in the bench's reset run (on a packet's header, middle and last word, with both output FIFOs
full, and with every source starting at F2) and numpy in CI. Synthesis of its RTL gives the
netlist of release 1.0 byte for byte (the same file content, ``cmp``), and the layout rebuilt from
it is the DEF of release 1.0 byte for byte, so the released layout and its sign-off stand. The
floorplan now follows the netlist's content stamp (commit 4997036); before that, a rewritten
netlist of the same content reran the layout, which gave the same DEF.

It was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff SIGNOFF_ARGS=--record`` on 2026-12-24 (25 minutes, exit 0)::

    PASS  bench        15 of 15 items passed, 62 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  gatesim      24 of 24 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 758 s
    OPEN  rtl          6 of 7 items passed, 864 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[1] in cycle 0, u_tile_buffer.blend_buffer_q[5] in cycle 0, u_tile_buffer.blend_buffer_q[6] in cycle 0, u_tile_buffer.blend_buffer_q[7] in cycle 0 [open: tool: ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.017735 hold_slack_ns=0.003125 ...
    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

``make checks`` then passed every own check, the random starts among them::

    == check-scan-shift
    build/tde/6_final.v: 16 chains traced, 1519 to 1520 flip-flops
    == check-restart
    16 of 16 random starts pass
    every check passed

The figures written to ``runs/signoff.csv`` equal those of release 1.0. The random starts of the
``restart`` run used seeds 7, 21, 22, 23 and 101 to 112 on the RTL (16 of 16 pass, in this run
and in CI); the same 16 seeds on the synthesized netlist (``make check-restart-netlist``, run once
outside this run) also passed. With the guard removed from the search unit, seed 21 fails
(``make check-restart-fault``). The rtl check's random item stays a fault of the command; signoff
1.6d reports the same four registers as 1.5. ``signoff run --release`` was not run, because an item
is open.

Release 1.0.1 against the specification
---------------------------------------

Release 1.0.1 is commit fb47884 (run record ``runs/release.rst``). Its sign-off
run from a clean checkout (``make signoff SIGNOFF_ARGS=--record`` with ``build/``
empty, 2026-12-24) ended in SIGNOFF OPEN, with 28 checks passed and the rtl
check's random item open as a fault of the command, and ``make checks`` passed
every own check. The run is recorded in ``runs/signoff.csv``. It differs from
release 1.0 (commit 565bd28, same verdict) in verification only: the RTL's
checks are armed after a reset, the ``restart`` run passes from 16 random starts
(seeds 7, 21, 22, 23 and 101 to 112, on the RTL and the synthesized netlist),
and the reset run covers resets in packets, with full output FIFOs and with a
transfer at F3. Its netlist and layout are those of release 1.0, byte for
byte. ``signoff run --release`` was not run, because an item is open.

Figures are from the sign-off run of release 1.0.1 from a clean checkout
(``make signoff SIGNOFF_ARGS=--record``, 2026-12-24), which rebuilds the flow
from commit fb47884, runs the sign-off command and then ``make checks`` on the
same database. That database is the routed layout that commit 47e3875 first
built and release 1.0 (commit 565bd28) judged with the same figures. The
clean-checkout run of release 1.1 (commit b012023) rebuilt the same database
and gave the same figures for it. The last column names the check.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - state
     - check
   * - setup at SS, func
     - 658 ps, 20 ps uncertainty, 5% OCV
     - +17.7 ps
     - met
     - sign-off slack
   * - hold, worst corner (FF)
     - 8 ps uncertainty
     - +3.1 ps
     - met
     - sign-off slack
   * - scan shift at 200 MHz
     - 5 ns
     - setup +2,138 ps, hold +3.1 ps
     - met
     - sign-off slack
   * - port budgets
     - 263 / 296 / 329 ps outside
     - sdc and slack checks pass
     - met
     - sign-off
   * - port registers from the mean arrival
     - 5% or 30 ps (32.9 ps)
     - 24.7 ps at SS (sign-off), 19.6 ps (own check)
     - met
     - sign-off clocks, ``check-clock-tree``
   * - clock-pin slew at TT
     - 60 ps
     - 33.8 ps
     - met
     - sign-off clocks
   * - tile interval
     - 1,296 cycles
     - 1,296 cycles
     - met
     - sign-off bench, workload run
   * - blend latency
     - fixed, at most 20 cycles
     - L = 7, L+7 = 14, fixed
     - met
     - ``check-blend-latency``
   * - stage balance
     - 55% of the period
     - 79.1% or more in every blend stage
     - met
     - ``check-stage-balance``
   * - register fanout
     - 32 loads, equivalence holds
     - 27 or fewer; equiv passes
     - met
     - ``check-fanout``, sign-off equiv
   * - SLVT share
     - 35% of cells
     - 8.1%
     - met
     - ``check-vt-mix``
   * - static IR drop at SS
     - 3% per rail
     - 1.32% (8.3 mV) on VDD, 0.97% on VSS
     - met (estimate)
     - sign-off ir
   * - outline
     - 1.6:1, taller than wide
     - die 180.900 x 289.440 um, 1.600
     - met
     - ``check-floorplan``
   * - starting utilization
     - 66%, outline never grows
     - 67.0% at the floorplan, 73.5% routed; die 52,360 um2 against the
       frozen 53,017
     - met
     - floorplan log, sign-off goals
   * - layers
     - M1 to M7 signal, M8 and M9 power
     - signals on M2 to M7, straps on M8 and M9
     - met
     - sign-off routing
   * - scan
     - 16 chains, full scan
     - 16 chains of 1,519 or 1,520 flops, every register chained
     - met
     - ``check-scan-shift``
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 router violations, drc and lvs pass
     - met
     - sign-off
   * - testbench, coverage, mutants
     - 90% lines and branches, 26 of 30 and 14 of 20
     - 100%, 100%, 29 of 30, 20 of 20
     - met
     - sign-off
   * - equivalence to the RTL
     - proof
     - equiv passes; the rtl check's random runs differ in cycle 0 at
       copies of one register (tool fault); ``make equiv`` passes
     - open (tool)
     - sign-off rtl and equiv, ``make equiv``
   * - size
     - about 80,000 cells
     - 75,359 synthesized, 86,442 placed
     - met
     - sign-off
   * - power at SS
     - estimate
     - 139.3 mW (86.7 mW in the memories at their given power)
     - estimate
     - sign-off power
   * - hand-off views
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order
     - built by ``make handoff``; committed views equal the rebuilt ones;
       timing models within 0.5 ps of the routed block at every port
     - met
     - sign-off rebuilt, ``check-views``

Figures that rest on the fakeram models (macro power, IR drop, macro timing
with the 10% derate of a typical-only view) are estimates.

Release 1.0
===========

Release 1.0 is commit 565bd28. It was cloned into an empty folder with an empty ``build/`` and
built and judged by one command::

    make signoff SIGNOFF_ARGS=--record

which runs the flow from synthesis through the ECO stage to GDS, builds the hand-off views and
the supply feed points, runs the sign-off command with ``--record`` and then ``make checks``. The
run of 2026-12-24 took 30 minutes on 8 threads and exited 0. Its sign-off report reads, in part::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  clocks       10 of 10 items passed, 728 s
    PASS  ir           2 of 2 items passed, 812 s
    PASS  drc          3 of 3 items passed, 861 s
    OPEN  rtl          6 of 7 items passed, 948 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[1] in cycle 0, u_tile_buffer.blend_buffer_q[5] in cycle 0, u_tile_buffer.blend_buffer_q[6] in cycle 0, u_tile_buffer.blend_buffer_q[7] in cycle 0 [open: tool: ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_interval_cycles=1296 bench_cycles=47550 synth_cells=75359 die_area_um2=52360 core_area_um2=50346 cell_area_um2=15508 wire_length_um=6.7054e+05 power_mw=139.27 period_ns=0.658 setup_slack_ns=0.017735 hold_slack_ns=0.003125 timed_endpoints=1.0202e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN tde (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

The one open item is the random item of the rtl check, listed in ``signoff/pending`` as a fault
of the command. ``make checks`` then passed every own check::

    == check-views
    slow: ... 288 ports; worst setup 22.5 ps at scan_in[1], worst hold 11.2 ps at scan_in[5]; views against layout at most -0.5 ps (setup through acc_in_ready)
    fast: ... 288 ports; worst setup 163.0 ps at wb_out_ready, worst hold 2.0 ps at scan_in[7]; views against layout at most -0.3 ps (setup through scan_out[0])
    PASS
    every check passed

The clean checkout rebuilt the layout of commit 47e3875 bit for bit (the same final DEF), so its
figures equal those of run (5) in ``runs/closure.rst``, and the committed views equal the ones that
it built (the rebuilt check). ``signoff run --release`` was not run, because an item is open.
CI (``.ci/run`` with an empty ``HOME``) passed on the same commit.

============================== ==============================
Figure                         Release 1.0
============================== ==============================
setup at SS, func              +17.7 ps
hold at FF                     +3.1 ps
scan shift, setup / hold       +2,138 ps / +3.1 ps
port registers from the mean   24.7 ps (sign-off), 19.6 ps (own check)
clock-pin slew at TT           33.8 ps
static IR drop                 1.32% VDD, 0.97% VSS (estimate)
power at SS                    139.3 mW (estimate)
die                            180.900 x 289.440 um, 52,360 um2
placed cells                   86,442
router violations, drc, lvs    0, pass, pass
hand-off views                 within 0.5 ps of the routed block
own checks                     all pass
============================== ==============================

Two earlier clean-checkout runs, of commits da3a23b and 61b5c16, gave the same verdict and the
same layout. Both found the view check failing: the timing models read up to 12.6 ps pessimistic
at five ports, because the timer that wrote them took two inputs of one gate on one net as
switching together, which sign-off does not. The models are now written with each input timed on
its own (commit 7acc544). CI on da3a23b also failed in its flow-result check, because the ECO
stage, with nothing to repair, left no report of router violations; commit 6b3c275 carries the
routing stage's report over.
