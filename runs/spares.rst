Release 1.3: spare cells and the metal-only dither bypass
=========================================================

The base is the RTL of release 1.0.1 laid out again at 658 ps with spare islands (``make SPARES=1``,
``build/tde_spare``), in the outline, memory places, grid and pins of release 1.0.1. The dither
bypass of release 1.1 is carried into the routed base as a metal-only change (``make eco
SPARES=1``, ``build/spare_eco``). Every run used 8 threads. Slacks are at SS for setup and at FF for
hold, from the flow's estimates before routing, its own extraction after, and sign-off where
marked.

Trials at placement and global route
------------------------------------

The first trial placed 57 islands on a 21.6 um grid east of the input strip, 41 on the grid and 16
added where the configuration, blend and output units sit (1,026 cells, 119.7 um2)::

    spares: 57 islands, 1026 cells, 119.7 um2, 0 points without room ()

At placement it missed by 3.4 ps with ideal clocks (release 1.0.1: 13.1 ps), and at global route it
met setup by 19.9 ps and hold by 8.8 ps. The dither change, mapped onto the spare types by
synthesis as 26 gates and 3 flip-flops and wired in on that database, took the spares of three
islands at the west end of the band between the memory rows, and met setup by 115.6 ps and hold by
20.7 ps through the new logic (placement estimates).

The review of the plan (design review, Review of the spare cells) worked its cases on this trial.
It found no island in the input strip, which holds the configuration and gain logic and part of the
blend. The dither cone's pins lay there, 15 of its new wires were 50 um or longer (108.7 um at
most), one new branch took the slack of ``u_config.word[4]`` to ``staging_threshold[4]`` from
+107.8 to +10.4 ps, and a change in the gain unit would have found its nearest islands 76 to 95 um
away. The islands now include a column 10 um inside the core's west edge. The second trial had 69
islands and met setup by 19.2 ps and hold by 8.0 ps at global route.

First routed base
-----------------

The flow met setup by 19.98 ps and hold by 8.22 ps, with no router violation, and the routed repair
stage had nothing to repair. The first sign-off run stopped in netlist reading, in structure, equiv,
rtl and crossings::

    ERROR: Cannot add cell `\spare_c00_r00_tie_0' because a signal with the same name was already created

Each tie cell drove a net of its own name. The nets are now ``spare_..._low_<n>``. The second run
on the same layout passed 29 checks, with setup +23.0 ps and hold +5.4 ps, 144.9 mW, and failed the
rtl check's random item (a fault of the command, below) and ``record``. ``make checks SPARES=1``
failed ``check-views``::

    fast: scan_in[3] misses its hold budget by 5.1 ps on the views
    fast: scan_in[7] misses its hold budget by 1.5 ps on the views

The check times the ports from the mean clock arrival at each corner, and sign-off from the
constraints' reference register, whose arrival at FF lies 16 to 19 ps from that mean; sign-off read
+11.1 and +17.7 ps on the same paths. The routed repair stage now buffers every scan input that
meets hold at FF by less than 25 ps (``test_input_hold_guard``, 0 for the earlier releases). Running
that stage also let the router's repair pad 3,378 hold ends that met hold narrowly, with 2,849 hold
buffers (0.6% of the cell area), so the flow's hold at FF rose from +8.22 to +10.52 ps::

    eco: 8 scan inputs under the hold guard of 25 ps at FF
    eco: 4 hold buffers on scan inputs

Final base
----------

Sign-off (2026-12-25, ``build/tde_spare``) passed 29 checks and failed the rtl check's random item
and ``record`` (no row yet; the release run writes it). ``make checks SPARES=1`` passed every own
check, ``check-spares`` and its fault run included, and ``check-views`` read 12.7 ps at the worst
scan input::

    SIGNOFF FAIL tde_spare (not signed off): 29 passed; failed: rtl, record; not applicable: antenna, levels, faults
    fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[2] in cycle 0, ...
    69 islands, 1242 cells; 92265 standard cells, median 10.6 um from an island, farthest 32.0 um (_094713_), 0 beyond 35.0 um

The random item fails as on release 1.0.1. In the base's netlist ``blend_buffer_q[2]``, ``[4]``,
``[6]`` and ``[7]`` load from the layout's copy ``u_blend.blend_read_buffer$_DFF_P__clone2_1`` and
the other four from its original. ``signoff/pending`` lists it as a ``tool:`` row, and ``make equiv
SPARES=1`` stands in.

The spare cells themselves cost little. On the base's netlist with its extracted wires, the static
timer gives the 1,242 spare cells 0.010 mW of leakage at SS, and the clock pins of the 69 spare
flip-flops 0.13 mW (vectorless). The rest of the difference to release 1.0.1 comes with the new
layout: the clock tree has 1,650 buffers against 785 (clock power +2.8 mW), and the hold repair to
8 ps and the scan input guard add buffers (combinational power +1.9 mW). A trial of release 1.0.1's
netlist with only the pins placed from the pin order built a tree of 1,213 buffers
(``build/trial_pins``, to the tree only), so the size of the tree follows the placement.

Metal-only dither bypass
------------------------

The first equivalence run of the change gave no answer::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_config.g_bank[0].held_dither_off$_DFF_P_:clock differs

The three new registers sit on spare flip-flops of the free-running tree with a load enable, where
the synthesized copy clocks them from their clock gates. The change's equivalence job now lets a
library clock gate stand for an enable, and the pairing takes the stage's list of used spares. The
netlist of the change then proved equal to the synthesized copy.

The first frozen check read ``layers`` as the layers to keep: with M2 to M7 and V1 to V6 listed,
every rerouted net failed on them, and with M1 added, every new V1 via failed on M1, because its
landing on a cell pin is M1 shape. The configuration now keeps V7, M8, V8 and M9 beside the cells and
fill.

The stage used 29 spares (26 gates, 3 flip-flops) of islands ``spare_c00_r06`` to ``r09`` in the
strip column and ``spare_c02_r05`` in the band, rewired the D pins of ``u_blend.stage2_dither[2]``
and ``[3]``, and routed 57 nets again, with no router violation::

    eco: 29 spares used, 2 registers rewired, 57 nets routed again

Sign-off of the change (2026-12-25, ``build/spare_eco``) passed 29 checks, frozen with no cell
added, removed, resized or moved and the supply layers unchanged among them, and failed the rtl
check's random item on the same four registers as the base (the change keeps them and the copy
they read) and ``record``. The router routed 3 nets beyond the 57 whose wires the stage destroyed::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=60
    SIGNOFF FAIL tde_spare_dither (not signed off): 29 passed; failed: rtl, record; not applicable: antenna, levels, faults

Through the new logic the flow's extraction gives setup +131.8 ps at SS (into
``u_blend.stage2_dither[3]``) and hold +49.9 ps at FF (into the D of ``spare_c00_r07_sdfh_0``),
and the block's worst setup moved from +19.74 to +19.70 ps. ``make eco-equiv SPARES=1`` proved the
patched RTL equal to its synthesis and the change's netlist equal to that synthesis. With the
stage's list of used spares damaged (the flip-flops of banks 0 and 1 swapped), the same job found
the netlists different and named the cone of ``u_blend.stage2_dither[2]`` as the suspect (its
verdict is kept in ``tools/equiv/verdicts.txt``).

Before and after
----------------

=============================== ================== ================== ==================
Figure                          Release 1.0.1      Base               Metal-only change
=============================== ================== ================== ==================
setup at SS (sign-off)          +17.7 ps           +22.6 ps           +21.5 ps
hold at FF (sign-off)           +3.1 ps            +10.4 ps           +10.4 ps
port registers from the mean    24.7 ps            13.3 ps            13.3 ps
standard cells                  86,442             93,507             93,507
spare cells                     none               1,242 (69 islands) 1,213 free, 29 used
cell area (sign-off)            15,508 um2         16,354 um2         16,354 um2
utilization with memories       74%                75%                75%
SLVT share                      8.1%               16.5%              16.5%
clock buffers                   785                1,650              1,650
power at SS                     139.3 mW           145.1 mW           145.2 mW
leakage at SS                   2.11 mW            2.58 mW            n/a
static drop, VDD / VSS          1.32% / 0.97%      1.50% / 1.17%      1.50% / 1.17%
cells added, removed, resized,  n/a                n/a                0, 0, 0, 0
moved
nets routed again               n/a                n/a                60
rtl check, random item          fails (tool)       fails (tool)       fails (tool)
=============================== ================== ================== ==================

Not checked
-----------

The spare gates and the D pins of the spare flip-flops are not tested by the shift test, so a defect
in one is found only when a change uses it. The dense islands are placed from the first, wire-length
placement, where the configuration unit's registers are spread, so none was added in the strip
column. No second change was carried out on the spares; the review estimated one in the gain and
search units. The power of the spares is a vectorless estimate of the static timer.
