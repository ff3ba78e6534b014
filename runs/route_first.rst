First routed block and sign-off
===============================

Run (d) of cts_first.rst was routed, repaired once more on extracted wires and signed off in
full, on the netlist of the trial synthesis. Detailed routing ended clean in five passes and two
minutes, with signals on M2 to M7 only. The ECO stage found setup and hold missed on the
router's own extraction and mended both::

    eco: setup -55.18 ps, hold -3.53 ps on the routed layout
    eco: 760 nets lose their wires
    setup -55.18 -> -36.41
    hold -3.53 -> 2.44

Sign-off's extraction reads these paths faster than the router's does, and met every path in
both modes at all three corners:

======================== ========== ========== ==========
Figure (ns)              SS         TT         FF
======================== ========== ========== ==========
setup, func              +0.0237    +0.1145    +0.1535
hold, func               +0.0189    +0.0122    +0.0081
setup, shift             +2.149     +2.243     +2.291
hold, shift              +0.0189    +0.0122    +0.0081
======================== ========== ========== ==========

================================ ==============
Figure                           Value
================================ ==============
placed cells (no fill or taps)   111,211
cells at synthesis               76,976
SLVT share of placed cells       30.5%
utilization                      76.8%
router violations                0
wire length                      698,870 um
power at SS                      148.9 mW
clock latency, skew              343 ps, 48 ps
port registers from the mean     22.5 ps
static drop, VSS                 19.9 mV (3.16%)
static drop, VDD                 13.8 mV (2.19%)
================================ ==============

The verdict was FAIL on three checks::

    FAIL  ir           1 of 2 items passed, 1100 s
            fail drop/VSS: 3.1625 % (at most 3), 19.9 mV at hold77862 (105.219, 85.86)
    FAIL  rtl          5 of 6 items passed, 1391 s
            fail registers: 1131 of 22381 registers' next states differ from the RTL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tde

The drop is worst next to the edges of the memories. The hottest spot, at the north-east corner
of luma window 3, holds the memory's own clock buffer, and the rails there start at the halo and
reach their first VSS strap 7.7 um to the east, because the strap at 101.5 um lies over the
memory, where no rail runs. The VDD drop peaks in the same way at the east edge of tile
buffer 1. Away from the memories the drop is 8 to 12 mV. The M9 straps now repeat every 5.4 um
instead of 10.8, which halves the longest run from a rail end to a strap.

The rtl check compared the layout with RTL files that were edited in the working tree after
this synthesis (the blend, the SAD columns, the search and the tile buffer), so its failure says
that the layout is older than the RTL. The netlist equivalence with the synthesized netlist
passed. The record row is written by a run with ``--record`` once the figures settle.

Three register outputs drive more than 32 loads on the routed layout, all of them enables of
clock gates in ``u_search`` (``column_enable`` with 93, 90 and 88), because the tree builder's
copies of each gate all hang on the same enable. The split after placement cannot see these
copies. DRC ran on 111 of the die's 551 windows, as sign-off draws them. The checks that sign-off
does not run (scan shift through every chain, the four-state reset simulation, stage balance,
blend latency) were not run on this layout.
