Own checks on the routed block
==============================

``make checks`` ran on the routed layout of commit af6c850 (``build/tde/6_final.*``), the same
layout that the full sign-off run judged.

================ ======== ===========================================================================
Check            Verdict  Figure
================ ======== ===========================================================================
vt_mix           PASS     SLVT 26,946 cells, 26.6% (limit 35%)
blend_latency    PASS     L = 7, L+7 = 14 on every tile-buffer read of the workload (limit 20)
fanout           PASS     no register output over 32 loads, counted through buffers
stage_balance    PASS     worst path into each blend stage 457 to 486 ps, 69.4% to 73.8% (limit 55%)
clock_tree       FAIL     2 port registers 37.2 ps from the mean arrival at SS (limit 30)
floorplan        FAIL     die aspect 1.580 (limit 1.6 within 1%); channels, pins, chains pass
scan_shift       FAIL     chain 1 branches at a register copy made after the clock tree
xcheck           PASS     no unknown control output after reset in the four-state run
================ ======== ===========================================================================

The clock-tree miss is the port-skew item that sign-off also reports. The floorplan miss is the
outline, recorded in the outline record. The scan-shift miss comes from the clone pass after the
clock tree: ``clone.tcl`` copies a flop with all its inputs, scan input included, so the copy
shares the source's scan input and sits on no chain. Shifting still loads the copy with its
source's value, but the copy cannot be observed, and the check stops at the branch. Each miss is
listed in ``signoff/pending``.
