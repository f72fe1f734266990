Run 40: the remaining sign-offs of the mended layouts, and release 1.6
======================================================================

Run 39 (``make signoff`` with ``--record`` on a clean clone of commit 272b378) signed off A0 and B0 and was
stopped with A1, C0, C1, D0 and E0 not signed off. This run signs off those five in the same checkout, on the
layouts that run 39 built there: each revision's ``signoff-*`` target alone (``make signoff-e0 signoff-c0
signoff-c1 signoff-d0 signoff-a1-change_1 signoff-a1-change_2`` with ``THREADS=4 SIGNOFF_FLAGS=--record`` and
four to six sign-off jobs each), two at a time. make found every layout up to date, so no layout was built
again. The commits after 272b378 change no file that a layout or a sign-off reads (documents, run records,
the release list, the proofs' sources and the make rules of two CI targets).

Sign-offs
---------

The figures are the sign-off's own (``build/signoff/<revision>/report.json``); setup is at SS in the functional
mode, hold the worst over both modes and the three corners, IR drop the worse rail.

========== ============= ======== ======== ========= ======== ============ =============== ================
Revision   Result        Setup    Hold     Power     IR drop  Mutants      Lines, branches Placed cells
========== ============= ======== ======== ========= ======== ============ =============== ================
A0 (r. 39) SIGNOFF PASS  +12.7 ps +5.3 ps  78.46 mW  2.27%    27 of 30     99.6%, 98.8%    89,989, 13,195
A1 step 1  SIGNOFF PASS  +12.7 ps +5.3 ps  78.46 mW  2.27%    26 of 30     99.4%, 98.0%    89,989, 13,195
A1 step 2  SIGNOFF PASS  +12.7 ps +5.1 ps  78.46 mW  2.27%    26 of 30     99.4%, 98.0%    89,989, 13,195
B0 (r. 39) SIGNOFF PASS  +11.0 ps +5.5 ps  60.15 mW  2.03%    26 of 30     99.4%, 98.0%    77,678, 12,178
C0         SIGNOFF PASS  +4.3 ps  +0.09 ps 60.13 mW  2.28%    26 of 30     99.4%, 98.0%    76,530, 12,042
C1         SIGNOFF PASS  +4.4 ps  +0.08 ps 60.14 mW  2.28%    26 of 30     99.4%, 98.1%    76,530, 12,042
D0         SIGNOFF PASS  +5.7 ps  +2.2 ps  60.39 mW  2.11%    27 of 30     99.4%, 98.1%    77,823, 12,140
E0         SIGNOFF PASS  +0.3 ps  +5.7 ps  70.91 mW  1.92%    27 of 30     99.8%, 98.5%    89,544, 13,681
========== ============= ======== ======== ========= ======== ============ =============== ================

Placed cells are given with their area in um2. The mutant bar is 26 of 30 on every revision.

- E0's layout is run 35's, byte for byte (the release check), and its sign-off repeats run 35's figures. Its
  survivors are the reset bypass pin, victim 2's store accepting a bank whatever its look-up
  (``bank_accept[1]`` stuck at 1 in ``slot_accept``) and the scale minimum's bit 6.
- C0's hold is +0.09 ps at FF, from ``cellular_schedule_data[204]`` to cellular port 3's ``skid_data[12]``, the
  same as the probe sign-off of run 38. Its survivors are the reset bypass pin, timeline 3's SRAM write enable
  stuck at 1, tracker 6's ``slot_empty`` on a landing stuck at 0 and the scale minimum's bit 6.
- A1's step 1 reads A0's setup, hold, power and drop to the figures shown, on A0's worst paths (setup from lane
  25's ``factor_stage4[0]`` to its ``low_stage5[5]``); its survivors are C0's four.
- A1's step 2 (both changes): hold at FF from ``cellular_schedule_data[239]`` to
  ``g_cellular[3].u_port.cellular.skid_data[47]$_DFFE_PP_/D``; its survivors are the reset bypass pin, timeline
  3's SRAM write enable, tracker 6's ``slot_empty`` and the scale minimum's bit 6.
- C1's figures and survivors are C0's within 0.1 ps and 0.01 mW; its hold path is C0's.
- D0's hold is +2.2 ps at FF, from ``connectivity_schedule_data[100]`` to a word of connectivity port 1's FIFO.
  Its survivors are the reset bypass pin, tracker 6's ``slot_empty`` on a landing and the scale minimum's bit 6.
- A first try of A1's step 1 in this run was ended by the kernel's out-of-memory kill while it shared the
  machine with E0's sign-off and a CI rehearsal; it had reached the mutants, whose notes listed four survivors
  (the reset bypass pin, timeline 3's SRAM write enable, tracker 6's ``slot_empty`` and the scale minimum's bit
  6) before the kill. A second start beside C0's and C1's sign-offs was stopped when the machine had
  6 GB left, and the sign-offs then ran two at a time.
- E0's sign-off, the first of this run, found no locked specification to compare in its checkout and reports
  ``lock`` as not applicable (as A0's and B0's of run 39 do); the later ones compared it and passed. The lock
  group alone (``signoff run <configuration> --only lock``) then passed for A0's, B0's and E0's configurations
  in the same checkout.

Excerpts
--------

C0's sign-off log (``make signoff-c0``), groups and verdict:

::

    signoff 1.6d: mudanjiang_idc_c0 (block, asap7); logs in build/signoff/c0
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 81 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  structure    6 of 6 items passed, 159 s
    PASS  frozen       2 of 2 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  equiv        6 of 6 items passed, 967 s
    PASS  crossings    8 of 8 items passed, 1038 s
    PASS  coverage     3 of 3 items passed, 1508 s
    PASS  macros       15 of 15 items passed, 1814 s
    PASS  parasitics   3 of 3 items passed, 1936 s
    PASS  electrical   13 of 13 items passed, 1937 s
    PASS  power        5 of 5 items passed, 1939 s
    PASS  slack        45 of 45 items passed, 1942 s
    PASS  corners      11 of 11 items passed, 1942 s
    PASS  rtl          6 of 6 items passed, 2025 s
    PASS  bench        17 of 17 items passed, 2121 s
    PASS  ir           2 of 2 items passed, 2183 s
    PASS  routing      6 of 6 items passed, 2257 s
    PASS  gatesim      24 of 24 items passed, 3163 s
    PASS  drc          3 of 3 items passed, 3206 s
    PASS  mutants      2 of 2 items passed, 3667 s
    PASS  constrained  19 of 19 items passed, 5069 s
    PASS  clocks       22 of 22 items passed, 5070 s
    PASS  exceptions   3 of 3 items passed, 5070 s
    PASS  sdc          24 of 24 items passed, 5071 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mudanjiang_idc_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

C0's hold and setup items at the worst corner, from its report:

::

    setup/func/SS: 0.004315 ns (at least 0), u_predictor.counter[2]$_DFF_P_/QN to u_predictor.g_timer[1].u_search.gap[29]$_DFFE_PP_/D
    hold/func/FF: 8.9e-05 ns (at least 0), cellular_schedule_data[204] to g_cellular[3].u_port.cellular.skid_data[12]$_DFFE_PP_/D
    hold/shift/FF: 8.9e-05 ns (at least 0), cellular_schedule_data[204] to g_cellular[3].u_port.cellular.skid_data[12]$_DFFE_PP_/D

The verdict lines of the other sign-offs of this run:

::

    SIGNOFF PASS mudanjiang_idc_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mudanjiang_idc_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mudanjiang_idc_e0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mudanjiang_idc_a1-change_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mudanjiang_idc_a1-change_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on the same layouts
------------------------------

A CI rehearsal (``.ci/run`` with an empty HOME on a clean clone of commit 059db1b) ran beside the first
sign-offs and passed in 7,760 s, sharing the machine; its release check found the 20 listed files equal to
run 39's build, so its own checks read the same layouts. Their figures, from that log:

========= =========== ============= ================ ======================== ============= ==================
Revision  SLVT cells  Clock-pin     Spares, reach    Utilization (core; open  Free M7       Port registers,
                      slew (SS)                      rows)                    tracks        core clock (SS)
========= =========== ============= ================ ======================== ============= ==================
A0        11.1%       53.6 ps       2.31%, 24.2 um   78.7%; 89.3%             1,933         6.0 ps
B0        12.2%       52.2 ps       2.51%, 24.3 um   75.2%; 82.5%             1,873         10.8 ps
C0        13.6%       52.7 ps       2.25%, 21.3 um   84.1%; 104.0%            1,635         12.0 ps
C1        13.6%       52.7 ps       2.25%, 22.4 um   84.1%; 104.0%            1,628         12.1 ps
                                    (free ones)
D0        9.6%        56.5 ps       2.23%, 21.3 um   82.1%; 104.4%            1,455         9.5 ps
E0        15.5%       49.8 ps       2.30%, 24.1 um   78.3%; 92.2%             1,645         7.9 ps
========= =========== ============= ================ ======================== ============= ==================

The port-register spread is the sign-off's ``port_skew`` at SS for the core clock (A0 and B0 from run 39). The
core utilization counts cells with taps and the SRAMs over the core; the floorplan check allows 79% on A0's
outline and 84.9% on C0's (``flow/config.tcl``, ``flow/c0.tcl``). The second utilization figure divides the
area of all cells, taps included, by that of the rows outside the channels' soft blockages, so it is not bounded
by 100%. C1's spare figures are those of the spares still free after its change. A1's own checks and the
hold-buffer counts by cause were not run on these layouts.

Release 1.6
-----------

Release 1.6 is the mended A0 to E0 of commit 272b378, the layouts of run 39's build, listed in
``signoff/release_digests.txt`` and checked by ``make release-check`` in every ``make signoff`` and CI run.
Every layout of the release passed the sign-off in run 39 or in this run. Of ``make signoff``'s last steps, the
power breakdowns (``make b0-power d0-power e0-power``) then ran in the same checkout and passed; the release
check ran in the CI rehearsal; the hand-off views (``make handoff``) were not written from these layouts. Release 1.5 (commit 75f88fd, run 26)
stays the last release of A0 to D0 without the mend.
