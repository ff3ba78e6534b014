ECO of release 1.1: dither bypass
=================================

The change adds ``dither_off`` (register 0x06, bit 4) to the routed block of release 1.0.1. The
RTL patch (``eco/10_rtl.patch``) adds three registers, the staging bit and one bit per bank, and
changes the next-state logic of ``u_blend.stage2_dither[2]`` and ``[3]`` (bits 1 and 0 of that
register are removed by synthesis in both releases, since they never reach the output). The
synthesized copy has 75,333 cells against 75,368 of release 1.0.1, because synthesis maps some
unrelated logic differently, so the patch was not taken as the difference of two netlists.
``eco/cones.py`` takes the fan-in cones of the five registers from the synthesized copy, down to
registers, ports and memories whose names the start database has:

=============================== ======
Patch                           Count
=============================== ======
registers added                 3
registers changed               2
gates in their cones            19
nets of the new logic           22
start cells left without load   2 (an inverter and a full adder)
=============================== ======

The stage ``eco/dither_off.tcl`` runs on ``build/tde/6_final.odb`` of release 1.0.1 (the DEF
that its clean-checkout run built) in 1 minute on 8 threads. It places the new cells by their
neighbours with every start cell locked, hangs each new flip-flop on the nearest leaf net below
its own clock gate (the bank gates and the staging gate, 23 sinks each before), puts it ahead
of the nearest flip-flop of a shortest scan chain, removes the two cells without load, and routes
only the nets whose pins changed::

    eco: chains of 1519 to 1520 flip-flops before the change
    eco: 19 cone cells and 3 flip-flops added, 2 inputs changed, 2 cells removed, 0 start cells moved
    eco: placed, through the new logic setup -5.37 ps, hold 31.58 ps
    eco: repaired, through the new logic setup 177.21 ps, hold 31.58 ps
    eco: 46 nets routed again

The repair on the new logic alone sized three new cells (the bank flip-flops to SDFHx4) and
added none. The router found no violation. After routing, every path through the new logic has
more than 220 ps of setup slack and 31 ps of hold slack at SS.

Sign-off
--------

The configuration ``signoff/tde_dither.toml`` includes the locked limits, and its [frozen] table
keeps ports, pins, pin order, outline and placement of the start. A run on the stage as first
committed gave::

    PASS  frozen       6 of 6 items passed, 364 s
            note: placement: frozen.except allows 2 changes
    PASS  slack        36 of 36 items passed, 289 s
    PASS  equiv        6 of 6 items passed, 724 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  rtl          6 of 7 items passed, 1171 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[1] in cycle 0, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tde_dither: run once with --record, and commit it
    figures: ... setup_slack_ns=0.017298 hold_slack_ns=0.003125 ...

The rtl item is the command's fault of release 1.0.1 on the same register copy, now listed for
this configuration too, and the record needs the release run with ``--record``.

Clean-checkout run of commit f00a009
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone (2026-12-24, 53 minutes) rebuilt release
1.0.1 byte for byte (the same DEF), judged it SIGNOFF OPEN with every own check passing, then
built the patched copy and the ECO stage (the same DEF as the local build) and judged release
1.1::

    FAIL  rebuilt      2 of 6 items passed, 1 s
            fail views/dither/tde_slow.lib: 2 entries differ from build/eco/layout/views/tde_slow.lib: tde/bus/tile_in_data[28]/timing/(its groups), ...
            fail views/dither/tde_func.sdc: differs from build/eco/layout/views/tde_func.sdc
    PASS  frozen       6 of 6 items passed, 374 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 753 s
    OPEN  rtl          6 of 7 items passed, 1163 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.016785 hold_slack_ns=0.003125 ...
    SIGNOFF FAIL tde_dither (not signed off): 28 passed; failed: rebuilt; open: rtl; not applicable: antenna, levels, faults, record

The committed views of release 1.1 had been made from the ECO database before the scan chains
were balanced: the sub-make that takes that database as made never remade a view from it. Commit
c774d2a clears and remakes the views on every new database and commits the views that this run
built (all six equal). ``make`` stopped at the failed sign-off, so the own checks of release 1.1
did not run in this clean run; they passed on the same ECO database in the working build
(``make eco-checks``: every check, chains 1,519 to 1,520, new flip-flops at most 17.4 ps from the
mean). In the working build, whose ECO database is the clean run's DEF byte for byte,
``signoff run signoff/tde_dither.toml --only rebuilt`` then passed 6 of 6 items with the views of
c774d2a. A second clean-checkout run of c774d2a was started and stopped at once, because it could
not end within that session, so neither commit was released. ``runs/signoff.csv`` holds the
figures of this run for both configurations.

Clean-checkout run of release 1.1 (commit b012023)
--------------------------------------------------

Commit b012023 adds to c774d2a only the bench change that runs ``dither`` with held outputs in the
three ``hold`` runs; the RTL patch, the stage and its inputs are unchanged. ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone with an empty ``build/`` (2026-12-24, 65 minutes, exit 0)
rebuilt release 1.0.1 (the DEF of release 1.0 byte for byte), judged it SIGNOFF OPEN with every own
check passing, then built the patched copy (the same netlist as the run of f00a009) and the ECO
stage (the same DEF as that run and as the working build), and judged release 1.1::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        15 of 15 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 346 s
    PASS  frozen       6 of 6 items passed, 352 s
            note: placement: frozen.except allows 2 changes
    PASS  slack        36 of 36 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 800 s
    PASS  gatesim      24 of 24 items passed, 865 s
    PASS  drc          3 of 3 items passed, 963 s
    OPEN  rtl          6 of 7 items passed, 1077 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[1] in cycle 0, u_tile_buffer.blend_buffer_q[5] in cycle 0, u_tile_buffer.blend_buffer_q[6] in cycle 0, u_tile_buffer.blend_buffer_q[7] in cycle 0 [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tde_dither (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

The one open item is the fault of the command that release 1.0.1 leaves open, on the same
registers. The figures written to ``runs/signoff.csv`` equal those of the run of f00a009, so the
file did not change. ``make eco-checks`` then passed every own check on the ECO database::

    == check-clock-tree
    slow: u_config.g_bank[0].held_dither_off$_DFF_P_ is 3.1 ps from the mean arrival
    slow: u_config.g_bank[1].held_dither_off$_DFF_P_ is 17.4 ps from the mean arrival
    slow: u_config.staging_dither_off$_SDFFE_PP0P_ is 14.2 ps from the mean arrival
    slow            340.9   355.2   389.4   48.4         19.6
    == check-scan-shift
    build/eco/layout/6_final.v: 16 chains traced, 1519 to 1520 flip-flops
    every eco check passed

Sign-off's [frozen] figures are 22 cells added, 2 removed, 0 resized, 0 moved and 68 nets
rerouted. The stage destroyed the wires of 46 nets, the 22 new ones and 24 whose pins changed. A
comparison of the two DEFs (read once, with a throw-away script) finds another 20 nets whose
pins did not change but whose wires the router moved around the new ones, and 3 nets removed
with the two swept cells; the sign-off figure of 68 counts more than these 66 changed or new
nets, and the difference was not traced.

=============================== =============== ===============
Figure                          Release 1.0.1   Release 1.1
=============================== =============== ===============
setup at SS, func               +17.7 ps        +16.8 ps
hold at FF                      +3.1 ps         +3.1 ps
scan shift, setup at SS         +2,138 ps       +2,137 ps
cells added, removed            n/a             22, 2
cells resized, moved            n/a             0, 0
nets rerouted                   n/a             68 (sign-off), 46 (stage)
scan chains                     1,519 to 1,520  1,519 to 1,520
new flip-flops from the mean    n/a             17.4 ps (SS), 11.0 ps (FF)
power at SS                     139.27 mW       139.27 mW
placed cells                    86,442          86,462
=============================== =============== ===============

The table gives the clean-checkout run of b012023 for both releases. The run of f00a009 gave the
same figures. The first sign-off run, on the stage before the chains were balanced, read
+17.3 ps and 55 rerouted nets in the stage.

What failed on the way
----------------------

- The first trial ran on a layout in ``build/`` older than release 1.0; the rebuild that
  followed the new stamp rule gave release 1.0's DEF, and every figure here is on that.
- The stage found no clock gate at first: the database keeps the brackets of escaped names with
  their backslashes. Names are now matched in both forms.
- The new flip-flops were first placed in the middle of their cones, 50 to 57 um from their leaf
  nets. They now sit at the middle of the leaf net's sinks, and only the gates follow the cones.
- The sweep kept the full adder whose second output drives a net without load; a cell is now
  removed when none of its outputs has a load.
- All three new flip-flops went into chain 0 ahead of their nearest flip-flops, which made it
  1,523 long, and ``check-floorplan`` failed with "scan chains differ by 4 flip-flops". The stage
  now traces the chains (through the port, hold and repair buffers and inverters on the links)
  and stitches each flip-flop into a chain of the shortest length. Those chains lie in the east
  stripes, so the three scan links are 138 to 148 um long; their setup slack is over 280 ps in
  mode func.
- The first sign-off run was started before the configuration had supply feed points and was
  stopped; ``make eco-power-sources`` writes them as for the release.
- The release case ``packets`` writes 0x06 = 0xFFF4, so its output changes in release 1.1
  (``pix_out`` and the luma strips made from it); ``make eco-cases`` allows exactly those two
  files to differ.

Not checked: the bypass in the workload and random-start runs, and a reset that cuts a packet at
its 0x06 write (verification, Dither bypass).
