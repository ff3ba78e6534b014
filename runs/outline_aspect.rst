Outline at a die aspect of 1.6
==============================

The frozen outline (core 178.848 x 285.120 um, die 183.168 x 289.440 um) takes the aspect of
1.6 on the core, so the 2.16 um margin on every side leaves the die at 1.580, 1.2% short of the
requirements' 1.6:1. The floorplan check in CI reports it::

    die aspect 1.5802 (183.168 x 289.440 um), 1.24% short of 1.6

One run tried the outline with the aspect on the die: core 178.416 x 287.280 um, die
182.736 x 291.600 um (aspect 1.596), utilization 65.8% at the floorplan, with the RTL and flow
of the same commit otherwise unchanged, 8 threads, through the ECO stage.

======================= ================ ================
Figure                  frozen outline   die aspect 1.6
======================= ================ ================
placement WNS (ps)      -159             -175
global route WNS (ps)   -84              -139
after ECO, slow setup   -11              -127
after ECO, hold (ps)    +0.9             +0.8
router violations       0                0
======================= ================ ================

The taller outline moved the tile buffers' address paths and the accumulator window's input
control farther from their ports; the worst paths after the ECO were
``u_tile_buffer.g_buffer[0]`` address pins (-127 ps) and ``u_acc_window`` strip counters
(-86 to -92 ps). With no time for a second placement of that outline, the frozen outline stays,
and the die aspect stands as an open item in ``signoff/pending``.
