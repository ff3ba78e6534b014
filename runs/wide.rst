Release 1.5: the derivative of 48 SAD columns, first pass
=========================================================

``tde_wide`` is release 1.4 with ``SAD_COLUMNS`` at 48 (specification, Derivative of 48
columns). Every run below is ``make ... WIDE=1`` at 8 threads in ``build/tde_wide``, with the
layout constraints and sign-off 1.6d, on the RTL of commit 18c9726 and later, whose 32-column
netlists equal those of releases 1.0.1 and 1.4 byte for byte. A local CI run from a fresh clone
of commit a954edc rebuilt the final DEFs of releases 1.0.1, 1.1, 1.2, 1.3 (base and change) and
1.4 byte for byte against the working build.

Trial synthesis
---------------

A first synthesis of the RTL of release 1.4 with only the parameter set to 48 (three
accumulator windows, no early strips) gave 95,294 cells. The derivative's RTL gave::

    cells 97116
    registers 28868
    area 44960.771
    FLOW-040: the clock of 658 ps is met with 6 ps to spare, by an estimate of the layout

against the plan's estimate of about 106,000 cells (8.4% under) and the machine's fit of about
110,000 synthesized cells in one level, so the column count stays at 48. The floorplan reads
15,808 um2 of cells and 29,543 um2 of memories from the netlist. At the starting utilization of
66% they need 68,714 um2, and with the aspect of 1.6 on the die and the height on the memory grid
of 2.16 um the core is 206.280 x 332.640 um (66.1%), the die 210.600 x 336.960 um
(70,964 um2). The flow keeps it through ``WIDE_OUTLINE`` in the Makefile.

First placement
---------------

The memories stand as the specification's floorplan of the derivative gives them: five
accumulator windows hanging from the north edge past the input strip, pins east, the two tile
buffers stacked at the east edge, pins west, and five luma windows on the south edge. The
placement's report of the fields between them (``reports/3_place_fields.txt``)::

    field           left    bottom     right       top  area_um2   cells  density
    north 1         2.16    166.32     18.14    334.80      2693    9515    58.6%
    north 2       143.88    166.32    174.96    334.80      5236   16531    55.8%
    south 1         2.16      2.16     18.14     86.16      1343    5324    58.4%
    south 2       126.45      2.16    208.44     86.16      6887   24344    58.4%
    middle          2.16     86.16    208.44    166.32     16535   57056    60.0%

No field is over the limit of 70%. The field ``north 2`` between the last accumulator window and
the tile buffers holds the blend, the gain and the output logic. Setup at SS after the
placement's repair was +0.22 ps (TNS 0), within 5% of the period, so no RTL path was changed for
timing. The trial global route of the placed design ended with no overflow, 14.5% of the tracks
used, and its tightest spot at the tile buffers' pins (116% of what detailed routing can fill in
one gcell of (173.3, 288.4)), with 0.5% of the die above 100% (1.1% in release 1.4). Cells and
memories then filled 71% of the core.

Clock tree
----------

With the skew bound of 30 ps of release 1.4, the tree builder built 2,168 buffers (29,152 sinks,
latency 411.6 to 429.4 ps, 1,597 leaf buffers, many of one to thirteen loads), and the flow
stopped at its limit. The bound was then varied on the same placed database, with nothing else
changed:

======== ======= ================ ========
bound    buffers latency (ps)     skew
======== ======= ================ ========
30, 31,  2,168   411.6 to 429.4   17.8
32 ps
34, 38,  1,179   352.9 to 383.2   30.3
44 ps
======== ======= ================ ========

The cheapest tree of this placement has 30.3 ps of skew, just over the bound of release 1.4, so
under that bound the builder splits the gated groups, as recorded for the base of release 1.3
(specification, Power, Clock tree). The derivative takes a bound of 34 ps and stops beyond 1,300
buffers. The port registers stay within 30 ps of the mean after port balancing (largest gap
23.6 ps at SS, ``reports/4_cts_ports.txt``).

First route
-----------

======================== ========= ========= =====================================
stage                    setup     hold      notes
======================== ========= ========= =====================================
placement                +0.22     -9.81     ideal clocks, before hold repair
clock tree               +16.45    +3.07     1,179 clock buffers
global route             +18.46    +6.36     13,637 of 16,964 SLVT cells to LVT
routed, before the ECO   +20.50    +3.91     0 router violations
ECO and final            +20.50    +7.53     22 hold buffers and 3 on scan inputs
======================== ========= ========= =====================================

Slacks are the flow's, in ps, at SS for setup and FF for hold. The final layout holds 115,466
standard cells (SLVT 3.6%, LVT 32.7%, RVT 63.7%) with 12 memories, 73% of the core. The whole
flow from the floorplan to the final stage took 8 min 17 s.

First sign-off
--------------

``make signoff-one WIDE=1 SIGNOFF_ARGS=--record`` on the first layout (RTL of commit 18c9726,
layout settings of commit 0486b73) ended in SIGNOFF FAIL, with 23 checks passed and its 14
figures written to ``runs/signoff.csv``::

    OPEN  bench        14 of 15 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    FAIL  rtl          6 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF FAIL tde_wide (not signed off): 23 passed; failed: coverage, mutants, gatesim, rtl; open: bench

Every layout target is met: setup +18.4 ps at SS, hold +6.3 ps at FF (+17.2 ps at SS), no router
or DRC violation, static drop 1.60% on VDD (10.1 mV, next to a clock buffer in the north-west)
and 1.42% on VSS, port registers 29.5 ps from the mean, 97,104 synthesized cells against the
ceiling of 212,000, and the tile interval of 1,296 cycles in the workload run. Power at SS over
the workload run is 151.0 mW (estimate, memories at their given power; the plan estimated about
153 mW): internal 66.7, switching 20.7, leakage 2.5 mW, of which memories 85.6, clock network
18.5, sequential 34.3 and combinational 12.6 mW.

The misses have three causes:

- The bench's reset run, the two gate-level runs of the same test and the mutant check all fail
  on the locked testbench. After each reset it reloads the cases ``restart``, ``reset_header``,
  ``reset_middle`` and ``reset_last`` by fixed name, which hold 32-column streams, so the
  derivative is judged against 32-column output from wb_out word 3,584 on. The mutant check
  needs every run to pass with no mutant on, so it stops before drawing one. With the four names
  pointed at the ``wide_`` folders in a scratch copy of the cases, the run passes with seeds 6, 1
  and 2. These stand in ``signoff/pending``.
- Coverage failed in the workload run, from pix_out word 12,544 on, although the bench passed
  it. The coverage build adds only line coverage to the simulator's options. Probes in both builds
  showed the luma window's read rotation swapped by one group from its first read: at 48 columns
  the group index is three bits wide for five memories, so the simulator guards the select with
  a range test, and under line coverage its generated code uses the index of the previous group.
  The four-state simulator and the normal build agree with the model. Commit 9f5c477 selects each
  group through a plain signal, which gives the same logic and the same netlists at 32 and 48
  columns, and both builds then pass the eleven other runs.
- The rtl check's random item reports ``u_tile_buffer.blend_buffer_q[0]`` to ``[3]`` in cycle 0,
  the fault of the command that releases 1.0.1 and 1.3 show, on the same kind of register copy
  (``signoff/pending``). ``make equiv WIDE=1`` proves synthesis equal to the RTL and the final
  netlist equal to synthesis.

``make checks WIDE=1`` on the same layout passed every own check: blend latency L = 7 and L+7 = 14,
the worst path into every blend stage at 80.6% of the period or more (into the accumulator
read register 69.7%), at most 26 loads on
a datapath register, 16 scan chains of 1,822 flip-flops shifted in simulation, the floorplan
check with fields of 55.8% to 60.0%, views, the 16 random starts, both reset cases on the RTL
and on the final netlist, and the spare islands.

Function checks after the fix
-----------------------------

``signoff run signoff/tde_wide.toml --only lock,design,bench,coverage,mutants`` on commit 9f5c477
passed the workload run under coverage, and coverage and mutants then stopped only on the
bench's reset run, which every run of them must pass. To measure the bars, the same two checks ran
once more from a scratch configuration in ``build/`` whose design description leaves out that one
run (eleven runs, not committed):

======================== ============================== =========
check                    result (eleven runs)           bar
======================== ============================== =========
lines                    99.6% (1,121 of 1,125)         90%
branches                 98.9% (374 of 378)             90%
mutants, all             26 of 30 caught, 1 proved      26 of 30
                         equivalent and replaced
mutants, control         20 of 20 caught                14 of 20
======================== ============================== =========

The lines not reached are the accumulator window's end of a one-tile row at a frame start that
follows early strips (``tde_acc_window``, the ``row_skip`` branch), which only a tile stream that
pauses at a frame head reaches, and the matching arm in the luma window. The four surviving
mutants are:

- the constant 5 of the luma window's group wrap with bit 2 inverted, in the logic of the
  window's retirement amount. The wrap is taken there for each of the six groups of a row
  retirement, and in the one of group 0 the sum is the oldest group's macro, at most 4, so the
  subtraction is never selected. Which instance the check drew was not identified;
- ``block_last_column[0]`` inverted in the search's retirement, the survivor that releases 1.0.1
  to 1.4 also have (verification, Surviving mutants). ``make check-search-retire WIDE=1`` proves
  at 48 columns, as at 32, that the retirement never comes from sub-block buffer 0, so the
  inverted bit is never used;
- bit 1 of the reset value of a write queue's count stuck at 1, which after a reset would write
  two stale entries, by reasoning into slots that the stream writes again before any read (not
  shown by a run);
- the room of the third accumulator window's write queue stuck at 1. The queue fills only where
  the blend reads that memory in consecutive cycles, and by reasoning its reads step through the
  five memories pixel by pixel, so no case reaches it (not shown by a run).

No test was added for them in this pass. The figures are those of eleven runs, so the sign-off
configuration itself still lists coverage and mutants as open (``signoff/pending``).

Tile intervals
--------------

The bench runs on the RTL of commit 9f5c477, each as ``+test=workload``, which prints the longest
interval between tiles of a frame (the specification, Derivative of 48 columns, gives the count
at every width):

=========================== =================================================================
case                        measured
=========================== =================================================================
``wide_workload``, 12 wide  1,296 cycles (the sign-off figure ``bench_tile_interval_cycles``)
``wide_onetile``, 1 x 2     first tiles of the four frames 1,335, 1,302 and 3,018 cycles apart;
                            the bench prints only the last, which is over its bound
``wide_widths``             1,296 in its frame of 6 x 3, and 4,066 at tile 2 of its frame of
                            12 x 2, which follows a frame of one tile that holds the
                            accumulator stream; the bench prints 4,066
=========================== =================================================================

The figures of 1,335, 1,302 and of the 6 x 3 frame came from probes in scratch copies of the
bench's runs, not from the bench's own output. Both cases are judged for output in sign-off, with
no mismatch.

Continuous integration
----------------------

A local run of ``.ci/run`` with an empty home folder, from a fresh clone of commit 1aa055f,
passed in 30 min 28 s. It ran the flow of release 1.5 at 4 threads beside those of the
32-column releases at 8, then its early sign-off, its bench (the reset run open, as listed), its
flow-result check and both equivalence jobs (EQUIVALENT) beside the checks of the other releases.
The final DEF of release 1.5 from 4 threads equals the one from 8 threads byte for byte, and the
final DEFs of the 32-column releases equal the working build's. An earlier run on commit a954edc
failed at the placement of release 1.5, which had taken the 32-column outline that the calling
make exports (133.6% of the rows); commit 1aa055f sets the derivative's outline over it.

Clean-checkout make signoff
---------------------------

``make signoff`` (without ``--record``) from a fresh clone of commit cd7a28d and an empty build
folder, on 2026-12-25, judged the seven configurations one after another:

======================= ==================================================== ==================
configuration           verdict                                              own checks
======================= ==================================================== ==================
``tde`` (1.0.1)         SIGNOFF OPEN, 29 passed, open: rtl (tool row)        every check passed
``tde_dither`` (1.1)    SIGNOFF OPEN, 30 passed, open: rtl (tool row)        floorplan failed
``tde_1600`` (1.2)      SIGNOFF PASS, 31 passed                              every check passed
``tde_spare`` (1.3)     SIGNOFF OPEN, 30 passed, open: rtl (tool row)        every check passed
``tde_spare_dither``    SIGNOFF OPEN, 30 passed, open: rtl (tool row)        floorplan failed
``tde_low_power`` (1.4) SIGNOFF PASS, 31 passed                              every check passed
``tde_wide`` (1.5)      SIGNOFF OPEN, 24 passed, open: bench, coverage,      not awaited (they
                        mutants, gatesim, rtl (each listed)                  passed on the
                                                                             working build)
======================= ==================================================== ==================

The rtl rows were tried again in this run, as the notes of the sign-off command ask, and give
the same registers as before. The two ECO configurations failed only their floorplan check, which
looked for the field report of a placement in the ECO layout's folder, where no placement runs.
Commit 80847af points it at the base's placement report, and the check passes on both ECO layouts
of this run with it (``checks/floorplan.py`` on their final DEFs with the base's reports). The
eco checks were not run again as a whole, and the session ended before the own checks of release
1.5 in this run had finished. Release 1.5's open items are exactly those of ``signoff/pending``,
so its verdict is OPEN rather than the FAIL of its first run.
