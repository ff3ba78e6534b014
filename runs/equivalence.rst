Equivalence of the netlists with the RTL
========================================

The routed netlist is proved equal to the RTL in two checks that are chained. The first compares
the RTL with the synthesized netlist after a reset of 32 cycles, with registers matched by their
behaviour and the RTL free to start in any state that serves. The second compares the synthesized
netlist with the routed one register by register, from any start in which paired registers agree,
with ``scan_en`` held low and ``scan_out`` left out. ``make equiv`` builds the reference from the
RTL, writes both job files and runs both checks in the real path of ``build/equiv``. The job files
and the netlist preparation are in ``tools/equiv/``, with the checker's verdict lines in
``tools/equiv/verdicts.txt``. Only a clean pass of the checker counts.

Both checks passed on the netlists of route_rtl_fix.rst, with 75,368 synthesized cells and
38,477 um2 routed.

=================================== ================== ========== ========= ========== ==========
Check                               Storage cells      Outputs    Verdict   Wall time  Memory
=================================== ================== ========== ========= ========== ==========
RTL against synthesis               24,270 / 24,186    95         equal     20 s       2.6 GB
synthesis against routed netlist    24,482 / 25,273    375        equal     3 s        0.8 GB
=================================== ================== ========== ========= ========== ==========

The whole target takes about a minute on four threads, with the reference and the preparation of
the netlists. Storage cells count the registers and clock gates of the reference side first, and
the second check adds one output for each register copy.

RTL against synthesis
---------------------

The first jobs compared the reference with the synthesized netlist from a reset and ended without
an answer after 15 to 25 minutes. The checker reported differences at the data pins of
``acc_in_ready`` and ``input_count`` in ``u_acc_window`` and found no correspondence for the rest.
The reference marks two reads in ``rtl/tde_acc_window.sv`` (``room[left_macro]`` on line 232,
``ram_data[read_stage3_macro]`` on line 374) whose two-bit index can pass the end of a three-entry
array. The RTL gives x there, and synthesis is free to pick a value. Once x in the reference may
take any value, the check passes in 20 s. Letting registers without a reset take any value after
the reset did not help on its own (547 s, no answer), and it is not used.

Pairing registers one to one against the reference is not possible. The reference names its
registers by number, so 46,982 registers found no partner by name or behaviour.

Synthesis against the routed netlist
------------------------------------

The layout adds copies of registers for fan-out (296 copies of 139 registers in this run, some of
them copies of copies) and copies of clock gates in the clock tree (791 of 121 gates). A direct
check of the routed netlist against the RTL ran out of its 20 minutes. Checks of the synthesized
against the routed netlist with registers matched by behaviour ended the same way within 1 to 12
minutes, in three modes, because the copies found no partner. A correspondence that paired every
register copy with its source still left 290 of 146,041 proof goals failing. The one-to-one check
accepts copies of clock gates, taken to power up like their source, but refuses copies of
registers.

The routed netlist is therefore prepared before the check. The readers of each register copy are
moved to its source, and the copy drives an output port of its own. The synthesized netlist gets a
twin of the source under the copy's name, loaded from the source's data and clock nets, on the same
port. The one-to-one check then shows that every copy loads what its source loads and that the rest
of the logic is unchanged. Copies without a reset (``u_blend.stage6_pixel`` and others) only agree
with their source after their first load, so the proof holds for copies that power up like their
source. The random-start differences of route_rtl_fix.rst at cycle 0 are the same effect.

The guard against pulses on clocks and resets is off for this check. It flags the data pin of
``reset_n``, the first register of the reset tree, because its scan multiplexer reads ``scan_en``
and a chain link, even with ``scan_en`` held low.

Faults and limits
-----------------

A gate changed in the routed netlist and a copy loaded from the wrong net both made the second
check fail within 20 s. A gate changed in the synthesized netlist made the first check end without
an answer at its time budget, not with a difference, so a real fault there shows as a failure after
300 s.

Not covered by these checks:

- scan mode and ``scan_out``, which the scan shift simulation covers
- copies of registers and clock gates that power up unlike their source
- the value read past the end of the two arrays, which the RTL leaves open
- pulses on clocks and resets in the routed netlist
