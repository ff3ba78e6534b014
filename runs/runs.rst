Runs
====

Each row is one run of the flow on the full design at 658 ps. Slacks are in ps at the slow corner
(hold at the worse corner), with the layout constraints and the sign-off aim of the router, ideal
clocks before the tree and estimated wires before routing. A row that stops at placement gives
the overflow of a trial global route that is not kept. A routed row gives sign-off's figures from
extracted wires, or the router's own extraction (r) where sign-off stopped early. Area counts
cells, taps and memories, without fill.

=================== ============== ========= ========== ======= ======== ====== ===============
Run                 Stage reached  WNS       TNS        Hold    Overflow DRC    Area (um2)
=================== ============== ========= ========== ======= ======== ====== ===============
synth_trial_        synthesis      +1 (est.) n/a        n/a     n/a      n/a    33,536
place_scan_enable_  placement      -638      -5,132,962 -39     n/a      n/a    n/a
place_repair_ (1)   placement      -418      -149,388   -40     n/a      n/a    n/a
place_repair_ (2)   placement      -78       -18,537    -43     0        n/a    36,434
place_repair_ (3)   placement      -132      -43,267    -40     0        n/a    36,437
place_repair_ (4)   placement      -17.6     -170       -40     0        n/a    36,941
place_flush_        placement      -55.3     -2,751     -42     0        n/a    36,504
pdn_m8_             floorplan      n/a       n/a        n/a     n/a      n/a    n/a
cts_first_ (a)      clock tree     -137.6    -62,681    n/a     n/a      n/a    n/a
cts_first_ (b)      global route   -112.4    -31,398    +0.8    0        n/a    39,188
cts_first_ (c)      global route   -162.3    -55,442    -18.8   0        n/a    39,052
cts_first_ (d)      global route   -85.3     -6,057     +1.7    0        n/a    38,912
route_first_        sign-off       +23.7     0          +8.1    0        0      39,144
route_rtl_fix_ (1)  ECO            -48.9 r   n/a        +0.6 r  0        4      38,248
route_rtl_fix_ (2)  sign-off       -11.2 r   -22 r      +0.9 r  0        0      38,477
route_rtl_fix_ (3)  sign-off       +41.9     0          +5.1    0        0      38,477
clone_inputs_       sign-off       +27.4     0          +6.9    0        0      38,224
closure_ (1)        sign-off       +33.0     0          +6.3    0        0      37,448
closure_ (2)        ECO            +20.3 r   0 r        +5.2 r  0        0      37,542
closure_ (3)        global route   +22.2     0          +2.3    0        n/a    37,177
closure_ (4)        sign-off       +34.2     0          +6.4    0        0      37,230
closure_ (5)        sign-off       +17.7     0          +3.1    0        0      37,019
release_ (1.0)      sign-off       +17.7     0          +3.1    0        0      37,019
release_ (1.0.1)    sign-off       +17.7     0          +3.1    0        0      37,019
eco_dither_         sign-off       +16.8     0          +3.1    0        0      37,021
release_ (1.1)      sign-off       +16.8     0          +3.1    0        0      37,021
=================== ============== ========= ========== ======= ======== ====== ===============

.. _synth_trial: synth_trial.rst
.. _place_scan_enable: place_scan_enable.rst
.. _place_repair: place_repair.rst
.. _place_flush: place_flush.rst
.. _pdn_m8: pdn_m8.rst
.. _cts_first: cts_first.rst
.. _route_first: route_first.rst
.. _route_rtl_fix: route_rtl_fix.rst
.. _clone_inputs: clone_inputs.rst
.. _closure: closure.rst
.. _release: release.rst
.. _eco_dither: eco_dither.rst
