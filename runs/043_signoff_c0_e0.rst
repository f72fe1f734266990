Run 43: C0's and E0's whole sign-offs on the bench of run 42
============================================================

``make signoff-c0 signoff-e0`` with ``SIGNOFF_FLAGS=--record``, five sign-off cores and four threads each, side
by side, in the clean clone of commit d510cc4 whose CI run had passed there (run 42's bench cases and the design
review's runs in; every layout that CI built, equal to release 1.6's by its release check). make found every
layout up to date. These are the two revisions whose bench runs carry the new cases in their active form: C0
runs ``mend`` on B0's sources, where the connectivity case applies, and E0 runs the new ``tick`` case.

========= ============= ========= ======== ======== ========= ======== ========= =============== ========
Revision  Result        Time      Setup    Hold     Power     IR drop  Mutants   Lines, branches Checks
========= ============= ========= ======== ======== ========= ======== ========= =============== ========
C0        SIGNOFF PASS  2,164 s   +4.3 ps  +0.09 ps 60.13 mW  2.28%    27 of 30  99.4%, 98.0%    29
E0        SIGNOFF PASS  2,873 s   +0.3 ps  +5.7 ps  70.91 mW  1.92%    28 of 30  99.8%, 98.5%    29
========= ============= ========= ======== ======== ========= ======== ========= =============== ========

Setup is at SS in the functional mode (C0 from ``u_predictor.counter[2]`` to grid 1's search, E0 from
``cellular_schedule_data[126]`` into cellular port 1), hold the worst at FF. Each wrote its 22 recorded figures
to ``runs/signoff.csv``, which they left unchanged: every recorded figure equals run 40's. The mutant counts,
which the record does not keep, rose from 26 to 27 (C0) and from 27 to 28 (E0): the survivors are those of run
42, each proved. Lock was compared and passed. The other six sign-offs were not run again on this bench; their
function groups passed in run 42.

    SIGNOFF PASS mudanjiang_idc_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mudanjiang_idc_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
