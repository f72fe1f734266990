Run 19: release 1.3, A0, A1, B0, C0 and C1 signed off
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 0b6c42a with an empty ``build/``,
eight threads a layout step and eight jobs a sign-off, in 206 minutes (three CI runs shared the machine for
about 105 of them). It rebuilt A0, both A1 steps, B0 and C0 as in runs 8, 9, 11 and 15, signed each off, compared the
netlists and routed DEFs of all four with the release digests, then built C1 on C0's routed database, proved
it against its RTL and its RTL with the tail unused against B0's, timed it, XORed it against C0, ran its own
checks, signed it off, broke its power down against C0's and wrote the hand-off views of the five revisions.

::

   SIGNOFF PASS mudanjiang_idc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release: all 14 released files equal the release
   xor: 16 base layers and 20 black-box placements compared in 54.7 s, 0 differ
   SIGNOFF PASS mudanjiang_idc_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ports: 21 figures, the model within 0.55 ps of the block

C1's routed DEF and final netlist equal those of runs 17 and 18 byte for byte, so its figures are run 18's
(record of run 18), and those of A0, A1, B0 and C0 are the earlier runs' as in run 16.

C1's power breakdown against C0's (``make c1-power``) differs only in the buffers and inverters, by +0.002 mW,
as the spare cells that now switch are few and slow. The hand-off views of C1 read back with the models within
0.55 ps of the block at every port figure, as C0's.
