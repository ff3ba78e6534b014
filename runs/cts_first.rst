First clock trees
=================

The placement of place_flush.rst was taken through the clock tree and a global route four times.
Each run decided one change, and the table gives the figures at the slow corner with the layout
constraints.

================================= ========== ========== ========== ==========
Figure                            (a)        (b)        (c)        (d)
================================= ========== ========== ========== ==========
WNS after the tree (ps)           -137.6     -155.6     n/a        -137.4
TNS after the tree (ps)           -62,681    -46,331    n/a        -15,132
hold buffers, first round         18,256     12,833     n/a        13,874
clock gate ahead of registers     218 ps     184 ps     203 ps     159 ps
WNS at global route (ps)          n/a        -112.4     -162.3     -85.3
TNS at global route (ps)          n/a        -31,398    -55,442    -6,057
hold at global route (ps)         n/a        +0.8       -18.8      +1.7
cell and memory area (um2)        n/a        39,188     39,052     38,912
================================= ========== ========== ========== ==========

(a) Memories were hung on the tree at the level of the leaf buffers, with a hold margin of 8 ps.
Hold repair stopped at its buffer limit with 10,520 ends missing, 4,969 of them inside the
margin alone, which the router's sign-off aim already counts once for coupling. The margin is now
2 ps. The worst setup paths ended at clock gate enables, and the tree builder warned that the
clock reaches a clock gate 218.2 ps before its last register.

The block gates of ``u_search`` each clock 2,048 registers of the sub-block buffers, so the
gate sits six levels above them. The tree builder now copies clock gates next to their registers.
The stage also stopped in its port check, on a command that the router lacks, and wrote no
database.

(b) With copies of the gates (550) and the memories fed two levels above the nearest leaf, the
tree and global route ran through. The memories then saw the clock about 200 ps before the
registers around them, which gave the read data +2.5 ps but cost the memory inputs up to
141 ps. The port registers lay within 12.2 ps of the mean arrival.

(c) Port registers were held next to their pins during the timing-driven placement, and the
memories were fed one level above the leaf. The memory inputs got worse, not better. Before any
repair, at the fast corner, 1,080 memory inputs missed hold by up to 66 ps, together with 2,906
scan inputs and 502 data inputs, and the memory one level up still saw the clock 53 ps after
its own address registers::

    226.68  ^ u_acc_window.g_queue[2].g_entry[0].address_q[1]$_DFF_P_/CLK
    279.58    clock network delay at u_acc_window.g_queue[2].u_ram.u_ram/clk
    -65.66    slack (VIOLATED)

Hold buffers on the memory inputs then took the setup slack. The memory feed went back to two
levels. The placement also showed that setup repair grows the load of registers that were under
the limit when they were split (``u_blend.blend_read_buffer`` went to 45 loads).

(d) Two levels again, register splitting run a second time after the placement's setup repair,
and the scan chains stitched after it, with each chain's output buffer placed at its last flop.
This is the current flow. The port registers lie within 6.5 ps of the mean arrival at the slow
corner and 6.2 ps at the fast one.

The misses left at global route in (d) are paths of the RTL, not of the tree: the luma window's
input counters and ``luma_in_ready``, which take ``luma_in_valid`` through six levels of logic,
``tile_in_ready`` likewise, and the blend's fourth stage::

    u_luma_window.frames_pending[1]$_SDFF_PP0_/D   -85.29
    u_blend.stage4_low_y[18]$_DFF_P_/D             -78.88
    u_config.tile_in_ready$_SDFF_PP0_/D            -68.38

Not checked in these runs: routing, extracted timing and every sign-off check.
