Run 34: E0's power at three LLR beat rates on its repaired layout
=================================================================

``make e0-beats`` (the project's own estimate, ``scripts/workload_beats.py``) on E0's layout that runs 31 and
33 sign off, at the typical corner over the whole workload run, the simulator on the final netlist with four
threads:

========= ====== ====== ========== ======== ======== ======== ======= ===== =======
Variant   Beats  Cycles Beat share Cells mW Macro mW Total mW Run ns  Sim s Power s
========= ====== ====== ========== ======== ======== ======== ======= ===== =======
none      0      20530  0.0%       26.30    32.20    58.50    11934.1 156   148
locked    17031  20538  82.9%      39.25    32.20    71.45    11938.8 191   412
every     20263  20538  98.7%      41.70    32.20    73.90    11938.8 292   749
========= ====== ====== ========== ======== ======== ======== ======= ===== =======

Each 10% of beat share adds 1.56 mW. The locked workload reads 71.45 mW against the sign-off's 71.31 mW,
+0.20%, within the estimate's margin of 2.0%. Against release 1.5's layout (run 26's estimate: 54.5, 72.3 and
74.6 mW), the catch-up's flags, slots and search add 4.0 mW with no beats, and the held reads of the mask
memories save more than that when beats stay on one symbol, as the workload's do. No variant with beats that
change symbol on every beat was run.
