First placement: scan enable at one cycle
=========================================

The first placement missed setup by 638 ps, with 31,320 failing endpoints. Of these, 22,977 were
the SE pins of the scan flip-flops and the memories' chip enables, all starting at ``scan_en``::

    ('port:scan_en', 'u_search')      12965 ends, worst -546.1
    ('port:scan_en', 'u_detect')       5533 ends, worst -509.6
    ('port:scan_en', 'u_luma_window')   704 ends, worst -535.0

The layout constraints leave ``scan_en`` free, so that shift paths get hold repair at the
functional clock. That also gave ``scan_en`` one 658 ps cycle, less its 329 ps input delay, to
reach 24,000 pins across the die, which no buffer tree can meet and which made repair spend its
effort there. ``scan_en`` changes only between shift and capture, under the 5 ns test clock, so
the layout constraints now give its paths a multicycle of seven functional cycles (4.6 ns) for
setup and six for hold. The sign-off modes hold ``scan_en`` by case analysis and are not changed.

============ ========== ==========
Figure       Before     After
============ ========== ==========
WNS (ps)     -638       -418
TNS (ps)     -5,132,962 -149,388
failing ends 31,320     2,454
============ ========== ==========
