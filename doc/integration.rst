Integration notes
=================

``tde`` is delivered as one hardened block for the video post-processor. It
has one clock, one reset, five streams and the scan ports, and no analog or
asynchronous signal. The interface document gives the behaviour at the ports.
This document gives what the chip level needs to place, connect and time the
block.

Hand-off views
--------------

``make views gds`` builds every view from a clean checkout into
``build/tde/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``6_final.gds``
     - cells streamed from the kit, memories as black boxes
   * - abstract
     - ``views/tde.lef``
     - pins on M4 (west and east) and M5 (south), obstructions on M1 to M7
   * - timing, slow
     - ``views/tde_slow.lib``
     - SS, 0.63 V, 100 C, written in a session with only this corner loaded
   * - timing, fast
     - ``views/tde_fast.lib``
     - FF, written in a session of its own, so that its clock-to-output
       values are the fast ones
   * - netlist
     - ``views/tde.v``
     - the routed netlist, scan chains included
   * - parasitics
     - ``views/tde_slow.spef``, ``views/tde_fast.spef``
     - extracted from the routed layout
   * - constraints
     - ``views/tde.sdc``, ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's own constraints by mode
   * - pin order
     - ``views/tde_pins.txt``
     - edge, layer and position of every pin, in order along each edge

The views are written without the driving cell on the inputs, because the
timing-model writer would otherwise add the driver's delay to every arc.

Placement and supply
--------------------

The block is a rectangle, taller than wide, with its pins on three edges:
the three input streams on the west edge (accumulator in the north, tile
stream in the middle, luma in the south), both output streams on the east
edge, and clock, reset and scan on the south edge. The read DMA belongs west
of the block and the write DMA east of it. Signals use M1 to M7 inside the
block, so chip-level routing may cross it on M8 and M9 only where it keeps
clear of the block's straps.

The supply nets are ``VDD`` and ``VSS``. The block's grid ends in M9 straps,
which the chip grid must join from above at every crossing. The sign-off drop
of the block was computed with one feed point on every M9 strap every
43.2 um, so a chip grid with fewer landings gives a larger drop. The block's
share of the 3% static-drop limit is the whole of it only if the chip grid
above adds nothing; in a hierarchy the limit is shared between the levels.

Timing at the boundary
----------------------

Port delays in the block's constraints count from the mean clock arrival at
the block's registers, not from the clock pin. The chip level must therefore
balance its clock to the block's mean insertion delay, which the slow view
reports as the clock pin's latency, and must keep the block's port budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - inside budget at 658 ps
   * - ``tile_in_*``
     - 263 ps
     - 375 ps
   * - ``luma_in_*``, ``acc_in_*``
     - 296 ps
     - 342 ps
   * - ``pix_out_*``, ``wb_out_*``
     - 329 ps
     - 309 ps
   * - ``rst_n``, ``scan_*``
     - half the period
     - half the period

``scan_en`` is a static signal in functional mode and must be held at 0 by
the chip's test controller. In scan shift it runs at 200 MHz.

Driver sequence
---------------

After power-up, and after every reset, the driver must:

1. hold ``rst_n`` low for at least 32 clock cycles;
2. restart the three read DMAs at the head of a frame and the two write DMAs
   at the head of a tile;
3. send a first packet that writes every register the frame needs, because
   the staging set holds its reset values after a reset;
4. in every later frame, write only the registers that change, because the
   staging set keeps its values.

The first frame after a reset is output with k = 0, that is, without
history. A frame that follows a scene cut should have ``scene_cut`` set in
its packet and cleared in the next frame's packet.

Throughput
----------

The block takes one tile every 1,296 cycles when every input is valid and
every output ready, which is the 4K 144 Hz rate with the halo. Frames of one
tile's width run at about 1,470 cycles a tile, because the luma window cannot
take the next tile row's strips fast enough (design review, finding I1). The
block holds ``tile_in_ready`` low while the output DMAs hold it, and never
loses or reorders a word under back-pressure.
