Trial synthesis
===============

The first synthesis of the full RTL, with the layout constraints at 658 ps, gave these figures.

============================== ==========
Figure                         Value
============================== ==========
cells (memories included)      77,069
registers                      23,864
clock gates                    128
standard-cell area             12,171 um2
memory area                    21,365 um2
SLVT share of cells            10%
estimated slack                +1 ps
============================== ==========

The count lies within 2% of the planned 78,000 cells, and the cell area is 11% under the planned
13,600 um2. At 66% utilization and an aspect of 1.6 the floorplan script derives a core of
178.848 x 285.120 um (50,993 um2) inside a die of 183.168 x 289.440 um, which is 3 um narrower and
6 um lower than the plan's sketch. The stacked tile buffers (168 um) and the luma windows (84 um)
leave a band of 33 um between the two memory rows.

The estimate rests on the synthesis tool's own wire model. Its worst path runs through the
detector's window margin, and its next ones through the adder chains of the SAD columns.

Not checked: the equivalence of this netlist with the RTL.
