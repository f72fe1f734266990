Run 41: release 1.6 rebuilt from this repository's commits, its hand-off views and its own checks
=================================================================================================

Runs 38 to 40 name commits 272b378, d2fcae7, 8a75f19 and 059db1b. The repository's history does not hold
them: their changes were committed again as 51bdacd to 28fa6cb. This run rebuilds release 1.6 from commit
28fa6cb, compares it with the layouts that runs 39 and 40 signed off, and runs the steps of ``make signoff``
that those runs left out.

CI rehearsal
------------

``.ci/run`` with an empty HOME on a clean clone of 28fa6cb, on a new machine of the same kind (Debian 13,
the same versions of the four flow tools as ``tools/README.rst`` gives): exit 0 in 3,309 s. Only bench
runs and mutant runs of up to four cores shared the machine. Its release check found all 20 netlists and DEFs listed in
``signoff/release_digests.txt`` equal to those of run 39's build, so every layout of release 1.6 comes out of
28fa6cb byte for byte. Its own checks gave the figures of run 40's rehearsal for every revision:

========= =========== ============= ================ ======================== =============
Revision  SLVT cells  Clock-pin     Spares, reach    Utilization (core; open  Free M7
                      slew (SS)                      rows)                    tracks
========= =========== ============= ================ ======================== =============
A0        11.1%       53.6 ps       2.31%, 24.2 um   78.7%; 89.3%             1,933
B0        12.2%       52.2 ps       2.51%, 24.3 um   75.2%; 82.5%             1,873
C0        13.6%       52.7 ps       2.25%, 21.3 um   84.1%; 104.0%            1,635
C1        13.6%       52.7 ps       2.25%, 22.4 um   84.1%; 104.0%            1,628
D0        9.6%        56.5 ps       2.23%, 21.3 um   82.1%; 104.4%            1,455
E0        15.5%       49.8 ps       2.30%, 24.1 um   78.3%; 92.2%             1,645
========= =========== ============= ================ ======================== =============

C1's reach is that of the spares still free after its change.

``signoff/release_digests.txt`` was then written again from this build (``make release-digests`` and its
``-b0`` to ``-e0`` targets with ``RELEASE_ROOT`` set to the clone): the 20 digests are unchanged and the
headers name 28fa6cb, which ``flow/release.mk`` now gives as release 1.6's commit.

Hand-off views
--------------

``make handoff`` in the same clone, on the rehearsal's layouts: exit 0 in 368 s. It wrote the views of A0,
A1 (both changes), B0, C0, C1, D0 and E0, read each abstract, model and netlist back at SS, TT and FF, timed
the ports, and passed the three slot checks: B0's abstract against A0's, D0's against C0's and E0's against
B0's (1,466 signal pins in the slot's order and the 1,140 reserved M7 tracks open in each). The views took
115 to 126 s a revision with four threads, three revisions at a time.

A1's own checks
---------------

``make a1-own-checks`` first stopped at once: change 1's SPEF was missing. The rehearsal's A1 step had
written it, and make had then deleted it as an intermediate file when that sub-make ended, since a pattern
rule names it beside the change's database. ``tools/eco.mk`` now marks the change's DEF, netlist and SPEF
precious. Change 1's database was removed and ``make a1-layout`` made both changes again with four threads;
``make release-check`` then found all 20 files equal again, and ``make a1-own-checks`` passed:

========== =========== ============= ================ ============= ======================================
A1 step    SLVT cells  Clock-pin     Spares, reach    Free M7       Scan shift and reset run
                       slew (SS)                      tracks
========== =========== ============= ================ ============= ======================================
change 1   11.1%       53.6 ps       2.31%, 24.2 um   1,933         (on change 2's netlist)
change 2   11.1%       53.6 ps       2.31%, 24.2 um   1,930         19 chains, 15,977 flops, every bit
                                                                    intact; reset run passes
========== =========== ============= ================ ============= ======================================

Hold buffers by cause
---------------------

``make hold-causes c0-hold-causes d0-hold-causes e0-hold-causes`` (``scripts/hold_buffers.py``) on the same
layouts. Each count is of the routed hold buffers whose worst path at FF needs them; spare buffers are those
whose worst path keeps 5 ps of hold with every hold buffer on it taken out.

========= ======= ========== ======== ============= ======= ====== ======== ======
Revision  All     Port input SRAM pin Register file Scan    Gated  Free     Spare
                                      pin                   reg.   reg.
========= ======= ========== ======== ============= ======= ====== ======== ======
A0        2,191   1,565      617      n/a           4       0      2        869
B0        2,685   1,611      970      n/a           38      48     14       1,136
C0        1,764   1,114      650      n/a           0       0      0        303
D0        2,239   1,315      470      440           6       3      0        779
E0        2,984   1,838      451      497           41      110    41       1,287
========= ======= ========== ======== ============= ======= ====== ======== ======

Port outputs take 3 (A0), 4 (B0), 0 (C0), 5 (D0) and 6 (E0) of them; no crossing or gate enable takes one.

Not run here
------------

No sign-off ran in this run: the figures of release 1.6's sign-offs stay those of runs 39 and 40, on the same
layouts. The power breakdowns (``make b0-power d0-power e0-power``) need the sign-offs' reports, which this
clone does not hold, and were not run again.
