Integration notes
=================

``tde`` is delivered to the chip as one hard block of the video
post-processor. It has one clock (``clk``), one synchronous reset
(``rst_n``), five valid/ready streams and the scan ports, and no analog or
asynchronous signal. The read DMA belongs on its west side and the write DMA
on its east side. The behaviour at the ports is defined in the interface
document. This document gives what the chip needs to place, power, clock,
reset, test and time the block.

The block is not signed off. The sign-off runs of releases 1.0 and 1.0.1 from a clean
checkout (same layout) ended in SIGNOFF OPEN, with the random item of the rtl check open as
a fault of the sign-off command, which ``signoff/pending`` lists. Every other
sign-off check passed or had nothing to judge. Every own check of the project
passes. No open item concerns the ports, the clock, the supply or
the scan chains. The speed grade of 1.60 GHz (release 1.2) is signed off: its
clean-checkout run of 2026-12-24 ended in SIGNOFF PASS (section Hand-off
views). Release 1.3 adds the base with spare cells and its metal-only dither
bypass; their clean-checkout runs of 2026-12-25 ended in SIGNOFF OPEN, with
only the same random item of the rtl check open (section Spare cells and
metal-only changes). The README (Status) gives the state of the block.

The chip should take release 1.4 as its 1.52 GHz block (section Release 1.4,
the block to take), in its layout with output FIFOs of 39 words. That layout
meets every target, and its clean-checkout sign-off (code of commit 6ead753)
ends in SIGNOFF OPEN on the random item of the rtl check alone, the fault of
the command above, so it is **not signed off**. Its first layout (commit
9c11020), with FIFOs of 32 words, ended in SIGNOFF PASS. It is a drop-in for
release 1.0.1 and the base of release 1.3, with the same outline, pins, pin
order and spare islands, and it draws 121.5 mW at SS against 139.3 and
145.1 mW.

Output FIFOs and the frozen releases
------------------------------------

Releases 1.1, 1.4 and 1.5 hold 39 words in each output FIFO, so the write
DMA may hold either output stream until the other has run 32 words ahead,
from every state (interface, Output streams). Release 1.1 carries them as a
functional ECO on the routed block of release 1.0.1 (section Hand-off views).
The frozen releases keep their netlists and their FIFOs of 32 words, and lack
this: releases 1.0 and 1.0.1, the speed grade of 1.60 GHz (release 1.2), both
configurations of release 1.3, and the first layouts of release 1.1 (commit
b012023), release 1.4 (commit 9c11020) and release 1.5 (commit 56714ab). With them the leading stream can run ahead by only 32
words less the lagging stream's count modulo eight, so a write DMA that
serves one stream at a time must not wait for a lead of more than 25 words.
A DMA that waits for a longer lead can wait forever, and the block then
stops taking input. With every release the DMA must serve the lagging stream
to the end of a frame where the block has no more words to send, at the end
of the input and in frames one tile wide whose accumulator strips are the
write-back of the frame before (interface, Output streams).

Release 1.4, the block to take
------------------------------

Release 1.4 is the RTL of release 1.0.1 with a clock gate in front of each
memory and output FIFOs of 39 words, laid out at 658 ps with the spare cells
of release 1.3. Its ports behave as those of release 1.0.1, except that
either output stream can run 32 words ahead of the other from every state
(interface, Output streams). Its hand-off views
are in ``views/tde_low_power/`` and are used as those of release 1.0.1 are
(section Hand-off views). The figures below are sign-off's, from the
clean-checkout run of the code of commit 6ead753 (2026-12-26), which rebuilt
the layout of the working build byte for byte, and for the first layout from
the clean-checkout run of commit 9c11020.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.4, first layout
     - base of release 1.3
     - release 1.0.1
   * - power at SS, workload run, memories at their given power
     - 121.5 mW
     - 121.2 mW
     - 145.1 mW
     - 139.3 mW
   * - static drop at SS, VDD and VSS, at the feed points of Feed points
     - 10.8 mV (1.72%) and 6.25 mV (0.99%)
     - 8.65 mV (1.37%) and 6.27 mV (0.99%)
     - 9.43 mV (1.50%) and 1.17%
     - 8.34 mV (1.32%) and 0.97%
   * - clock insertion delay, mean at the registers, SS / TT / FF
     - 348 / 263 / 215 ps
     - 307 / 230 / 187 ps
     - 393 / 296 / 241 ps
     - 336 ps at SS
   * - clock skew at the registers, SS
     - 56 ps
     - 41 ps
     - 39 ps
     - 47 ps
   * - setup at SS, hold at FF
     - +30.0 ps, +2.2 ps
     - +26.6 ps, +7.7 ps
     - +22.6 ps, +10.4 ps
     - +17.7 ps, +3.1 ps

The insertion delay differs from that of release 1.0.1 and of the first
layout, which changes the chip's balance of the block's clock against its
neighbours. Port budgets count from the mean arrival (section Port budgets),
so they hold as they are, but a chip tree balanced to release 1.0.1's 336 ps
or the first layout's 307 ps must be balanced again to 348 ps. The memories are
clocked only in cycles with access, so their current comes in steps with the
traffic rather than in every cycle. The static figure above is over the whole
workload run.

Release 1.5, the derivative of 48 columns
-----------------------------------------

Release 1.5 (``tde_wide``, ``make ... WIDE=1``) is the RTL of release 1.4 with 48 SAD columns,
so it searches -24 to +23 columns instead of -16 to +15. Its ports, their protocol, the tile
interval of 1,296 cycles and its clock are those of release 1.4. It is **not signed off**: its
sign-off run ends in SIGNOFF OPEN on the rtl check's random item alone, a fault of the command
(section What stays open below). Its hand-off views are in ``views/tde_wide/`` and are
used as those of release 1.4 are (section Hand-off views).

Outline, pins and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has an outline of its own, so it does not drop into the place of the 32-column block.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 1.4
   * - core
     - 206.280 x 332.640 um
     - 176.580 x 285.120 um
   * - die
     - 210.600 x 336.960 um, 70,964 um2
     - 180.900 x 289.440 um, 52,360 um2
   * - memories
     - 12: two tile buffers (``fakeram7_256x256``) on the east edge, five
       accumulator windows (``fakeram7_2048x39``) in the north, five luma
       windows (``fakeram_256x128``) in the south, 29,543 um2
     - 9: two, four and three
   * - ``luma_in``, ``tile_in``, ``acc_in``
     - west edge, M4, at 50.6 to 56.8 um, 165.2 to 168.2 um and 264.5 to
       271.9 um from the south
     - west edge
   * - ``wb_out``, ``pix_out``
     - east edge, M4, at 88.1 to 91.9 um and 116.6 to 120.1 um, below the
       tile buffers
     - east edge
   * - ``clk``, ``rst_n``, scan
     - south edge, at 100.8 um, 100.7 um and 6.1 to 199.9 um from the west
     - south edge

``views/tde_wide/tde_pins.txt`` gives every pin's edge, layer and centre, and the LEF the exact
shapes. ``doc/place_wide.png`` shows the placement with its memories, fields and pins
(``make place-picture WIDE=1``), and ``doc/layout_wide.png`` the routed block.

Frame rules and tile intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A frame must be at least two sub-block rows high (interface, Configuration registers).
- Each tile row takes W+2 strips on ``luma_in`` and ``acc_in``, and the block takes the first
  three strips of a frame before the frame's first tile word (interface, Frames, tiles and
  strips).
- Frames of 13 tiles and wider keep 1,296 cycles a tile. In narrower frames with gain a new
  tile row starts late, and the rate drifts from the third to seventh frame on to the settled
  figures below (specification, Derivative of 48 columns, Luma windows). Frames of one and two
  tiles are held by the accumulator stream.

"Offered freely" sends each accumulator word when the block takes it, with every input valid
and every output ready. Its figures are the settled rate of sequences of 10 to 30 frames of one
and two tile rows, measured at the ports in simulations of the RTL. "Looped" offers an
``acc_in`` word only once the block has sent every pixel of it on ``wb_out`` in the frame before,
readable in the cycle after its transfer. Its figures come from ``make check-wb-loop WIDE=1``
(frames of one tile row, each sequence after a reset), from the period of the last frame of a
sequence, and hold for that number of frames only. They were not measured over longer sequences.

.. list-table:: Cycles a tile
   :header-rows: 1

   * - frame width
     - offered freely, settled
     - looped, last frame
     - frames in the looped sequence
   * - 1 tile
     - 2,304
     - 2,452
     - 6
   * - 2 tiles
     - 1,536
     - 1,536
     - 5
   * - 3 tiles
     - 1,408
     - 1,297
     - 5
   * - 4 tiles
     - 1,376
     - 1,297
     - 4
   * - 5 tiles
     - 1,357
     - 1,297
     - 4
   * - 6 tiles
     - 1,344
     - 1,296
     - 3
   * - 12 tiles
     - 1,312
     - 1,296
     - 2

In a looped frame of one tile the block asks for the next frame's first strip 148 cycles before
the write-back of the frame's first pixel. With a turnaround of T cycles from a ``wb_out``
transfer to the word being readable, a frame of one tile takes 2,452 + T cycles, and one of two
tiles takes the larger of 3,072 and 2,713 + T. Frames of three tiles were held only at
T = 1,000 (4,032 cycles, not at 700), and frames of two tile rows and of four tiles or more were
not held up to T = 1,000. The testbench keeps two accumulator planes, used by frames in turn: a
single plane updated in place would let a frame overwrite pixels that its own later strips
still read, so the system must double-buffer the accumulator. A real DMA, with bursts and
arbitration, was not simulated.

Power, drop and clock
~~~~~~~~~~~~~~~~~~~~~

The figures are sign-off's on the final layout with output FIFOs of 39 words, from the
clean-checkout run of the code of commit 6ead753 (2026-12-26), which rebuilt the working
build's layout byte for byte (``runs/release.rst``, Releases 1.4 and 1.5 with output FIFOs of
39 words):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - power at SS, workload run, memories at their given power
     - 152.1 mW (estimate)
     - 121.5 mW
   * - static drop at SS, VDD and VSS, at the feed points of Feed points
     - 10.1 mV (1.61%) and 10.1 mV (1.60%)
     - 10.8 mV (1.72%) and 6.25 mV (0.99%)
   * - clock insertion delay, mean at the registers, SS / TT / FF
     - 379 / 290 / 239 ps
     - 348 / 263 / 215 ps
   * - clock skew at the registers, SS
     - 56 ps
     - 56 ps
   * - port registers from the mean arrival, SS
     - 32.7 ps (limit 32.9 ps)
     - 19.1 ps
   * - setup at SS, hold at FF
     - +1.9 ps, +5.2 ps
     - +30.0 ps, +2.2 ps

A chip tree balanced to release 1.4 must be balanced again to the mean arrival of 379 ps at SS.
The feed points follow the same rule as release 1.4, one on every M9 strap in each bump row of
43.2 um.

What stays open
~~~~~~~~~~~~~~~

- The derivative's bench is the testbench with ``tb/reset_cases.patch`` applied, so that its
  reset run reloads its own cases; the locked copy of the testbench has not yet taken that
  change (commit 1a9aabf), and the ``--release`` run follows its renewal.
- The rtl check's random item is open as a fault of the command, on the same kind of register
  copy as release 1.0.1 (``signoff/pending``), and ``make equiv WIDE=1`` stands in for it.
- The memories' models are typical only and abstract, so power, drop and every path through a
  memory are estimates.

Sources of the figures
----------------------

Every figure in the tables below names its source in the last column. The
sources are these runs, all on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - source
     - run
   * - layout
     - the routed layout of commit 47e3875, as written by the finish stage
       (final DEF, netlist and pin order); release 1.0 rebuilds it bit for
       bit
   * - sign-off
     - the full sign-off run of 2026-12-24 on that layout (run record *Clock
       gates split at placement, port registers balanced, die at 1.6:1*), and
       the sign-off run of release 1.0 from a clean checkout, which gave the
       same figures (run record *Release 1.0*)
   * - own checks
     - ``make checks`` of 2026-12-24 on that layout
   * - document
     - a figure stated or derived in another project document, named in the
       table, and not measured on the layout

None of the figures comes from the hand-off views. The views are built from
the same layout, and the section Hand-off views gives how far their timing
models agree with it.

Placement
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - value
     - source
   * - die
     - 180.900 x 289.440 um (52,360 um2), height over width 1.600
     - sign-off, ``die_width_um``, ``die_height_um``
   * - core
     - 176.580 x 285.120 um (50,346 um2), inset 2.16 um from the die edge on
       every side
     - sign-off, ``core_width_um``, ``core_height_um``
   * - signal routing
     - M2 to M7, nothing on M1, M8 or M9
     - sign-off ``routing``, wire length by layer
   * - supply
     - M1 and M2 rails, M8 and M9 straps
     - layout

The block is placed in orientation N, with the inputs facing the read DMA, or
mirrored about its horizontal axis (FS), which moves the clock, reset and scan
pins to the north edge. It must not be rotated by 90 degrees, because its
signal pins on M4 and M5 and its M9 straps follow the preferred directions of
the kit's layers. FN (a mirror about the vertical axis) and S (a turn of 180
degrees) are legal for the layers but put the inputs on the east side.

Pins
~~~~

Every pin lies on the die edge and measures 0.084 um into the die by
0.024 um. Within a stream the pins stand at a pitch of 0.096 um, in the order
``ready``, ``valid``, then the data bits from bit 0 upward, running from south
to north. The positions below are pin centres, measured from the south-west
corner of the die in orientation N. The pin order view gives every pin.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 10 24 20

   * - pins
     - edge
     - layer
     - count
     - span along the edge (um)
     - source
   * - ``luma_in_*``
     - west
     - M4
     - 66
     - y 56.748 to 62.988
     - layout, pin order
   * - ``tile_in_*``
     - west
     - M4
     - 32
     - y 141.708 to 144.684
     - layout, pin order
   * - ``acc_in_*``
     - west
     - M4
     - 78
     - y 217.932 to 225.324
     - layout, pin order
   * - ``wb_out_*``
     - east
     - M4
     - 40
     - y 158.412 to 162.156
     - layout, pin order
   * - ``pix_out_*``
     - east
     - M4
     - 38
     - y 196.044 to 199.596
     - layout, pin order
   * - ``rst_n``, ``clk``, ``scan_en``
     - south
     - M5
     - 3
     - x 93.900, 93.996, 94.092
     - layout, pin order
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - 32
     - x 5.580 to 171.180, one pair in each sixteenth of the core width,
       chain 0 at the west
     - layout, pin order

Keep-out
~~~~~~~~

The die is a full obstruction for the chip on M1 to M9. Chip-level signals
must be routed around the block, because its signal wiring fills M2 to M7 and
its supply straps run over the core on M8 and M9. The only chip-level shapes
allowed over the die are the supply landings on the M9 straps and the wires
that end on the signal pins.

The ring of 2.16 um between the die edge and the core holds no cells of the
block, only the pins, the signal wires from them and the ends of the M9
straps, which reach at most 0.04 um past the core edge. Chip-level cells may
therefore stand next to the die edge under the chip's own tap and end-cap
rules. The chip's wires reach the pins on the pin layer at the pin
pitch (M4 from the west and east, M5 from the south). The tracks in front of
each pin span in the table above must be left free for them.

Supply
------

Grid and pins
~~~~~~~~~~~~~

The supply nets are ``VDD`` (0.63 V at SS) and ``VSS``. ``VDD`` is a pin of
32 straps on M9 and ``VSS`` a pin of 33, and every strap runs north to south
over the whole core height. The chip connects to the block only on these
straps. The M8 straps below them spread current between M9 straps and are
joined to M9 alone. They run west to east and are broken over the memories,
so only the six straps between the southern and northern memories (y 88.29 to
115.56) are unbroken from the westmost to the eastmost M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 22 12 18

   * - shape
     - net
     - width
     - position (um)
     - pitch
     - source
   * - M9 strap, 32
     - ``VDD``
     - 1.2 um
     - x 7.02 to 174.42, centres
     - 5.4 um
     - layout
   * - M9 strap, 33
     - ``VSS``
     - 1.2 um
     - x 4.32 to 177.12, centres
     - 5.4 um
     - layout
   * - M8 strap, 26
     - ``VDD``
     - 0.36 um
     - y 12.69 to 282.69, centres
     - 10.8 um
     - layout
   * - M8 strap, 26
     - ``VSS``
     - 0.36 um
     - y 7.56 to 277.56, centres
     - 10.8 um
     - layout

Feed points
~~~~~~~~~~~

The drop of the block was computed with an ideal supply at one point of every
M9 strap in each row of 43.2 um, at y = 23.751 + 43.2 k um on ``VDD`` and
y = 23.72 + 43.2 k um on ``VSS``, for k from 0 to 6. That is 224 points on
``VDD`` and 231 on ``VSS``, 455 in all, listed in ``signoff/tde.toml`` under
``power.sources``. The chip grid must land on every M9 strap at least that
often. With fewer landings the drop inside the block grows and the figures
below no longer hold.

Static drop
~~~~~~~~~~~

The specification's limit on static drop is 3% on each rail at SS, which is
18.9 mV. Because the drops of the chip grid and of the block add, the limit is
shared between the levels. The block takes what it was measured to drop with
ideal feed points, and the rest is left to the chip, from its bumps to the
block's feed points.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 20 28

   * - rail
     - limit
     - taken by the block
     - left to the chip
     - source
   * - ``VDD``
     - 18.9 mV (3%)
     - 8.34 mV (1.32%), worst at the leaf clock buffer
       ``clkbuf_leaf_66_clk`` (105.246, 48.33)
     - 10.56 mV (1.68%)
     - sign-off ``ir``, ``drop/VDD``, estimate
   * - ``VSS``
     - 18.9 mV (3%)
     - 6.10 mV (0.97%), worst at the leaf clock buffer
       ``clkbuf_leaf_6_clk`` (142.776, 253.80)
     - 12.80 mV (2.03%)
     - sign-off ``ir``, ``drop/VSS``, estimate

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - power at SS, workload run
     - value
     - source
   * - total
     - 139.3 mW (about 221 mA)
     - sign-off ``power``, estimate
   * - memories, at their given power
     - 86.7 mW
     - sign-off ``power``, estimate
   * - leakage
     - 2.1 mW
     - sign-off ``power``
   * - clock network
     - 14.7 mW
     - sign-off ``power``

Clock
-----

``clk`` enters near the middle of the south edge and drives one tree for
every register and clock gate of the block. Its period is 658 ps in functional
operation and 5 ns in scan shift. Each memory is fed from the tree two levels
above the nearest leaf buffer, ahead of its registers, and the memories are
not counted in the figures below.

Insertion delay
~~~~~~~~~~~~~~~

Each arrival is taken midway between the early and late arrival at the
register's clock pin, with the 5% derate of on-chip variation, from the
``clk`` pin of the block.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - SS
     - FF
     - source
   * - mean arrival over the 24,312 registers
     - 336.4 ps
     - 204.8 ps
     - sign-off ``clocks``, ``clock_arrival_clk_func_*``
   * - earliest register
     - 323.5 ps
     - 193.9 ps
     - sign-off timing, register arrivals
   * - latest register
     - 370.4 ps
     - 225.2 ps
     - sign-off timing, register arrivals
   * - spread, latest less earliest
     - 46.9 ps
     - 31.3 ps
     - sign-off timing, register arrivals
   * - largest distance of a port register from the mean
     - 24.7 ps
     - 18.9 ps
     - sign-off ``clocks``, ``port_skew/func/*/clk``
   * - the same, by the own clock-tree check
     - 19.6 ps
     - 13.1 ps
     - own checks, ``check-clock-tree``

At SS the earliest register is ``u_search.g_block[0].rows[725]`` and the
latest ``u_search.g_group[1].window_q[96]``. The clock-pin slew is at most
33.8 ps at TT (at ``u_blend.stage1_color[108]``), against the sign-off limit
of 60 ps.

The sign-off figure covers the 466 port registers. The farthest from the mean
at every corner is ``u_luma_window.window_data[210]``, the first stage of scan
chain 1, which the clock reaches 24.7 ps after the mean at SS. The own
clock-tree check reads the flow's parasitics, finds 479 registers on port
paths and allows 30 ps. Every
port register is within the sign-off limit of 5% of the period (32.9 ps), and
setup and hold at every port are met with these arrivals, as the tables below
show.

Port budgets
~~~~~~~~~~~~

Every port delay of the block counts from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The chip's tree builder should
therefore take the ``clk`` pin of the block as a sink with the mean arrival
above as its insertion delay, so that the block's port registers are clocked
together with the chip's registers at the other end of each stream. The
chip's paths must then fit the outside delays below, measured from that
common edge. The inside budget is what remains of the period after the setup
uncertainty of 20 ps. Every outside minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 16 18

   * - ports
     - direction
     - outside delay, max
     - inside budget
     - source
   * - ``tile_in_data``, ``tile_in_valid``
     - in
     - 263 ps
     - 375 ps
     - constraints, mode func
   * - ``tile_in_ready``
     - out
     - 263 ps
     - 375 ps
     - constraints, mode func
   * - ``luma_in_data``, ``luma_in_valid``, ``acc_in_data``, ``acc_in_valid``
     - in
     - 296 ps
     - 342 ps
     - constraints, mode func
   * - ``luma_in_ready``, ``acc_in_ready``
     - out
     - 296 ps
     - 342 ps
     - constraints, mode func
   * - ``pix_out_data``, ``pix_out_valid``, ``wb_out_data``, ``wb_out_valid``
     - out
     - 329 ps
     - 309 ps
     - constraints, mode func
   * - ``pix_out_ready``, ``wb_out_ready``
     - in
     - 329 ps
     - 309 ps
     - constraints, mode func
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 329 ps (half the period)
     - 309 ps
     - constraints, mode func
   * - ``scan_out``
     - out
     - 329 ps (half the period)
     - 309 ps
     - constraints, mode func
   * - every port
     - both
     - 2,500 ps (half the period)
     - 2,480 ps
     - constraints, mode shift

The block was timed with ``BUFx2_ASAP7_75t_R`` driving every input and a load
of 10 fF on every output, with 20 ps of setup and 8 ps of hold uncertainty
and 5% on-chip variation. The chip's drivers and loads at the pins must be no
weaker and no heavier than that. The Liberty views are written without the
driving cell, so that the chip's own driver is not counted twice.

The worst slack of each port group is given below. It is the least slack of
an endpoint whose worst path starts at an input of the group or ends at an
output of it. Setup is worst at SS and hold at FF for every group.

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 26

   * - ports
     - direction
     - setup at SS
     - hold at FF
     - source
   * - ``tile_in_data``, ``tile_in_valid``
     - in
     - +61.0 ps
     - +13.8 ps
     - sign-off timing, mode func
   * - ``tile_in_ready``
     - out
     - +140.8 ps
     - +81.5 ps
     - sign-off timing, mode func
   * - ``luma_in_data``, ``luma_in_valid``
     - in
     - +33.2 ps
     - +12.2 ps
     - sign-off timing, mode func
   * - ``luma_in_ready``
     - out
     - +107.1 ps
     - +81.8 ps
     - sign-off timing, mode func
   * - ``acc_in_data``, ``acc_in_valid``
     - in
     - +25.0 ps
     - +20.1 ps
     - sign-off timing, mode func
   * - ``acc_in_ready``
     - out
     - +127.6 ps
     - +78.9 ps
     - sign-off timing, mode func
   * - ``pix_out_data``, ``pix_out_valid``
     - out
     - +130.8 ps
     - +56.3 ps
     - sign-off timing, mode func
   * - ``pix_out_ready``
     - in
     - +38.3 ps
     - +18.0 ps
     - sign-off timing, mode func
   * - ``wb_out_data``, ``wb_out_valid``
     - out
     - +132.1 ps
     - +54.9 ps
     - sign-off timing, mode func
   * - ``wb_out_ready``
     - in
     - +31.6 ps
     - +22.2 ps
     - sign-off timing, mode func
   * - ``rst_n``
     - in
     - +70.2 ps
     - +26.8 ps
     - sign-off timing, mode func
   * - ``scan_in``
     - in
     - +17.7 ps
     - +15.6 ps
     - sign-off timing, mode func
   * - ``scan_out``
     - out
     - +87.1 ps
     - +51.6 ps
     - sign-off timing, mode func
   * - every port, scan shift
     - both
     - +2,138.1 ps
     - +12.2 ps
     - sign-off timing, mode shift

``scan_en`` is held constant in both sign-off modes and has no figure here.
The least setup margin at a port is +17.7 ps from ``scan_in[1]`` to the scan
input of ``u_luma_window.window_data[210]``, which is also the worst setup
path of the block (sign-off ``slack``, ``setup/func/SS``). Among the streams,
``acc_in_valid`` has the least, +25.0 ps into ``u_acc_window.tile_row[3]``.
The least hold margin is +12.2 ps, from ``luma_in_data[21]`` to
``u_luma_window.port_data[21]``. The chip must keep its paths to these pins
within the outside delays above.

Inside the block the least hold slack is +3.1 ps at FF, in both releases.
Flat timing of the chip, with the block's netlist and SPEF, can read internal
hold a few picoseconds worse than the block alone, so the chip's flat timing
must confirm hold inside the block rather than rely on the Liberty views,
which model only the ports.

Reset
-----

``rst_n`` is active low and sampled on the rising edge of ``clk``. The chip
must drive it from a register or synchronizer on the same clock, within the
budget above, and keep ``clk`` running while it is low. A reset must hold
``rst_n`` low for at least 32 rising edges, which clears every pipeline and
handshake of the block. The edges E0 to E2 and F0 to F3 below are those of the
interface document (Reset), where E0 is the first edge that samples
``rst_n`` low and F0 the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - during reset
     - after reset
   * - input streams (``*_valid``, ``*_data``)
     - A transfer at E0, E1 or E2 where ``ready`` is high takes place, and
       its word is lost. None is taken after E2.
     - every stream must start again at the head of a frame
   * - ``tile_in_ready``
     - 0 from E2
     - 1 after F2, and F3 is the earliest transfer
   * - ``luma_in_ready``, ``acc_in_ready``
     - 0 from E2
     - 0 until the first tile word of a frame has been accepted, then
       strips are taken as soon as a window slot is free
   * - ``pix_out_valid``, ``wb_out_valid``
     - 0 from E2
     - 0 until the first pixels of the first tile
   * - ``pix_out_data``, ``wb_out_data``
     - not reset, undefined while ``valid`` is 0
     - as during reset until the first pixel
   * - ``pix_out_ready``, ``wb_out_ready``
     - no transfer, because ``valid`` is 0
     - no transfer until ``valid`` is 1
   * - ``scan_out``
     - follows the last flip-flop of each chain, so the chip must ignore it
       outside scan shift
     - unknown after power-up and reset until that flip-flop is loaded, then
       changes with its data

A reset discards every word in flight and leaves the staging registers at
their reset values. The driver's restart sequence is therefore:

1. Hold ``rst_n`` low for at least 32 cycles of ``clk``.
2. Restart the three read DMAs at the head of a frame and the two write DMAs
   at the head of a tile.
3. Make the first packet write every register that the frame needs.

The first frame after a reset is blended with a recursion gain of 0, so its
output does not depend on the strips sent with it.

Scan
----

The block has 16 scan chains of scan flip-flops (SDFH), each from
``scan_in[i]`` to ``scan_out[i]``. Every stage inverts, because the QN output of
each flip-flop drives the next scan input. ``scan_en`` is 0 in functional
operation, where each ``scan_out[i]`` follows the last flip-flop of its chain,
so the chip must ignore it outside scan shift. ``scan_en`` is 1 in scan shift,
where every clock gate is open and every memory's chip enable is held low. The state after a
shift is undefined, and a reset must follow before functional operation.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - figure
     - value
     - source
   * - chains
     - 16
     - own checks, ``check-floorplan``
   * - flip-flops per chain
     - 1,520 in chains 0 to 7, 1,519 in chains 8 to 15, 24,312 in all
     - own checks, ``check-floorplan`` on the placed DEF, ``check-scan-shift``
       on the final netlist
   * - registers outside the chains
     - none (24,312 registers, all of them in a chain)
     - own checks, ``check-fanout`` and ``check-floorplan``
   * - shift clock
     - 200 MHz (5 ns)
     - constraints, mode shift
   * - cycles to load every chain
     - 1,520 (7.6 us)
     - own checks, ``check-scan-shift``, longest chain
   * - ``scan_out`` against ``scan_in`` after a full chain
     - the same value in chains 0 to 7, inverted in chains 8 to 15
     - own checks, ``check-scan-shift``
   * - shift mode, setup and hold
     - +2,138.1 ps at SS, +3.1 ps at FF
     - sign-off ``slack``, mode shift

Register copies that split loads are made at placement, before the chains
are stitched, so every copy is a stage of its own in a chain and can be
observed. The scan shift simulation of the final netlist shifts a pattern
through all 16 chains with no mismatch and no unknown bit.

``scan_en`` may change only between shift and capture, paced by the 200 MHz
test clock. The layout constraints give the paths from ``scan_en`` seven
functional cycles (4.6 ns) for setup, and check hold at the launching edge
(a multicycle of six for hold), because one 658 ps cycle less the outside
delay cannot reach the 24,000 scan and enable pins spread across the die
(run record *First placement: scan enable at one cycle*). The chip must
therefore launch a change of ``scan_en`` from the test clock, reach the pin
within 329 ps of the launching edge, and let the next edge of the 5 ns clock
be the first that uses the new value. Its paths are timed only by the layout flow,
because both sign-off modes hold ``scan_en`` constant. Capture runs with
``scan_en`` at 0 and is covered by the timing of mode func, whose period is
shorter than the test clock's.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - tile interval, every input valid and every output ready
     - 1,296 cycles (852.8 ns)
     - sign-off ``bench``, ``bench_tile_interval_cycles``
   * - tile interval, frames one tile wide
     - 1,536 cycles, two accumulator strips of 768 words a tile
     - bench run ``+test=workload +case=widths`` on the RTL of releases
       1.0.1 and 1.4 (frame of 1 x 4), which fails on this figure
   * - tile-buffer read to the first pixel in the output register
     - 7 cycles (L), in every tile
     - own checks, ``check-blend-latency``, on the RTL
   * - tile-buffer read to the eighth pixel in the output register
     - 14 cycles (L+7), limit 20
     - own checks, ``check-blend-latency``, on the RTL
   * - output register to the port, stream empty
     - 2 cycles
     - document, specification (``tde_stream_out``)

The blend latency is fixed and does not change under back-pressure, which
only delays the issue of a word before its tile-buffer read. The delay from
the output register to a port grows only while the write DMA holds that
stream, and each output FIFO holds 39 words in releases 1.4 and 1.5 and 32
in the earlier releases (interface, Output streams). The tile interval of 1,296
cycles holds for frames 12 tiles wide and wider, which includes the product's
frame width (3,840 pixels is 120 tiles). Narrower frames with gain settle at
the figures of the specification (``tde_search``).

The words that each stream carries for one tile follow from the interface
document (Tile stream, Luma stream, Accumulator stream, Output streams). A
tile row of W tiles takes W+1 strips of each previous-frame stream.

.. list-table::
   :header-rows: 1
   :widths: 24 14 24 38

   * - stream
     - width
     - words, full tile row
     - words, half-height tile row
   * - ``tile_in``
     - 30
     - 1,296 a tile, with a packet at each frame head
     - 720 a tile
   * - ``luma_in``
     - 64
     - 192 a strip
     - 128 a strip
   * - ``acc_in``
     - 76
     - 768 a strip
     - 512 a strip
   * - ``pix_out``, ``wb_out``
     - 36, 38
     - 1,024 a tile each
     - 512 a tile each

Estimates
---------

The memories come with an abstract LEF and a typical-only Liberty view, and
their power is the given 8, 5 and 4 mW a macro. The figures below rest on
those models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - reason
   * - static drop on both rails
     - the memories draw their given power, with no current map of their own
   * - power at SS
     - 86.7 mW of the 139.3 mW is the memories' given power
   * - timing of every path to or from a memory
     - the typical view carries a derate of 10% at SS and FF, and the
       memories' clock-to-output and setup are not characterized at the
       corners
   * - DRC and LVS
     - the memories are black boxes with only their LEF pins, and the GDS
       holds them as abstracts (outline and pins)

The port timing of the block does not depend on the memory models, because
every port is registered next to its pin.

Hand-off views
--------------

``make handoff`` builds every view from the routed layout into
``build/tde/views/``, and ``make check-views`` compares the abstract and the
timing models with the routed block at SS and FF. ``make views-update`` copies the abstract, the timing
models, the constraints and the pin order to ``views/``, where they are
committed, and sign-off compares those copies with the views just built. The
layout, the netlist and the parasitics stay in ``build/``, because they are
rebuilt from the checkout and never committed.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - view
     - file in ``build/tde/views/``
     - in ``views/``
     - notes
   * - layout
     - ``tde.gds``
     - no
     - a copy of ``build/tde/6_final.gds``, cells drawn, memories as
       abstracts
   * - abstract
     - ``tde.lef``
     - yes
     - outline, signal and supply pins, obstructions
   * - timing, SS
     - ``tde_slow.lib``
     - yes
     - 0.63 V, 100 C, from the routed layout with its extracted wires, and
       the mean clock arrival in the library comment
   * - timing, FF
     - ``tde_fast.lib``
     - yes
     - written in a session of its own, so that its arcs are the fast ones
   * - netlist
     - ``tde.v``
     - no
     - a copy of ``build/tde/6_final.v``, scan chains and register copies
       included
   * - parasitics, SS and FF
     - ``tde_slow.spef``, ``tde_fast.spef``
     - no
     - extracted from the routed layout
   * - constraints, func and shift
     - ``tde_func.sdc``, ``tde_shift.sdc``
     - yes
     - the block's constraints of mode func and mode shift, with every port
       delay counted from the clock pin of the register nearest the mean
       clock arrival at SS and FF
   * - pin order
     - ``tde_pins.txt``
     - yes
     - edge, layer and position of every pin, along each edge

The timing models are written from copies of the block's constraints without
``set_driving_cell``, since the clock port's driver would otherwise enter every
arc. Their setup and hold checks carry the block's 5% derate and their delays
do not, so the chip derates the block's arcs as it derates any cell.
``scan_en`` has no arcs, because mode func holds it at 0. The constraint files
for the chip are generated, because the block's own constraints read a helper
of the sign-off tool. Each inlines the files that the block's constraints
source, keeps every exception with its reason, and ties the port budgets to
the clock pin of the register nearest the mean arrival, which the file names.

The models are written with each input of a gate timed on its own, as
sign-off times it. The layout tool's timer otherwise takes two inputs of one
gate on the same net as switching together, and the worst paths behind
``luma_in_valid``, ``pix_out_ready`` and ``wb_out_ready`` pass through such
gates, which made the models up to 12.6 ps pessimistic.

On the layout of commit 47e3875 the abstract matches the layout (291 pins,
and every supply shape on M8 and M9 covered), and the timing models agree
with the routed block within 0.5 ps at every port at SS and FF
(``make check-views``).

Release 1.1 (the dither bypass and output FIFOs of 39 words, one functional
ECO) has views of its own.
``make eco-views`` builds them by the same rules from the ECO's database into
``build/eco/layout/views/``, and ``make eco-views-update`` copies them to
``views/dither/``. The views in ``views/`` belong to releases 1.0 and 1.0.1,
which share one layout, and those in ``views/dither/`` to release 1.1. The ECO
moves no pin and no start cell, so the abstract and the pin order of both are
the same, while the timing models and the constraint files differ by the
timing of the changed block. The chip uses the set of the release that it
integrates. The sign-off configuration of release 1.1 compares
``views/dither/`` with the views just built.

The speed grade of 1.60 GHz (release 1.2) is a layout of its own of the RTL of
release 1.0.1, closed at 625 ps (specification, Speed grade of 1.60 GHz).
``make handoff GRADE=1600`` builds its views into ``build/tde_1600/views/`` by
the same rules, and ``make views-update GRADE=1600`` copies them to
``views/tde_1600/``. Its abstract (outline, every signal and supply pin) and
its pin order equal those of release 1.0.1 in ``views/``, which
``make check-drop-in GRADE=1600`` and sign-off's frozen check hold, so either
grade can be placed in the same spot with the same wires to its pins. The
grade does not carry the dither bypass of release 1.1. Its timing models,
constraint files, clock arrival, port slacks and supply figures are its own,
and the chip must use the set of the grade that it places:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0.1 (``views/``)
     - grade of 1.60 GHz (``views/tde_1600/``)
     - source
   * - period in mode func
     - 658 ps
     - 625 ps
     - constraints
   * - mean clock arrival, SS / FF
     - 336.4 / 204.8 ps
     - 348.0 / 212.2 ps
     - sign-off ``clocks``
   * - port register farthest from the mean, SS
     - 24.7 ps
     - 19.6 ps (limit 31.25 ps)
     - sign-off ``clocks``
   * - least hold slack inside the block, FF
     - +3.1 ps
     - +9.9 ps
     - sign-off ``slack``
   * - power at SS, workload
     - 139.3 mW
     - 152.8 mW
     - sign-off ``power``
   * - static drop at SS, VDD / VSS
     - 8.3 / 6.1 mV
     - 9.3 / 7.2 mV
     - sign-off ``ir``

The grade's figures are from the sign-off run of 2026-12-24 on the layout of
commit f7c7158 in the working build (run record *Speed grade of 1.60 GHz:
closure at 625 ps*). The clean-checkout run of release 1.2 (commit c83f93f)
rebuilt the same DEF byte for byte and gave the same figures (run record
*Release 1.2*). The chip's tree takes the grade's own mean arrival as
the block's insertion delay, and the grade takes 1.0 mV more of the shared
drop on VDD. Its internal hold margin of +9.9 ps at FF, against +3.1 ps in
release 1.0.1, still has to be confirmed by the chip's flat timing.

The memories' own views (LEF, Liberty and layout) are not part of the
hand-off and come from the kit. The chip's final GDS merge must replace the
memory abstracts with their layout.

Spare cells and metal-only changes
----------------------------------

Release 1.3 offers a second 1.52 GHz block, the base with spare cells, in the
same outline, with the same pins, pin order, grid and memory places as
release 1.0.1, so that either drops into the same spot. The chip should take
the base. A fix after tape-out then changes only the metal and via masks of
M1 to M7, where a fix to release 1.0.1 or 1.1 needs new cells and so new base
masks (release 1.1 adds 2,112 cells and removes 1,460). The base meets every target of the
specification at 658 ps with a wider hold margin at FF than release 1.0.1
(+10.4 ps against +3.1 ps). The spares take 0.89% of the cell area and about
0.15 mW at SS. Release 1.1's dither bypass is available on the base as a
metal-only change (second configuration of release 1.3), with views of its
own in ``views/spare_dither/``. Its output FIFOs of 39 words are not, since
the 69 spare flip-flops cannot hold seven more entries of 50 bits.

The base is a new layout, so its clock tree and port timing are its own. Its
registers see the clock 349.8 ps after the clk pin at SS and 222.3 ps at FF on
average (release 1.0.1: 298.9 and 187.1 ps), which the chip's tree takes as
the block's insertion delay, and its views in ``views/tde_spare/`` replace
those of release 1.0.1. The abstract, pins and pin order are those of release
1.0.1 (``check-drop-in`` and sign-off's frozen check). Its static drop at SS
is 9.43 mV on VDD and 7.40 mV on VSS (1.50% and 1.17%), against 8.34 and
6.10 mV, at 145.1 mW against 139.3 mW.

The spares stand in 69 islands of one scan flip-flop and fifteen gates with
two tie cells each (specification, Spare cells): 13 in a column 10 um inside
the west edge of the core, 40 on a grid of 21.6 um east of the input strip,
and 16 more in the field of the blend and output units. No standard cell lies
more than 32.0 um from the middle of an island. ``doc/spares.png`` shows them
among the memories (``make spare-picture SPARES=1``).

.. image:: spares.png
   :alt: spare islands of the base, red, among the memories, blue

``make check-spares SPARES=1`` writes every island with its middle and its
cells to ``build/checks_spare/spares.txt``. In the layout the spares are found
by name and master:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - query
     - finds
   * - ``spare_*``
     - every spare cell and tie
   * - ``spare_c00_*``
     - the islands of the strip column (column 0)
   * - ``spare_c<column>_r<row>[_<k>]_<type>_<n>``
     - one cell, with the type as ``sdfh``, ``inv``, ``nand2``, ``nor2``,
       ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``,
       ``ao22`` or ``buf``
   * - ``spare_*_tie_<n>``, nets ``spare_*_low_<n>``
     - the island's tie cells and the nets that hold its inputs low

A gate is free while its output is open, a flip-flop while its D is on a
``spare_*_low_*`` net. The spare flip-flops are clocked from leaves of the
ungated tree and stitched into the scan chains, so a used one needs no clock
wire and keeps its place in its chain. A register behind a clock gate is
built as a load enable on it.

A metal-only change is made by the project's flow: the RTL change as a patch
in ``eco/``, ``make eco SPARES=1``, which synthesizes the patched copy, maps
its cones onto the spare types, picks the nearest free spares, rewires them
and routes the changed nets, and ``make eco-signoff SPARES=1``. The change
may alter signal wires and vias on M1 to M7 only, and on M1 only the
landings of new vias on cell pins.

Known limits
------------

- Frames one tile wide run at 1,536 cycles a tile, not 1,296, because each
  tile row carries two accumulator strips of 768 words (design review, I1,
  measured in the bench).
- Frames 2 to 11 tiles wide with gain settle above 1,296 cycles a tile at some
  widths (up to 1,345 at three tiles), because the blend of a frame's first
  tile waits for two accumulator strips after its ``frame_start``. The
  interval of 1,296 cycles holds for frames 12 tiles wide and wider
  (specification, ``tde_search``, with the table by width).
- Every figure that rests on the memories' abstract or typical-only models
  (memory timing, power, IR drop) is an estimate.
- The testbench's resets take no ``luma_in`` word on E0 to E2, and none cuts
  a packet while tiles of the frame before are still in the block
  (verification, Not checked).
- Release 1.1 puts each of its 356 new flip-flops into a shortest scan
  chain, ahead of the nearest flip-flop there. The first one in each chain
  has no new neighbour yet, so eight links are 117 to 172 um long, and half
  of the links are under 1.8 um.
- Release 1.1's bypass is not exercised in the workload or random-start
  runs, and no reset cuts a packet at its write to 0x06 (verification, Dither
  bypass).
- The hold margin at FF is +3.1 ps in release 1.0.1 and +2.7 ps in release
  1.1.
- The new cells of release 1.1 stand where the placer put them between the
  locked cells of release 1.0.1, so its output store is spread wider than the
  field of release 1.0.1.
- The spare gates and the D pins of the spare flip-flops are not reached by
  the shift test, so a defect there shows only when a change uses the cell.
- The islands added near the configuration, blend and output units are
  placed from the first, wire-length placement, so none was added in the
  input strip's column, where most of the configuration registers end up.
- The base's clock tree has 1,650 buffers against 785 in release 1.0.1, and
  its mean clock arrival is 51 ps later at SS; the tree's size followed the
  placement in every run, and its cause in the tree builder was not found.
- No change beyond the dither bypass was carried out on the spares.
- Of the grade's four layouts, the third (threshold-voltage guard without
  the hold margin of 8 ps) was judged by the flow alone, not by sign-off.
- One mutant survives the bench because the bit that it inverts is never
  read; ``make check-search-retire`` proves that (verification, Surviving
  mutant).

Not checked
-----------

Nothing in the project places the block in a chip. The Liberty views are
compared with the block's own timing, not with flat timing of a chip, the feed points have not been
matched to a chip grid, and the chip's drop to the feed points is not known
to the block. ``scan_en`` is timed only by the layout flow.
