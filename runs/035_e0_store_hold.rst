Run 35: E0 with the mask stores' hold of the LLR input
=====================================================

Cause
-----

E0's mask store held three pending words per bank and wrote one only in a cycle without a look-up of that bank.
Syncs inside symbols, or catch-ups that come a few hundred cycles apart, can finish more words of one parity than
that while beats of the victim keep the bank busy, also when the LLR input keeps its free cycle in 4,096. A
fourth word then waited in the mask writer, where the look-up does not see it, and the grid's next step waited
for the writer, so symbols whose end the counter had shown were read with another symbol's codes long after they
were due to be final. Run 31's layout of E0 (commit 988ee3e) keeps this fault.

Fix
---

``e0/store_hold.patch``, the last of E0's patches: a store whose bank has all three slots full holds the LLR
input (the store's ``holding`` flag clears the look-up's ready register) until the bank has written a word, one to
three cycles (interface specification, section Marks). The repair bench gained the runs ``close_catchups``
(eight syncs 300 cycles apart) and ``inner_syncs`` (a sync inside each of 24 symbols), which send a beat of the
victim in every cycle but one in 4,000 and check every beat of each symbol from its finality. The catch-up bench
checks the ended symbols after every catch-up and honours the ready, and the sign-off bench's ``tick`` run counts
held cycles and fails on a ready low for more than three.

Bench results
-------------

================================================ ==================== ==========================
Run                                              E0 with the hold     E0 without the hold
================================================ ==================== ==========================
``close_catchups``, 28 lanes                     pass                 22,512 wrong beats
``inner_syncs``, 28 lanes                        pass                 22,598 wrong beats
both at 4 lanes                                  pass                 not run
catch-up bench, seed 1                           pass                 19,778 errors
sign-off bench ``tick`` (275,763 cycles)         pass, 18 cycles held 466 errors
================================================ ==================== ==========================

``make e0-repairs`` (every repair bench run and its bad input, ``-j2``) took 22.5 minutes.

Layout and sign-off
-------------------

E0 was laid out again from synthesis with four threads (``make e0-final THREADS=4``) on A0's and B0's layouts as
released, then signed off: ``make -S -j 1 e0-equiv e0-own-checks e0-latency e0-paths e0-hold-causes signoff-e0
THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on commit a40fc58 plus the README, whose E0 sources equal
those of later commits. The netlist is proved equal to the RTL, the own checks pass and the sign-off ends::

    PASS  slack        45 of 45 items passed, 482 s
    PASS  bench        17 of 17 items passed, 1658 s
    PASS  mutants      2 of 2 items passed, 2836 s
    SIGNOFF PASS mudanjiang_idc_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================= ==================== ====================
Figure (sign-off)                         Run 31               Run 35
========================================= ==================== ====================
setup, func SS                            +3.3 ps              +0.3 ps
hold, func FF                             +2.6 ps              +5.7 ps
synthesized cells                         74,500               74,839
placed cells, cell area                   89,514, 13,686 um2   89,544, 13,681 um2
core fill (placed, own check)             78.3%                78.3%
power, locked workload                    71.31 mW             70.91 mW
IR drop                                   n/a                  1.92%
mutants, control mutants                  28 of 30             27 of 30, 100%
line and branch coverage                  n/a                  99.8%, 98.5%
LLR latency, spread                       7 cycles, 0          7 cycles, 0
========================================= ==================== ====================

The flow's own timing read setup +0.9 ps at SS and hold +2.6 ps at FF; the spares take 2.30% of the cell area
and every point of the core lies within 24.1 um of one of each kind. The worst setup path is again a cellular
port input. The sign-off's figures are in ``runs/signoff.csv``. E0's power at three beat rates (run 34) was
estimated on run 31's layout and was not repeated.

Not run: the repair runs without the hold at 4 lanes, the hand-off views of this layout and the release check,
which holds no E0 files.
