ECO of release 1.1: output FIFOs of 39 words
============================================

Release 1.1 (release 1.0.1 with the dither bypass) hung when the write DMA served one output
stream at a time and waited for a lead of 26 to 32 words, as releases 1.4 and 1.5 did before their
FIFOs of 39 words (``runs/output_lead.rst``). The change carries those FIFOs into the routed block
of release 1.0.1 as a functional ECO, together with the dither bypass. A third patch,
``eco/30_output_depth.patch``, sets the top's default ``TDE_OUTPUT_DEPTH`` to 39 in the copy, so
the store of ``tde_stream_out`` holds 38 entries, its pointers take a sixth bit and the blend's
credits start from 39. Every head select and every entry enable therefore changes.
``eco/cones.py`` takes the fan-in cones of the added and changed registers and clock gates from
the synthesized copy:

=============================================== ======
Patch                                           Count
=============================================== ======
registers added                                 356 (350 of the seven new entries, the sixth
                                                pointer bits, the 3 of the dither bypass)
clock gates added                               7
register and gate inputs changed                135, and 64 more on the copies of the gates
gates in their cones                            1,654
nets of the new logic                           2,019
start cells left without load                   1,460
=============================================== ======

The copy's synthesis has 75,596 cells and 24,413 registers against 75,368 and 24,057 of release
1.0.1. Three bits of ``u_blend.credit_count`` reset to 1 at 39 credits, so synthesis names them
``$_SDFF_PP1_`` where the start has ``$_SDFF_PP0_``. The script takes them as changed registers
that keep their start names.

Runs of the stage
-----------------

Each run started from ``build/tde/6_final.odb`` of release 1.0.1 (the DEF of commit ccf8fd5) on
8 threads and took 1 to 2 minutes to the routed database, except the first.

(a) Placed by neighbours and legalized, as the dither ECO was. With each new gate driving its 50
flip-flops alone, the new logic missed hold by 354 ps at placement, so the gates get a copy for
every 24 flip-flops, as in the floorplan (hold -7.5 ps). The legalizer packed the new cells into
the nearest free sites::

    [WARNING DPL-9537] On the routed layout 1789 cell(s) moved over 12 rows, eco_cell_163 by 43.2 um
    [INFO GRT-0752] Incremental routing of 3886 nets left an overflow of 1342.
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 140% near (161.9, 166.4) um.

The 10 um bins of the store at x 160 to 170 um and y 160 to 190 um went from 56 to 69% of cells
to 98 to 99%. After four minutes the router stood at 23,826 violations in its eleventh
iteration, and the run was stopped.

(b) ``global_placement -incremental -routability_driven -density 0.70`` spreads the new cells
over the room between the locked start cells. Six cells moved over 12 rows (6.6 um at most), the
incremental global route left no overflow, and the router ended with no violation. Sign-off
(frozen and timing groups) read setup +18.5 ps and hold +0.4 ps, with two failures::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: wb_out_ready
    fail slew/func/TT: 120.54 ps (at most 60), u_config.g_bank[0].held_dither_off$_DFF_P_/CLK; 41 of 24668 pins over

A cone cell took ``wb_out_ready`` ahead of its port buffer. The flip-flops were hung on their
clock leaves before the placer moved them away, and the copies of the new gates joined the leaf
of the nearest entry gate: ``clkbuf_leaf_170_clk`` went from 11 loads to 17, and the scan link
``u_detect.line[47][13]`` to ``u_detect.line[58][18]`` below it kept 0.4 ps of hold.

(c) Port inputs are taken behind their buffers. Each flip-flop joins the leaf with the nearest
sink after placement, and the copies of the new gates hang on a new leaf buffer beside each
leaf whose gates they stand by (4 buffers). With the flow's margin of 10 ps the new logic kept
+12.2 ps at placement and +3.8 ps at global route, on ``wb_out_ready`` to
``u_stream_out.wb_pointer[4]``; with 25 ps it kept +23.1 ps there. Sign-off read setup +18.9 ps
and hold +2.2 ps with every timing check passing, and then failed ``structure``::

    fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": eco_cell_182.CI, eco_cell_184.B2

``eco/cones.py`` gave a cell with two outputs only the one through which it was reached first,
so a full adder's carry was left open. It now gives both and stops when a new net has no driver
(on the old script: ``2 new nets have no driver, such as eco_net_544``).

(d) With the cones complete, ``make eco-equiv`` found the routed netlist not equal to the copy's
synthesis at ``u_stream_out.pix_out_data[2]``: the copies of the entry gates, which the floorplan
made, kept the enables of 31 entries. The changed inputs now go to the copies of a changed gate
or register as well (199 pins), and 1,460 cells come out instead of 1,369. The equivalence then
passed, synthesis against the patched RTL and the routed netlist against synthesis.

Result
------

Run (d), the layout of commit 527e98c, on the working build::

    eco: 1654 cone cells and 356 flip-flops added, 135 inputs changed, 1460 cells removed
    eco: placed, through the new logic setup -258.59 ps, hold -3.68 ps
    eco: 0 start cells moved
    eco: repaired, through the new logic setup 20.75 ps, hold 6.22 ps
    eco: 3878 nets routed again

The router ended with no violation. Sign-off of the working build (2026-12-26)::

    PASS  frozen       6 of 6 items passed, 360 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 694 s
    PASS  gatesim      24 of 24 items passed, 883 s
    OPEN  rtl          6 of 7 items passed, 1134 s
            fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_tile_buffer.blend_buffer_q[1] in cycle 0, ...
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 6.8735e+05, recorded as 6.7222e+05 (within 1.34e+04)
    figures: ... power_mw=139.44 period_ns=0.658 setup_slack_ns=0.017505 hold_slack_ns=0.002697 ...

The rtl item is the command's fault on the same four registers as in the first layout
(``signoff/pending``), and the record held the figures of the first layout until the
clean-checkout run wrote the new ones (``runs/release.rst``, Release 1.1 with output FIFOs of 39
words).

=========================== =================== ===================
figure                      first layout        output FIFOs of 39
=========================== =================== ===================
setup at SS                 +16.8 ps            +17.5 ps
hold at FF                  +3.1 ps             +2.7 ps
power at SS, workload       139.3 mW            139.4 mW
cells added, removed, moved 22, 2, 0            2,112, 1,460, 0
area (cells and memories)   37,021 um2          37,203 um2
=========================== =================== ===================

.. image:: ../doc/eco_output_depth.png
   :width: 260px
   :alt: cells added by the ECO in red, in the east beside the output pins, over the cells of release 1.0.1

The cells that the stage added (``make eco-picture``), in red over the cells of release 1.0.1:
the new entries and head selects of the store east of the memories, beside the output pins, and
the few flip-flops and repair buffers elsewhere.

Of the 2,112 cells added, 2,017 come from the cones, 14 are copies of the new gates, 4 are leaf
buffers for them and 77 come from the repair of the new logic.

What was not done
-----------------

- The new entries sit where the placer put them between the locked start cells, so the store is
  no longer the compact field of release 1.0.1. Its timing is met, and no other placement was
  tried.
- The stage was judged at one placement density (0.70) and one seed.
- Release 1.1's lead runs, like those of releases 1.4 and 1.5, run on the RTL alone.
