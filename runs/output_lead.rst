Releases 1.4 and 1.5: output FIFOs of 39 words
==============================================

A write DMA that serves one output stream until it leads the other by 27 to 31 words could wait
forever, while the block stopped taking input. The blend begins a word of eight pixels only with
eight credits, and a credit comes back only when a word has left both streams. With 32 words a
stream, the leading stream could run ahead by only 32 less the lagging stream's count modulo
eight. From commit 5eb89bb the output depth is the define ``TDE_OUTPUT_DEPTH`` of the top, 32 by
default, which keeps the netlists of the frozen releases, and 39 in releases 1.4 and 1.5 (a store
of 38 entries and 39 credits). Either stream can then run 32 words ahead from every state. The
same commit disarms the design's checks in scan shift until the next reset, which changes no
netlist. Every run below is ``make ... LOW_POWER=1`` or ``WIDE=1`` at 8 threads, sign-off 1.6d.

Synthesis
---------

Release 1.0.1 synthesizes to a netlist byte for byte equal to that of commit ccf8fd5 (75,368
cells). Release 1.4 grows by 424 cells and 353 registers, release 1.5 to 96,792 cells:

============== ========= ========= ==========
configuration  cells     registers area (um2)
============== ========= ========= ==========
1.0.1          75,368    24,057    33,426.5
1.4            75,792    24,410    33,554.5
1.5            96,792    29,221    45,003.7
============== ========= ========= ==========

Clock tree of release 1.4
-------------------------

The first placement has 24,729 clock sinks. Under the bound of 30 ps the tree builder split the
gated groups into 1,975 buffers (1,680 leaves, 11 levels, skew 28.3 ps), and the flow stopped at
its limit of 900. The tree step alone on that placement, with the bound as the one change:

============ ======== ========== =================
bound (ps)   buffers  skew (ps)  latency at SS (ps)
============ ======== ========== =================
30 to 33     1,975    28.3       343.6 to 371.9
34           1,223    29.0       352.7 to 381.6
36, 40       830      28.7       353.0 to 381.7
============ ======== ========== =================

The cheapest tree lies within 30 ps, so release 1.4 takes a bound of 36 ps (commit 0ef84f5) and
keeps the stop at 900 buffers.

Port register of scan chain 1
-----------------------------

The first routed layout of release 1.4 met setup by +18.2 ps and hold by +8.2 ps in the flow,
but sign-off failed two items of its clock check::

    fail slew/func/TT: 74.054 ps (at most 60), u_luma_window.window_data[46]$_DFF_P_/CLK; 1 of 24729 pins over
    fail slew/shift/TT: 74.054 ps (at most 60), u_luma_window.window_data[46]$_DFF_P_/CLK; 1 of 24729 pins over

``window_data[46]`` is the last register of scan chain 1 and so a port register of
``scan_out[1]``. It lies at x = 13.4 um, 94 um from the copy of its clock gate
(``u_luma_window.u_window_gate.u_icg_clone0_13``, at 105.8 um) that the placement gave it. The
port balance after the tree found it 18.2 ps late with no nearer leaf on that copy's branch, and
moved it one level up, onto the gate's own net, which then had 21 fF of wire in the routed block.

Two trials on the same placement, each a change of the port balance alone:

============================================ ============================== =====================
trial                                        after the tree (flow, SS)      sign-off
============================================ ============================== =====================
no move onto a feed beyond 40 um             on its leaf                    port_skew/func/SS:
                                                                            40.35 ps (at most
                                                                            32.9), TT 35.5 ps
a clock buffer beside it on the gate's net   34.2 ps from the mean          not run
copies of a gate as one branch, and the      11.6 ps largest gap of any     clocks 10 of 10
buffer for a far feed                        port register                  passed
============================================ ============================== =====================

The copies of a clock gate share its clock and enable, so in release 1.4 they now count as one
branch (``port_balance_gate_clones``), and the register moves to a leaf of the copy
``u_icg_clone0_9`` nearby, about 3.7 ps from the mean by the estimate. A register moved onto a
feed whose driver lies beyond 40 um gets a clock buffer beside it (``port_balance_feed_reach``);
on this placement no register needs one. Both settings are off in the other configurations,
whose port balance does what it did before (commit bf3d48a).

Scan input guard in release 1.5
-------------------------------

The first routed layout of release 1.5 ended the flow at -7.41 ps of setup, at
``u_luma_window.window_data[404]$_DFF_P_/SI`` from ``scan_in[0]``, which the layout constraints
time at the functional clock. The routed repair had found the path 24.4 ps of hold at FF from the
port, short of the guard of 25 ps, and put a ``BUFx2`` behind the port, which adds 21.7 ps at SS on
a path that had +14.3 ps. The routed repair now takes such a buffer out again when the port's
setup becomes negative, and the port stays short of its guard (``flow/eco.tcl``)::

    eco: scan_in[0] kept short of its hold guard, since a buffer leaves it -7.66 ps of setup
    eco: 16 hold buffers on scan inputs

Sign-off times the scan inputs in the shift mode, where the path is 5 ns long.

Sign-off of release 1.4
-----------------------

The layout of commit bf3d48a routed with +21.2 ps of setup and +8.1 ps of hold in the flow.
Sign-off of the working build passed every check but two. ``rebuilt`` compared the committed
views before they were copied (commit 2b1083b). ``rtl`` reported the random item::

    fail random: 7 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[0] in cycle 0,
      u_tile_buffer.blend_buffer_q[1] in cycle 0, u_tile_buffer.blend_buffer_q[2] in cycle 0, ... and 2 more

Seven of the eight RTL registers ``blend_buffer_q`` load, through an inverter, from the layout's
copy ``u_blend.blend_read_buffer$_DFF_P__clone2_1``, which the command starts from another state
than its source. That is the fault of the command that ``signoff/pending`` lists for the other
layouts, and the first layout of release 1.4 passed the item only because no RTL register read
the copy there. ``make equiv LOW_POWER=1`` gives EQUIVALENT for synthesis against the RTL and for
the final netlist against synthesis (24,729 registers, 249 of them copies of 128 sources).

======================================== ===================== =====================
figure (sign-off)                        first layout          output FIFOs of 39
                                         (commit 9c11020)      words
======================================== ===================== =====================
verdict                                  SIGNOFF PASS          SIGNOFF OPEN (rtl
                                                               random item, tool)
setup at SS                              +26.6 ps              +30.0 ps
hold at FF                               +7.7 ps               +2.2 ps
synthesized cells                        74,886                75,783
power at SS, workload run                121.2 mW              121.5 mW
static drop, VDD and VSS                 1.37%, 0.99%          1.72%, 0.99%
clock latency at SS, skew                307 ps, 41 ps         348 ps, 56 ps
port registers from the mean, SS         23.2 ps               19.1 ps
clock buffers                            775                   830
======================================== ===================== =====================

Sign-off of release 1.5
-----------------------

The layout of commit 3bb8644 (routed repair with the guard check) routed with +2.71 ps of setup
and +8.06 ps of hold in the flow, the same at 4 threads as at 8, and its port balance moved no
register. Its clean-checkout sign-off passed every check but the rtl check's random item, which
reported ``u_tile_buffer.blend_buffer_q[0]`` to ``[3]`` in cycle 0, the registers that load from
the layout's copy of ``u_blend.blend_read_buffer`` as in the first layout. ``make equiv WIDE=1``
gives EQUIVALENT for both steps.

======================================== ===================== =====================
figure (sign-off)                        first layout          output FIFOs of 39
                                         (commit 56714ab)      words
======================================== ===================== =====================
verdict                                  SIGNOFF OPEN (rtl     SIGNOFF OPEN (rtl
                                         random item, tool)    random item, tool)
setup at SS                              +18.4 ps              +1.9 ps
hold at FF                               +6.3 ps               +5.2 ps
synthesized cells                        97,104                96,780
power at SS, workload run                151.0 mW              152.1 mW
static drop, VDD and VSS                 1.60%, 1.42%          1.61%, 1.60%
clock latency at SS, skew                340 ps, 46 ps         379 ps, 56 ps
port registers from the mean, SS         29.5 ps               32.7 ps
clock buffers                            1,179                 1,157
======================================== ===================== =====================

Not done
--------

Release 1.5 keeps +1.9 ps of setup at SS and 32.7 ps of port register spread against 32.9 ps.
Both meet their limits, and neither was improved by a further run or an ECO. Only one placement
seed was run for each layout. The settings of this record are off in the frozen configurations,
whose final DEFs the clean checkout rebuilt byte for byte as those of commit ccf8fd5, and the
frozen configurations were not signed off again.
