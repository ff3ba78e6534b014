Speed grade of 1.60 GHz: closure at 625 ps
===========================================

The grade is the RTL of release 1.0.1 synthesized and laid out again at 625 ps by the same flow
(``make GRADE=1600``), in the outline, memory places and grid of release 1.0.1. Four layouts
decided it. Each was built from synthesis to the final stage on 8 threads in 4 to 7 minutes.
Slacks below are at SS for setup and at the worse corner for hold. Placement is timed with ideal
clocks, the later stages with the flow's estimates and, once routed, its own extraction. Sign-off
figures are marked as such.

Synthesis at 625 ps gave 75,964 cells (75,368 at 658 ps), with 12.1% SLVT against 9.7%, and its
estimate of the layout met the clock with 2 ps to spare (75,964 cells, 24,057 of them registers,
33,486.7 um2 of cell area, from the synthesis log).

Trial at 625 ps
---------------

The first layout ran the flow of release 1.0.1 unchanged, with the grade's constraints. At
placement 11 ends missed, every one of them a SAD column sum of the search unit (``sad[13]`` to
``[15]`` and ``half_sum_q``, columns 4, 8, 11, 12, 13 and 15), from ``row_sum_q`` through the
column adder::

    worst slack max -11.54
    tns max -53.00
    u_search.g_column[11].u_column.sad[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  575.72  587.26  -11.54 (VIOLATED)

By class, the 40 worst ends at placement were:

=============================== ========================== =====================================
Class                           Worst at placement         After the tree and at sign-off
=============================== ========================== =====================================
SAD column sums                 -11.5 ps, 11 ends          met by the repair after the tree
best-SAD compare                above +12.2 ps             +27.6 ps at sign-off (second layout)
configuration counters          above +12.2 ps             met
memory reads                    above +12.2 ps             met
port paths                      above +12.2 ps             +25.5 ps from ``luma_in_valid``
detector, blend stages          +9.0 ps, +10.3 ps          met
=============================== ========================== =====================================

The column sums are the adder tree of the search unit, which sets the clock in both grades. The
repair after the tree took them to +11.8 ps, mostly by SLVT on their cones (SLVT rose from the
synthesis share to 19.1% at global route), so no class needed an RTL change. Global route had no
overflow and the router no violation. Sign-off's slack check gave setup +8.1 ps and hold +5.4 ps.

The full sign-off run on this layout failed ``frozen``: the pin placer had spread each stream's
group by the new netlist and moved 201 of the 289 pins along their edges::

    fail pins: 201 changes: acc_in_data[0] (was M4 0.0 218.112 0.084 218.136, is M4 0.0 218.496 0.084 218.52), ...

``make check-drop-in GRADE=1600`` failed on the same pins. Every check of that run that finished
before the layout was replaced passed.

Pins of release 1.0.1
---------------------

The floorplan now places every pin of the grade at the edge, layer and centre that the committed
pin order of release 1.0.1 gives (``PIN_PLACES``), instead of running the pin placer. The pins of
the grade's floorplan equal those of release 1.0.1's final DEF, and the full sign-off run passed
``frozen`` and 28 other checks. It failed ``slack`` on one hold end at FF, and ``record``, which
needs the first run with ``--record``::

    fail hold/func/FF: -0.002612 ns (at least 0), u_config.staging_margin_shift[1]$_SDFFE_PP0P_/QN to u_config.g_bank[1].held[295]$_DFF_P_/D; 1 of 50913 endpoints miss
    figures: ... power_mw=154.87 period_ns=0.625 setup_slack_ns=0.02301 hold_slack_ns=-0.002612 ...

The flow's own extraction read this end at +3.3 ps. The capturing register hangs alone on a leaf
buffer of its bank's clock gate whose wire took 53.5 ps at FF in sign-off, and sign-off read the
path 5.9 ps worse than the flow. The hold margin of 2 ps that serves release 1.0.1 does not
cover that.

Threshold voltages and hold margin
----------------------------------

Two changes went into the next layouts. After the tree, every SLVT cell whose output meets hold
at FF by less than 10 ps takes its LVT twin where its setup slack is 20 ps or more
(``flow/vt_hold.tcl``, ``slvt_hold_guard``). With that alone the third layout swapped 695 cells,
kept 264 on SLVT for setup, and ended with 18.9% SLVT and hold at +2.8 ps by the flow. The fourth
layout also repairs hold to 8 ps after the tree and at global route (``hold_margin``), and the
ECO stage repairs every end under 8 ps on extracted wires (``eco_hold_margin``)::

    hold-critical SLVT cells: 695 swapped to LVT, 264 kept for setup
    eco: setup 8.62 ps, hold 5.17 ps on the routed layout
    eco: 672 nets lose their wires
    setup 8.62 -> 11.04
    hold 5.17 -> 10.05

Sign-off's slack check on the fourth layout gave setup +14.6 ps and hold +9.9 ps, with no
violation from the router.

Results
-------

=================== =========== =========== =========== =========== ====================
Figure              Trial       Pins        SLVT guard  Hold 8 ps   Release 1.0.1, 658 ps
=================== =========== =========== =========== =========== ====================
placement WNS       -11.5 ps    -6.2 ps     -6.2 ps     -6.2 ps     -13.1 ps
after the tree      +11.8 ps    +11.7 ps    +12.1 ps    +10.2 ps    n/a
global route        +16.4 ps    +14.7 ps    +18.6 ps    +10.8 ps    +16.6 ps
hold, global route  +2.2 ps     +4.6 ps     +2.3 ps     +8.4 ps     +4.6 ps
routed, flow        +4.2 ps     +21.0 ps    +18.8 ps    +11.0 ps    +11.1 ps
hold, routed, flow  +5.5 ps     +3.3 ps     +2.8 ps     +10.1 ps    +3.5 ps
sign-off setup      +8.1 ps     +23.0 ps    not run     +14.6 ps    +17.7 ps
sign-off hold       +5.4 ps     -2.6 ps     not run     +9.9 ps     +3.1 ps
SLVT, placement     n/a         9.1%        9.1%        9.1%        n/a
SLVT, tree          n/a         21.8%       n/a         12.6%       n/a
SLVT, global route  19.1%       22.4%       n/a         19.4%       n/a
SLVT, routed        19.1%       22.4%       18.9%       18.8%       8.1%
router violations   0           0           0           0           0
pins as release     no (201)    yes         yes         yes         n/a
=================== =========== =========== =========== =========== ====================

The SLVT share was not kept for the placement and the tree of the trial, whose databases the
second layout replaced, nor for the tree and global route of the third. The third layout was not
judged by sign-off. The fourth is the layout of the grade, and its clean-checkout sign-off run is
recorded in the release record.
