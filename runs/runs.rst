Runs
====

Each row is one run of the flow on the full design at 658 ps. Slacks are in ps at the slow corner,
with the layout constraints, ideal clocks before the tree and the sign-off aim of the router.
Overflow is that of a global route of the placed design, which is not kept. Area counts cells,
taps and memories.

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
=================== ============== ========= ========== ======= ======== ====== ===============

.. _synth_trial: synth_trial.rst
.. _place_scan_enable: place_scan_enable.rst
.. _place_repair: place_repair.rst
.. _place_flush: place_flush.rst
