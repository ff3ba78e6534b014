Runs
====

Each row is one run of the flow on the full design, at the period given in ps (658 for releases
1.0 to 1.1, 1.3, 1.4 and 1.5, 625 for the speed grade of 1.60 GHz). Rows named wide are release
1.5, the derivative of 48 SAD columns. Slacks are in ps at the slow corner
(hold at the worse corner), with the layout constraints and the sign-off aim of the router, ideal
clocks before the tree and estimated wires before routing. A row that stops at placement gives
the overflow of a trial global route that is not kept. A routed row gives sign-off's figures from
extracted wires, or the router's own extraction (r) where sign-off stopped early. Area counts
cells, taps and memories, without fill.

====================== ====== ============== ========= ========== ======= ======== ====== ===============
Run                    Period Stage reached  WNS       TNS        Hold    Overflow DRC    Area (um2)
====================== ====== ============== ========= ========== ======= ======== ====== ===============
synth_trial_           658    synthesis      +1 (est.) n/a        n/a     n/a      n/a    33,536
place_scan_enable_     658    placement      -638      -5,132,962 -39     n/a      n/a    n/a
place_repair_ (1)      658    placement      -418      -149,388   -40     n/a      n/a    n/a
place_repair_ (2)      658    placement      -78       -18,537    -43     0        n/a    36,434
place_repair_ (3)      658    placement      -132      -43,267    -40     0        n/a    36,437
place_repair_ (4)      658    placement      -17.6     -170       -40     0        n/a    36,941
place_flush_           658    placement      -55.3     -2,751     -42     0        n/a    36,504
pdn_m8_                658    floorplan      n/a       n/a        n/a     n/a      n/a    n/a
cts_first_ (a)         658    clock tree     -137.6    -62,681    n/a     n/a      n/a    n/a
cts_first_ (b)         658    global route   -112.4    -31,398    +0.8    0        n/a    39,188
cts_first_ (c)         658    global route   -162.3    -55,442    -18.8   0        n/a    39,052
cts_first_ (d)         658    global route   -85.3     -6,057     +1.7    0        n/a    38,912
route_first_           658    sign-off       +23.7     0          +8.1    0        0      39,144
route_rtl_fix_ (1)     658    ECO            -48.9 r   n/a        +0.6 r  0        4      38,248
route_rtl_fix_ (2)     658    sign-off       -11.2 r   -22 r      +0.9 r  0        0      38,477
route_rtl_fix_ (3)     658    sign-off       +41.9     0          +5.1    0        0      38,477
clone_inputs_          658    sign-off       +27.4     0          +6.9    0        0      38,224
closure_ (1)           658    sign-off       +33.0     0          +6.3    0        0      37,448
closure_ (2)           658    ECO            +20.3 r   0 r        +5.2 r  0        0      37,542
closure_ (3)           658    global route   +22.2     0          +2.3    0        n/a    37,177
closure_ (4)           658    sign-off       +34.2     0          +6.4    0        0      37,230
closure_ (5)           658    sign-off       +17.7     0          +3.1    0        0      37,019
release_ (1.0)         658    sign-off       +17.7     0          +3.1    0        0      37,019
release_ (1.0.1)       658    sign-off       +17.7     0          +3.1    0        0      37,019
eco_dither_            658    sign-off       +16.8     0          +3.1    0        0      37,021
release_ (1.1)         658    sign-off       +16.8     0          +3.1    0        0      37,021
grade_1600_ (trial)    625    sign-off       +8.1      0          +5.4    0        0      37,377
grade_1600_ (pins)     625    sign-off       +23.0     0          -2.6    0        0      37,706
grade_1600_ (SLVT)     625    ECO            +18.8 r   0 r        +2.8 r  0        0      37,475
grade_1600_ (hold)     625    sign-off       +14.6     0          +9.9    0        0      37,855
release_ (1.2)         625    sign-off       +14.6     0          +9.9    0        0      37,855
spares_ (trial)        658    global route   +19.9     0          +8.8    0        n/a    n/a
spares_ (strip)        658    global route   +19.2     0          +8.0    0        n/a    n/a
spares_ (first)        658    sign-off       +23.0     0          +5.4    0        0      37,647
spares_ (base)         658    sign-off       +22.6     0          +10.4   0        0      37,865
spares_ (change)       658    sign-off       +21.5     0          +10.4   0        0      37,865
release_ (1.3 base)    658    sign-off       +22.6     0          +10.4   0        0      37,865
release_ (1.3 ECO)     658    sign-off       +21.5     0          +10.4   0        0      37,865
low_power_ (gate)      658    clock tree     -62.7     -947       +3.3    n/a      n/a    n/a
low_power_ (trial)     658    global route   +35.8     0          +8.2    0        n/a    n/a
low_power_ (Vt)        658    global route   +29.6     0          +8.2    n/a      n/a    n/a
low_power_ (review)    658    global route   +29.2     0          +8.1    0        n/a    n/a
low_power_ (first)     658    sign-off       +26.6     0          +7.7    0        0      37,350
release_ (1.4)         658    sign-off       +26.6     0          +7.7    0        0      37,350
wide_ (trial)          658    synthesis      +6 (est.) n/a        n/a     n/a      n/a    44,961
wide_ (place)          658    placement      +0.2      0          -9.8    0        n/a    48,768
wide_ (tree 30)        658    clock tree     n/a       n/a        n/a     n/a      n/a    n/a
wide_ (first)          658    sign-off       +18.4     0          +6.3    0        0      49,896
wide_closure_          658    sign-off       +18.4     0          +6.3    0        0      49,896
output_lead_ (1.4a)    658    clock tree     n/a       n/a        n/a     n/a      n/a    n/a
output_lead_ (1.4b)    658    sign-off       +27.4     0          +7.6    0        0      37,640
output_lead_ (1.4c)    658    sign-off       +18.4     0          +7.6    0        0      n/a
output_lead_ (1.5a)    658    ECO            -7.4 r    -7 r       +8.1 r  0        0      49,978
output_lead_ (1.4)     658    sign-off       +30.0     0          +2.2    0        0      37,639
output_lead_ (1.5)     658    sign-off       +1.9      0          +5.2    0        0      49,978
release_ (1.4 new)     658    sign-off       +30.0     0          +2.2    0        0      37,639
release_ (1.5 new)     658    sign-off       +1.9      0          +5.2    0        0      49,978
eco_output_depth_ (a)  658    ECO, stopped   n/a       n/a        n/a     1,342    23,826 n/a
eco_output_depth_ (b)  658    sign-off       +18.5     0          +0.4    0        0      n/a
eco_output_depth_ (c)  658    sign-off       +18.9     0          +2.2    0        0      n/a
eco_output_depth_ (d)  658    sign-off       +17.5     0          +2.7    0        0      37,203
====================== ====== ============== ========= ========== ======= ======== ====== ===============

Records without a row in the table: ``checks_final.rst``, ``content_stamps.rst``,
``equivalence.rst``, ``flow_agreement.rst``, ``outline_aspect.rst`` and ``tile_rates.rst``
(tile rates of narrow frames, simulated on the RTL).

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
.. _eco_output_depth: eco_output_depth.rst
.. _grade_1600: grade_1600.rst
.. _spares: spares.rst
.. _low_power: low_power.rst
.. _wide: wide.rst
.. _wide_closure: wide_closure.rst
.. _output_lead: output_lead.rst
