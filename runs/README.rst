Runs
====

Each run that decided something has a record beside this table. ``signoff.csv`` is written by the sign-off
command with ``--record`` in runs 8, 9, 12, 16, 18, 19, 21, 24, 26, 28, 31, 33, 35, 39 and 40 and holds the figures of A0, of both A1
steps, of B0, of C0, of C1, of D0 and of E0. Figures are at the slow corner in the functional mode unless the record says otherwise. Hold is the worst
over both modes and every corner.

=== ============================== ============= ======== ======== ======== ======== ===== ====== ========
Run Record                         Stage reached WNS (ps) TNS (ps) Hold(ps) Overflow DRC   Cells  Area um2
=== ============================== ============= ======== ======== ======== ======== ===== ====== ========
1   001_first_synthesis.rst        synthesis     n/a      n/a      n/a      n/a      n/a   49,114 6,760
2   002_first_placement.rst        global route  +7.2     0        +10.0    0        n/a   57,631 n/a
3   003_first_signoff.rst          sign-off      +8.4     0        +5.5     0        258   58,062 n/a
4   004_signoff_after_fixes.rst    sign-off      +13.1    0        +8.4     0        0     58,616 8,702
5   005_signoff_record.rst         SIGNOFF PASS  +13.1    0        +8.4     0        0     58,616 8,702
6   006_hold_and_clock_tree.rst    routed trials +10.6    0        +8.5     1        0     58,434 8,714
7   007_equivalence_findings.rst   equivalence   n/a      n/a      n/a      n/a      n/a   n/a    n/a
8   008_a0_base.rst                SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
9   009_a1.rst (change 1)          SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
9   009_a1.rst (both changes)      SIGNOFF PASS  +10.2    0        +7.6     1        0     58,434 8,714
10  010_b0_gating.rst (run 10)     partial       +20.2    0        +7.0     n/a      n/a   n/a    n/a
11  010_b0_gating.rst (run 11)     sign-off      +8.7     0        +6.4     3        0     53,371 8,298
12  012_release_1_1.rst (A0)       SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
12  012_release_1_1.rst (B0)       SIGNOFF PASS  +8.7     0        +6.4     3        0     53,371 8,298
13  013_c0.rst (run 13)            sign-off      +13.2    0        +4.9     1        0     53,949 8,332
14  013_c0.rst (run 14)            routed        +6.8     0        +7.8     1        n/a   n/a    n/a
15  013_c0.rst (run 15)            sign-off      +14.7    0        +7.8     1        0     53,457 8,295
16  016_release_1_2.rst (A0)       SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
16  016_release_1_2.rst (B0)       SIGNOFF PASS  +8.7     0        +6.4     3        0     53,371 8,298
16  016_release_1_2.rst (C0)       SIGNOFF PASS  +14.7    0        +7.8     1        0     53,457 8,295
17  017_c1.rst                     routed trials +8.0     0        +9.0     n/a      n/a   53,457 8,295
18  018_c1_signoff.rst             SIGNOFF PASS  +14.7    0        +7.8     n/a      0     53,457 8,295
19  019_release_1_3.rst (A0)       SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
19  019_release_1_3.rst (B0)       SIGNOFF PASS  +8.7     0        +6.4     3        0     53,371 8,298
19  019_release_1_3.rst (C0)       SIGNOFF PASS  +14.7    0        +7.8     1        0     53,457 8,295
19  019_release_1_3.rst (C1)       SIGNOFF PASS  +14.7    0        +7.8     n/a      0     53,457 8,295
20  020_d0.rst                     routed        +4.6     0        +4.3     2        n/a   54,499 8,385
21  021_d0_signoff.rst             SIGNOFF PASS  +15.3    0        +6.5     2        0     54,499 8,385
22  022_power_beats.rst            power         n/a      n/a      n/a      n/a      n/a   n/a    n/a
23  023_d0_clean_checkout.rst      SIGNOFF PASS  +15.3    0        +6.5     2        0     54,499 8,385
24  024_release_1_4.rst (A0)       SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
24  024_release_1_4.rst (B0)       SIGNOFF PASS  +8.7     0        +6.4     3        0     53,371 8,298
24  024_release_1_4.rst (C0)       SIGNOFF PASS  +14.7    0        +7.8     1        0     53,457 8,295
24  024_release_1_4.rst (C1)       SIGNOFF PASS  +14.7    0        +7.8     n/a      0     53,457 8,295
24  024_release_1_4.rst (D0)       SIGNOFF PASS  +15.3    0        +6.5     2        0     54,499 8,385
25  025_e0.rst (trial 0)           global route  -13.2    -128.4   +0.8     0        n/a   n/a    n/a
25  025_e0.rst (trial 1)           sign-off      +6.9     0        -0.5     0        0     56,049 8,603
25  025_e0.rst (trial 2)           routed        +5.3     0        +3.2     0        n/a   n/a    n/a
26  026_release_1_5.rst (A0)       SIGNOFF PASS  +10.1    0        +7.7     1        0     58,434 8,714
26  026_release_1_5.rst (B0)       SIGNOFF PASS  +8.7     0        +6.4     3        0     53,371 8,298
26  026_release_1_5.rst (C0)       SIGNOFF PASS  +14.7    0        +7.8     1        0     53,457 8,295
26  026_release_1_5.rst (C1)       SIGNOFF PASS  +14.7    0        +7.8     n/a      0     53,457 8,295
26  026_release_1_5.rst (D0)       SIGNOFF PASS  +15.3    0        +6.5     2        0     54,499 8,385
26  026_release_1_5.rst (E0)       SIGNOFF PASS  +7.4     0        +2.7     0        0     56,151 8,611
27  027_e0_repairs.rst (run 27)    sign-off      +3.1     0        +0.9     0        0     58,003 9,027
28  027_e0_repairs.rst (run 28)    SIGNOFF PASS  +3.1     0        +0.9     0        0     58,003 9,027
31  031_e0_catchup.rst (first)     sign-off      +3.4     0        -1.2     n/a      0     n/a    13,818
31  031_e0_catchup.rst (last)      SIGNOFF PASS  +3.3     0        +2.6     1        0     89,514 13,686
32  032_mend_trial.rst (A0)        routed        +6.7     0        +7.7     n/a      n/a   n/a    n/a
32  032_mend_trial.rst (C0)        routed        +7.6     0        +1.4     0        n/a   n/a    n/a
33  033_e0_mutants.rst             SIGNOFF PASS  +3.3     0        +2.6     1        0     89,514 13,686
34  034_e0_beats.rst               estimate      n/a      n/a      n/a      n/a      n/a   n/a    n/a
35  035_e0_store_hold.rst          SIGNOFF PASS  +0.3     0        +5.7     n/a      0     89,544 13,681
36  036_mend_adoption_probe.rst    routed        +9.5     0        +23.3    n/a      n/a   n/a    n/a
37  037_mend_adoption.rst (A0)     sign-off      +12.7    0        +5.3     n/a      0     89,989 13,195
37  037_mend_adoption.rst (C0)     routed        -9.2     -12.9    +2.1     n/a      n/a   n/a    n/a
37  037_mend_adoption.rst (D0)     routed        -4.0     -6.4     +4.2     n/a      n/a   n/a    n/a
38  038_mend_layouts.rst (C0)      routed        +0.3     0        +2.0     n/a      n/a   n/a    n/a
38  038_mend_layouts.rst (D0)      routed        +0.8     0        +5.1     n/a      n/a   n/a    n/a
39  039_release_run.rst (A0)       SIGNOFF PASS  +12.7    0        +5.3     n/a      0     89,989 13,195
39  039_release_run.rst (B0)       SIGNOFF PASS  +11.0    0        +5.5     n/a      0     77,678 12,178
40  040_release_1_6.rst (A1 s. 1)  SIGNOFF PASS  +12.7    0        +5.3     n/a      0     89,989 13,195
40  040_release_1_6.rst (A1 s. 2)  SIGNOFF PASS  +12.7    0        +5.1     n/a      0     89,989 13,195
40  040_release_1_6.rst (C0)       SIGNOFF PASS  +4.3     0        +0.09    n/a      0     76,530 12,042
40  040_release_1_6.rst (C1)       SIGNOFF PASS  +4.4     0        +0.08    n/a      0     76,530 12,042
40  040_release_1_6.rst (D0)       SIGNOFF PASS  +5.7     0        +2.2     n/a      0     77,823 12,140
40  040_release_1_6.rst (E0)       SIGNOFF PASS  +0.3     0        +5.7     n/a      0     89,544 13,681
41  041_release_1_6_rebuilt.rst    rebuilt       n/a      n/a      n/a      n/a      n/a   n/a    n/a
42  042_survivors_review.rst       function      n/a      n/a      n/a      n/a      n/a   n/a    n/a
43  043_signoff_c0_e0.rst (C0)     SIGNOFF PASS  +4.3     0        +0.09    n/a      0     76,530 12,042
43  043_signoff_c0_e0.rst (E0)     SIGNOFF PASS  +0.3     0        +5.7     n/a      0     89,544 13,681
=== ============================== ============= ======== ======== ======== ======== ===== ====== ========

Run 2's WNS before the clock tree was -85.0 ps (TNS -2,274.6 ps). Cells are synthesized cells for run 1 and
placed standard cells, fill and taps aside, for the others. Area is the cell area of the same cells without the
SRAMs; runs 2 and 3 did not record it. Run 6's figures are the flow's own on its last layout, which run 8 signs
off; runs 8 and 9 give sign-off's. Run 10's figures are those of a sign-off of its power, slack and clocks alone.
Run 11's layout passed every check of a whole sign-off but ``record``, which run 12 wrote. Runs 13 and 15 passed
every check of C0's sign-off but ``record``. Run 14's figures are the flow's own; its layout broke the clock slew
limit and was not signed off. Run 17's figures are the flow's own timing of its last trial, whose layout run 18
signs off. C1's layout is C0's with a metal change, whose router pass is incremental, so no overflow figure is
given for it. Run 20's figures are the flow's own on the layout that run 21 signs off. Run 25's trial 0 and
trial 2 figures are the flow's own; trial 1's are those of its sign-off, which failed on 0.46 ps of hold. Run
31's first sign-off failed on crossings, hold and power; its record gives the layouts between that and the
last, whose sign-off passed. Run 32's figures are the router's own on trial layouts of the mended sources in a
scratch clone, not signed off; the router found no DRC marker on either. Run 33 signs off run 31's layout
again with a new bench. Run 34 is a power estimate on run 31's layout. Run 36's figures are the flow's own on a trial layout of the
mended A0 in a scratch clone. Run 37's A0 sign-off passed 24 groups and
ran out of time in its shift-mode audit on a loaded machine; its C0 and D0 figures are the flow's own. Run 38's figures are the flow's own on the mended layouts that run 39 signs off; run 39 was stopped before it ended (its record), and run 40 signs off the rest of its layouts in the same checkout (release 1.6). Run 41 rebuilt release 1.6's layouts from
28fa6cb equal to run 39's and signed nothing off; run 42 ran the sign-offs' function groups alone on a new
bench, and the design review's runs; run 43 signs off C0 and E0 again on that bench. Overflow is that of the
last global route. The DRC column counts the sign-off deck's markers outside the rules that stock blocks
break too.
