Clock gates split at placement, port registers balanced, die at 1.6:1
=======================================================================

The sign-off run on the layout of commit bc9168d left three classes of misses, and each came from
the order of the flow or from the outline:

- clock-pin slew of 106.3 ps against 60 at typical, at 15 register copies, and chain 1 branching
  at ``u_luma_window.first_macro_q2[0]``. The tree builder copied clock gates next to their
  registers, every copy hung on the same enable, and a clone pass after the tree then copied
  the enable drivers. Those copies joined their originals' leaf clock nets and their scan
  inputs, and no later step rebuffered or chained them.
- port registers up to 49.8 ps from the mean clock arrival against 32.9, at
  ``u_config.writes_left[2]``, on a late branch at the west edge.
- the die aspect of 1.580 against 1.6, and a trial at 1.6 that lost 127 ps at the tile
  buffers' address pins and the accumulator window's strip counters.

Fixes
-----

``flow/gate_split.tcl`` splits every clock gate into groups of at most 24 registers by place,
right after the first placement. The copies are ordinary cells that timing-driven placement,
setup repair and clone pass 2 see, so the enable drivers are cloned from placed timing and the
scan stitch chains every register. The tree builder gets gates that already sit with their
registers and copies none, and the clone pass after the tree is gone.

``flow/port_balance.tcl`` runs after the tree, before timing repair. A port register that lies
more than 20 ps from the mean arrival at either corner moves to a leaf net of its own branch
(the same clock gate, or the ungated tree) within 40 um whose registers arrive closest to the
mean, at most four to a leaf. A trial without that cap moved 39 registers onto one leaf and
made it 54 ps late.

The outline keeps its height on the memory grid and is 2.27 um narrower: core
176.580 x 285.120 um, die 180.900 x 289.440 um (52,360 um2, aspect 1.600). The timing aim of
the router now matches sign-off's (``runs/flow_agreement.rst``), and repairs keep a stated
setup margin of 10 ps.

Runs
----

All runs start from the synthesized netlist of the frozen RTL, which this flow rebuilds
bit for bit. The first three use the new outline and differ only in the size of the gate groups.
The last uses the outline of the earlier trial (core 178.416 x 287.280 um) with groups of 32,
to see whether a change of outline of 1% still moves the macro paths by 100 ps. "Gate ahead"
is the tree builder's figure for the earliest clock gate against the last register.

=============================== ========== ========== ========== =============
Figure                          groups 32  groups 16  groups 24  trial outline
=============================== ========== ========== ========== =============
clock-gate copies               666        1,406      931        666
placed WNS at SS (ps)           +6.6       -49.6      -13.1      -4.1
after the tree, WNS (ps)        +12.7      +14.9      +12.4      +13.7
gate ahead of last register     196.7 ps   171.8 ps   144.6 ps   166.4 ps
port registers from the mean    12.1 ps    11.9 ps    12.4 ps    53.9 ps (a)
global route, setup / hold      +17.6/+6.8 +17.6/+6.9 +29.1/+5.8 +22.2/+2.3
routed (router), setup / hold   +24.4/+6.5 +20.3/+5.2 +25.7/+6.1 not routed
router violations               0          0          0          n/a
cell area at global route (um2) 37,448     37,542     37,230     37,177
=============================== ========== ========== ========== =============

(a) the uncapped balancing described above.

Groups of 24 give the earliest gate 144.6 ps ahead of its last register, against 184 ps with the
tree builder's gate copies and 218 ps without copies (``runs/cts_first.rst``), and keep the
placed WNS within 5% of the period (-13.1 ps against 32.9). Groups of 16 double the enable loads
and miss that at placement; groups of 32 leave the gates higher in the tree. The flow takes 24.

The trial outline, 1% taller than the chosen one, reached global route 4.6 ps better than the
chosen outline with the same settings. The 127 ps of the earlier trial came with the router's
old timing aim, which scaled late data by 1.15 and drove placement and repair differently; with
the aim fixed, no macro path moves by more than a few ps with the outline, so the memory
interface registers are not held in regions. The worst paths at global route are SAD column
sums and the configuration unit's counters, not memory pins.

Sign-off
--------

Rows (1), (4) and (5) of the table of runs had full sign-off runs on 2026-12-24. (1) is the layout
with groups of 32. (4) is the layout that commit 40b7482 builds, with groups of 24. Both passed
the clocks check in both modes (clock-pin slew and port skew), the slack, electrical, drc, lvs,
routing and ir checks, and every other check except the random item of the rtl check, which is a
fault of the command (``signoff/pending``), and the record check, whose figures had moved from
the last recorded run. (4) read setup +34.2 ps at SS and hold +6.4 ps at FF.

The clock-tree check of the project failed on (4)::

    slow: 1 port registers more than 30 ps from the mean arrival 329.4 ps, worst 30.8 ps at u_luma_window.read_address_q[8]$_DFF_P_

Sign-off's own bound of 32.9 ps passed. The balance had traced port paths without the scan ports
and through fewer arcs than the check, which counts 479 port registers against the balance's 434,
so it never saw this register. The balance and the tree stage's report now take the same 466 registers as the check, aim at
15 ps, and can lift a late register onto the net that feeds its own leaf buffer. Only the tree
stage and those after it ran again (commit 47e3875):

============================== ============= =============
Figure                         (4) 40b7482   (5) 47e3875
============================== ============= =============
port registers, tree stage     12.4 ps (434) 13.9 ps (466)
clock-tree check, SS / FF      30.8 / 13.4   19.6 / 13.1
setup at SS, sign-off          +34.2 ps      +17.7 ps
hold at FF, sign-off           +6.4 ps       +3.1 ps
router, setup / hold           +25.7 / +6.1  +11.1 / +3.5
cell area (um2)                15,718        15,508
power at SS                    141.7 mW      139.3 mW
own checks                     clock-tree    all pass
                               fails
============================== ============= =============

The move of one register changed the repair that follows the tree, and the routed layout came out
with 16.5 ps less setup slack and 3.3 ps less hold slack. Both still pass, and every own check
passes on (5). The router's figures stay within 7 ps of sign-off's.
