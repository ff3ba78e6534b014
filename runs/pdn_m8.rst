Power grid with M8 straps
=========================

The first grid had M9 straps only, joined to the M1 and M2 rails by via stacks. Adding M8
straps to the same grid stopped the grid generator::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.4210) - (17.0640, 6.2190) on M2 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Every reported channel is a band of rails between two M8 straps. M8 runs horizontally in the
kit, parallel to the rails, so an M8 strap can never cross a rail. The generator stacks a via from
a rail through M8 only where an M8 strap of the same net lies over it, so with M8 in the core grid
only the rails under an M8 strap of their own net were joined to anything. The rest counted as
channels, and its repair (another M8 strap, again parallel) could not join them either. Leaving
out the M8 to M9 connection, or joining M2 to M8 directly, gave the same error.

Three ways out were tried on the placed floorplan:

=============================================== ===================================================
Grid                                            Result
=============================================== ===================================================
M8 and M9 in the core grid                      PDN-0179, 102 channels
M8 first in a grid of its own, then the core    PDN-0179, the core grid's stacks then avoid M8
M8 straps 1.2 um wide in a grid of their own    built, but 2,315 shorts (PDN-0252): each M8 strap
                                                covers about two rails of the other net, whose
                                                stacks pass through it
the same, with those stacks removed             rails under an M8 strap lose every connection
                                                (1,190 parts of VDD cut off)
M8 straps 0.36 um wide on rails of their net    built, no shorts, both nets connected
=============================================== ===================================================

The grid now has M8 straps in a grid of their own, joined only to M9. Each M8 strap is 0.36 um
wide and lies centred on a rail of its own net, so that it clears the 0.08 um stack pads of the
rails beside it (0.27 um away) by 0.05 um, over the 0.04 um that the spacing rule asks at this
width. The straps repeat every 10.8 um, with the VDD strap 5.13 um above the VSS strap (19 rows),
which keeps both on rails of their own net. The script still removes any stack that lies under an
M8 strap of the other net, for the memories, whose M4 pins do not follow the rails; on the current
floorplan it removed none.

=========================== ==============
Figure                      Value
=========================== ==============
M8 shapes of both nets      13,720
stacks removed              0
check_power_grid            both nets connected, every memory supply pin reached
=========================== ==============

The M8 straps carry current between the M9 straps, and the M9 straps still feed the rails, so
the static drop rests mainly on M9 and its feed points. The drop itself is judged by sign-off
(see route_first.rst). Not checked at this stage: the router's checker and the DRC deck on the
grid.
