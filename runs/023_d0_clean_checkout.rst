Run 23: D0 signed off on a clean checkout
=========================================

CI's clean clone of commit febbe08 (``.ci/run`` with an empty ``HOME``, alone on the machine, 46.5 minutes)
built A0, A1, B0, C0, C1 and D0 from the committed files, and its ``make release-check`` found the 16 netlists
and routed DEFs of A0 to C1 equal to their releases. D0's final netlist and routed DEF in that clone are run
20's byte for byte. ``make signoff-d0 SIGNOFF_FLAGS=--record`` then ran in the clone, in 26.5 minutes::

   SIGNOFF PASS mudanjiang_idc_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals run 21's: setup +15.322 ps at SS, hold +6.549 ps at FF, 62.17 mW on the workload, die area
26,860 um2, 44,635 synthesized cells, 8,384.8 um2 of cells and 475,677 um of wire. The record went to the
clone's copy of ``runs/signoff.csv``; the rows in this repository are run 21's, which are the same.

This is not the release run: ``make signoff`` was not run, so A0, A1, B0, C0 and C1 were rebuilt and compared
with their releases but not signed off again in this clone.
