Run 39: make signoff on a clean checkout of the mended sources
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 272b378 (the mended sources and the routed
fixes of run 38), with an empty ``build/``, started at 18:41 beside the last proofs and benches of run 38. Its
chains run A0 then A1, B0 then C0, and E0 side by side, and C1 and D0 once B0's and E0's chains have ended. The
run was stopped before it ended; this record gives what it had reached.

Layouts
-------

A0 and B0 are laid out with eight threads, the others with four. A0's netlist and DEF equal those that run 38
built with four threads, byte for byte, and so do C0's and C1's (C1's layout was made in the same checkout by
``make c1-synth c1-layout`` once C0's had been built, and D0's by ``make d0-final``, ahead of their chain, so
that every layout could be listed in ``signoff/release_digests.txt``).

Sign-offs
---------

========= ================================================================================================
Revision  Result
========= ================================================================================================
A0        SIGNOFF PASS, 27 checks: setup +12.7 ps at SS, hold +5.3 ps at FF, 78.46 mW, IR drop 2.27%,
          27 of 30 mutants, lines 99.6% and branches 98.8%, 89,989 placed cells of 13,195 um2
B0        SIGNOFF PASS, 28 checks: setup +11.0 ps, hold +5.5 ps, 60.15 mW (goal 64.0 mW), IR drop 2.03%,
          26 of 30 mutants (bar 26; the ``catching`` mutant now caught), lines 99.4% and branches 98.0%,
          77,678 placed cells of 12,178 um2
E0        ended at 20:38 by the kernel's out-of-memory kill (``signoff-e0`` killed) while four sign-offs
          and D0's layout shared the machine (47 GB); not signed off by this run. Its routed repair
          applied no new step (no late clock, no test-control resize), as in run 38's analysis.
A1        both steps' layouts made (setup +5.2 ps by the flow); sign-off of change 1 running at the end
C0        sign-off running at the end
C1, D0    layouts made ahead of their chain; sign-offs not started
========= ================================================================================================

The out-of-memory kill followed from running D0's layout in the same checkout beside the chains' three
sign-offs, against the rule of two sign-offs at a time that run 37 had set down; the chains alone had kept
the machine within its memory.

``signoff/release_digests.txt`` was written by ``scripts/release_digests.py`` (``make release-digests`` and
the ``-b0`` to ``-e0`` targets with ``RELEASE_ROOT`` set to the checkout) from this build: 20 files of A0, both A1
steps, B0, C0, C1, D0 and E0. ``make release-check`` on the checkout then finds all 20 equal, and
``release-check-bad`` and ``release-check-bad-d0`` reject their changed files. No release is named for them.

``runs/signoff.csv`` takes the rows that the finished sign-offs recorded; the rows of the revisions whose
sign-off had not finished are still those of release 1.5.
