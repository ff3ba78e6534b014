Placement with setup repair
===========================

After the scan enable fix the placement still missed by 418 ps. The worst paths were long wires
between the units, driven through chains of weak buffers, for example the accumulator window's
queue pointer to the write data of a window memory::

    rebuffer4491/Y (BUFx2_ASAP7_75t_SL)    32.8   220.4
    rebuffer4492/Y (INVx1_ASAP7_75t_L)    406.5   626.9
    rebuffer4493/Y (INVx2_ASAP7_75t_L)    337.2   964.2
    u_acc_window.g_queue[2].u_ram.u_ram/wd_in[17]   1006.2

The placement stage ran only design repair after timing-driven placement. It now also runs setup
repair on the legal placement, then places again (2). The port delays were then taken as fixed
budgets rather than shares of the period (3), which changed nothing in principle but moved the
result by 54 ps, a measure of how much the repair varies from run to run. Repair had priced area
high against period and ended early, judging the clock out of reach, so the router's settings now
take 10% of area for 1% of period, as the cell rows have room (57% of the free area), and close
the ends within reach (4).

======================== ========== ========== ========== ==========
Figure                   (1)        (2)        (3)        (4)
======================== ========== ========== ========== ==========
WNS (ps)                 -418       -78        -132       -17.6
TNS (ps)                 -149,388   -18,537    -43,267    -170
failing ends             2,454      723        n/a        21
cell and memory area     n/a        36,434     36,437     36,941
======================== ========== ========== ========== ==========

The SLVT share of the cells in (4) is 12.1%, against the limit of 35%.

All 21 failing ends are in ``u_search``: 16 in the second-best register of node 1 of the SAD
compare tree and 5 in SAD column row registers. The worst path starts at node 3's second-best
register, whose output takes 199 ps to switch under its load::

    u_search.u_compare.g_node[3].g_used.second_q[5]/QN (SDFHx2_ASAP7_75t_SL)  199.4  199.4
    ...
    u_search.u_compare.g_node[1].g_used.second_q[8]/D (SDFHx1_ASAP7_75t_L)            625.7
    slack -17.60

A global route of this placement ends without overflow. The layers are used at 11% to 18%, and
the tightest spot, at the tile buffers' pin edge, reaches 117% of what detailed routing can fill
over 1.6% of the die. Cell density is even across the core, about 62% in each of the input
strip, the north-east field, the middle band and the SAD area. The timing-driven placement spread
the cells to its target density and did not keep the north-east field as sparse as the plan
expects.

Run (4) is superseded by place_flush.rst, which moves the luma windows. A trial with the router's high effort gave -38.9 ps and -2,107 ps, worse than normal effort, and
was not kept. Not checked at this stage: the clock tree, hold at the fast corner with a built
tree, routing and all sign-off checks but the early ones (lock, sdc, constrained, exceptions and
taps passed on this placement).
