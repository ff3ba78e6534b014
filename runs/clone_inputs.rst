Register copies rejoined at placement, second full sign-off
===========================================================

The first CI run of the flow stopped at early sign-off on the placed design::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 1 endpoints are unconstrained: u_blend.blend_read_buffer$_DFF_P__clone2_1/D

The clone pass after the placement's repair had left this copy's D pin on a net without a
driver, and only the ECO stage rejoined it, so placement, the clock tree and global routing
repaired the design with one register unclocked by data. ``clone_inputs.tcl`` now also runs at
the end of the placement and clock-tree stages. The flow was run again from the same floorplan
and netlist (commit bc9168d, 8 threads), and early sign-off on the new placed design passed
lock, placement, exceptions, constrained and sdc.

The whole sign-off run on the new routed block ended in SIGNOFF OPEN: every failing item is in
``signoff/pending``::

    SIGNOFF OPEN tde (not signed off): 26 passed; open: rtl, clocks
    fail port_skew/func/SS/clk: 0.049816 ns (at most 0.0329), u_config.writes_left[2]
    fail slew/func/TT: 106.26 ps (at most 60), u_search.column_enable[2]$_SDFF_PP0__clone3_1/CLK
    fail random: 8 differences from the RTL in 64 random runs ... u_tile_buffer.blend_buffer_q[0]
    PASS  ir  2 of 2 items passed

============================== ================ ================
Figure                         af6c850 layout   bc9168d layout
============================== ================ ================
setup, func, SS (ps)           +41.9            +27.4
hold, worst (FF, ps)           +5.1             +6.9
router's setup after ECO (ps)  -11.1            -21.7
router violations              0                0
static IR drop                 error (stale     1.30% (8.2 mV)
                               feed points)
port registers from the mean   38.2 ps          49.8 ps
clock-pin slew at TT           96.3 ps          106.3 ps
placed cells                   101,234          100,489
utilization                    75.5%            75.1%
power at SS                    145.4 mW         144.2 mW
============================== ================ ================

The port skew and the clock slew grew with the new placement; their causes are unchanged
(the parser's port registers on a late branch, and copies made after the tree on stretched leaf
nets). The own checks on this layout gave the same verdicts as before: vt_mix 26.3%, blend
latency 14, fanout, stage balance (65.8% or more) and the reset run pass; clock_tree (48.5 ps),
floorplan (aspect 1.580) and scan_shift fail and are listed.
