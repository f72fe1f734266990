Run 9: revision A1
==================

The same ``make signoff`` on the clean checkout of commit 40f70bd went on from the A0 base of run 8: it made
the patched copies of each step, synthesized each step's RTL, ran change 1 on A0's routed database and change 2
on change 1's result, timed both modes at every corner, timed the new paths, proved each step equal to its own
RTL, wrote both GDS, ran the own checks, XORed each step against A0 below M1 and signed off both steps with
``--record``.

::

   SIGNOFF PASS mudanjiang_idc_a1-change_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Change 1 rewired four nets with four spare tie-lows. Change 2 used 57 spare gates and the spare flop
``spare_21_SDFHx1_0`` (core clock leaf ``clknet_leaf_188_core_clk``, the 192nd flop of scan chain 2) and routed
124 nets again, the spares' tie-low nets among them. Both changes routed with no violation. The spares, their
places and distances are in each step's ``eco_record.txt``; the plan's section Revision A1 lists them.

Both proofs (``make a1-equiv``) showed the netlists equal in about a minute each. The XOR found no difference on the 16
layers below M1 and in the 20 SRAM placements of either step; the changed shapes on M1 and above are counted
below.

::

   change 1: M2 23, V1 16, V2 31, M3 18, V3 10, M4 9, V4 8, M5 4
   both changes: M2 523, V1 508, V2 732, M3 426, V3 299, M4 270, V4 247, M5 194, V5 142, M6 and above in the report

======================== ========================== ========================== ==========================
Figure                   A0 (run 8)                 change 1                   both changes
======================== ========================== ========================== ==========================
setup slack, func SS     +10.1 ps                   +10.1 ps                   +10.2 ps
hold slack, worst (FF)   +7.7 ps                    +7.7 ps                    +7.6 ps
IR drop VDD / VSS        1.39% / 1.50%              1.39% / 1.50%              1.39% / 1.50%
power on the workload    71.2 mW                    71.2 mW                    71.2 mW
line / branch coverage   100% / 100%                99.7% / 98.8%              99.7% / 98.8%
mutants caught           28 of 30, 20 of 20         27 of 30, 20 of 20         27 of 30, 20 of 20
cells moved, resized     n/a                        0, 0                       0, 0
nets rerouted            n/a                        4                          130
======================== ========================== ========================== ==========================

Figures are sign-off's. The frozen check's cells added and removed (4 and 4 for change 1, 4 and 4 for both)
are counted on the netlist, where the rewired ties and spares show, while placement and base layers are kept;
the A1 goals bound moved and resized cells (design review, R3-5). The new paths' timing is in the plan's
section Revision A1 (``make a1-paths``). The scan shift through all 19 chains and the four-state reset run
passed on the netlist with both changes. After A1, 1,494 of the 1,599 spares are free, and a point of the core
lies up to 35.7 um from the nearest free XOR2 (design review, R3-3).

The flow's own timing on the extracted layout reads the worst setup slack at SS as +6.2 ps for both changes, on
an existing read path that change 2's loads slowed (plan, section Revision A1); sign-off's extraction reads
+10.2 ps. The sign-off's draw of 30 mutants on the A1 RTL leaves three: the two that run 8 leaves, proved
harmless, and an inverted bit 6 of victim 1's scale minimum in the mask writer, which A0's cases catch and
the A1 cases, with connectivity windows no longer reaching into the next symbol, do not. The bar of 26 is met.
That line takes the smaller scale of one timeline's current and next window when both are active on one tick;
with the exclusive end, windows of one timeline never share a tick under the schedule rules. A generator case
with two overlapping windows caught it (28 of 30 in both steps, with 100% line and branch coverage), but such
a schedule breaks the interface's rules, so the case was left out and the survivor stays listed. The hand-off views of both revisions were
written and read back at the end of the run (``make handoff``, 102 s each).

Afterwards ``signoff run --release`` on the same build gave, for A0 and for A1 with both changes:

::

   SIGNOFF PASS mudanjiang_idc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mudanjiang_idc_a1-change_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both now pass ``record`` against the figures that this run wrote.
