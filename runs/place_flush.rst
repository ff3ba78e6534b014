Placement with the luma windows on the core edge
================================================

The floorplan rounded the luma windows' row up to the next 2.16 um step, which left them 2.16 um
above the core's south edge instead of on it. They now stand on the edge, as the floorplan
intends, and the memory rows are otherwise unchanged. The placement at seed 1 is the current one.

=================== ========== ========== ========== ==========
Figure              run (4)    seed 1     seed 2     seed 3
=================== ========== ========== ========== ==========
WNS (ps)            -17.6      -55.3      -50.1      -59.8
TNS (ps)            -170       -2,751     -3,269     -6,820
failing ends        21         80         n/a        n/a
area (um2)          36,941     36,504     n/a        n/a
=================== ========== ========== ========== ==========

The three seeds agree within 10 ps, so run (4) was a good draw rather than a better floorplan.
Of the 80 failing ends, 64 are the knot registers of the blend (``u_blend.block_knot_low`` and
``block_knot_high``), all behind the one-bit tile buffer select, which fans out to the table
select of every knot::

    u_blend.tile_buffer/QN (SDFHx4_ASAP7_75t_SL)      48.6    48.6
    rebuffer6373/Y (BUFx6f_ASAP7_75t_SL)               99.9   394.8
    ...
    u_blend.block_knot_high[30]/D (SDFHx2_ASAP7_75t_R)        664.3
    slack -55.34

The other 16 are in ``u_search``, in the second-best register of node 2 of the compare tree and
in the quad registers of five SAD columns, all within 14 ps. Register cloning is allowed in repair
but copied no register here. Copies of the select register in the RTL, one for each group of
knots, would take the wire out of this path.

A global route of the placement ends without overflow, at 14.6% of the tracks, with 1.3% of the
die above 100% of what detailed routing can fill. Hold before the tree is -41.6 ps at 1,002
ends, 998 of them memory inputs, with ideal clocks.

The early sign-off run on ``build/tde/3_place.def`` passed its five checks (lock, taps,
exceptions, constrained and sdc) in both modes. The clock tree, routing and every later check
were not run on the full design.
