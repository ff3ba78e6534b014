Routed block after the RTL timing fixes
=======================================

The RTL commit with the timing fixes of the blend, the SAD columns, the search and the tile
buffer was synthesized again. Synthesis gave 75,368 cells, 24,057 of them registers, and
12,357 um2 of cells by the layout's count, which is 66.1% of the existing core. The outline was
therefore kept (``CORE_OUTLINE`` of 178.848 x 285.120 um).

The same run took the M9 straps from a pitch of 10.8 um to 5.4 um, after the drop of
route_first.rst. The first route of the denser grid left four violations of its own, all in one
supply stack::

    Violations left: 2 Cut Spacing on V8, 2 Min Step on M8.
      4 at ( 104.64 34.27 ) - ( 104.77 34.31 ): pins or wires hemmed in by obstructions or supply wires

An M9 strap there straddles the edge of luma window 3's halo, so it meets the rails over 0.19 um
of its 1.2 um, and the grid generator fitted a narrow stack into that overlap. The grid script
now removes every stack whose V8 via is narrower than the strap, together with its pads
(7,639 shapes), and the rails take their current from the next strap. A first version of that
rule also took out the stacks of rails between the M8 straps, which the grid check stopped::

    power grid: 26951 M8 shapes, 0 stack vias under the other net and 26085 M8 vias past a strap end removed
    [ERROR PSM-0069] Check connectivity failed on VDD.

=============================== ============ ============ ============
Figure (slow corner, ps)        placement    clock tree   global route
=============================== ============ ============ ============
WNS                             -159.3       -34.1        -84.2
TNS                             -5,534       -133         -903
hold                            -41.2        +2.1         +2.0
=============================== ============ ============ ============

The worst end is a scan output at placement (``scan_out[2]``) and at global route
(``scan_out[4]``). The chains are now stitched after the placement's repair, so the buffer at the
end of a chain stands at its last flop. In the chains that cross the luma windows that flop lies
above the memories, far from its pin on the south edge, and the next repair is the tree's. The tree's and the ECO's repairs closed it to -2.1 ps on
the router's extraction. Without it the worst end is ``u_config.tile_in_ready`` (-37.4 ps at
global route), whose D input takes ``tile_in_valid`` through the parser's accept logic. The ECO
stage then repaired on the router's extraction::

    eco: setup -48.64 ps, hold -4.05 ps on the routed layout
    setup -48.64 -> -11.20
    hold -4.05 -> 0.94

Both routes ended without violations.

The first sign-off run of this layout failed its gate-level simulations on the final netlist, in
every test, while the synthesized netlist passed all of them::

    FAIL  structure    5 of 6 items passed, 44 s
            fail undriven: ... u_blend.blend_read_buffer$_DFF_P__clone2_1.D
    FAIL  gatesim      12 of 24 items passed, 395 s

``u_blend.blend_read_buffer`` toggles, so its own D pin is one of its loads. The register split
disconnected all loads before it made the copies, and each copy took the original's D net while
that pin was open. The copies now take the original's inputs after every load has its new net.
The run was stopped there and the layout built again from placement.

The rebuilt layout failed the same check on the same pin. This time the copy had a D net after
the split, but a later repair rebuilt the logic in front of the original's D pin and moved the
original to a new net (``net21714``), leaving the copy on the old one (``net924``) with no driver.
Which repair did it was not traced. The global route and ECO stages now join any input of a
copy whose net has no driver to the net of the same pin of its original, once before the ECO's
repair and once after it::

    register copies: 1 inputs joined again to their original's nets
    eco: setup -48.64 ps, hold -4.05 ps on the routed layout
    register copies: 0 inputs joined again to their original's nets
    eco: 1517 nets lose their wires
    setup -48.64 -> -11.11
    hold -4.05 -> 0.93

The ECO's detailed route ended without violations.

The full sign-off run of this layout (with ``--record``, which wrote runs/signoff.csv) met setup
and hold in both modes at all three corners:

======================== ========== ========== ==========
Figure (ns)              SS         TT         FF
======================== ========== ========== ==========
setup, func              +0.0419    +0.1167    +0.1571
hold, func               +0.0178    +0.0128    +0.0051
setup, shift             +2.154     +2.245     +2.292
hold, shift              +0.0178    +0.0128    +0.0051
======================== ========== ========== ==========

================================ ==============
Figure                           Value
================================ ==============
cells at synthesis               75,359
placed cells (no fill or taps)   101,234
SLVT share of placed cells       26.6%
utilization                      75.5%
router violations                0
wire length                      704,451 um
power at SS                      145.4 mW
clock latency, skew              342 ps, 63 ps
largest register load            32 (reset tree aside)
================================ ==============

Its verdict was FAIL on three checks::

    FAIL  clocks       7 of 10 items passed, 1401 s
            fail port_skew/func/SS/clk: 0.03824 ns (at most 0.0329), u_config.writes_left[2]$_SDFFE_PP0P_/CLK at 0.3805, mean 0.3423; 2 of 465 port registers over
            fail slew/func/TT: 96.347 ps (at most 60), u_luma_window.first_macro_q2[1]$_DFF_P__clone1_28_clone3_1/CLK; 15 of 24353 pins over
    FAIL  rtl          6 of 7 items passed, 1582 s
            fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[0] in cycle 0, ...
    ERROR ir           1 of 2 items passed, 1261 s
            error drop/VDD: power.sources: ['M9', 9.72, 23.751] lies on no wire of VDD

The slew misses are at copies made after the tree, which join their original's leaf clock net at
the place of their loads. The port skew miss is the parser's ``writes_left`` register, which the
flow's own check had already put 32.8 ps from the mean (over its 30 ps) and which the flow did not
act on. The eight registers of the random differences are the ones the layout split into copies
at placement, and every difference lies in cycle 0, before the copies are first loaded. The IR
error is a fault of the configuration: the VDD feed points were still those of the 10.8 um grid.
They are now written from the final DEF.

With the feed points written from the final DEF (231 on each net), the IR check was run again on
its own (``--only ir``) and passed::

    PASS  ir           2 of 2 items passed, 681 s

======================== ============== ==============
Static drop at SS        10.8 um grid   5.4 um grid
======================== ============== ==============
VDD                      13.8 mV        7.6 mV (1.21%)
VSS                      19.9 mV        7.6 mV
======================== ============== ==============

The worst VDD point is now the root buffer of the clock tree next to the south edge, and the worst
VSS point a clock buffer in the north-east field, neither of them beside a memory. The first
column is route_first.rst, on the earlier netlist.
