Run 24: release 1.4, A0, A1, B0, C0, C1 and D0 signed off
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 75a907b with an empty ``build/``,
eight threads a layout step and eight jobs a sign-off, alone on the machine, in 275 minutes. It rebuilt A0,
both A1 steps, B0, C0 and C1 as in runs 8, 9, 11, 15 and 17 and signed each off, compared the netlists and
routed DEFs of all five with the release digests, then built D0 from its own sources, proved it equal to its
RTL, ran its own checks, scan shift, four-state reset run, latency and register-file path reports, signed it
off, broke its power down against C1's and wrote the hand-off views of the six revisions with both slot
checks.

::

   SIGNOFF PASS mudanjiang_idc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xor: 16 base layers and 20 black-box placements compared in 51.5 s, 0 differ
   SIGNOFF PASS mudanjiang_idc_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release: all 16 released files equal the release
   SIGNOFF PASS mudanjiang_idc_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ports: 21 figures, the model within 0.43 ps of the block          (A0)
   ports: 21 figures, the model within 0.43 ps of the block          (A1)
   ports: 21 figures, the model within 0.49 ps of the block          (B0)
   ports: 21 figures, the model within 0.55 ps of the block          (C0)
   ports: 21 figures, the model within 0.55 ps of the block          (C1)
   ports: 21 figures, the model within 0.51 ps of the block          (D0)
   slot: mudanjiang_idc 218.16 x 138.24 um, 1466 signal pins in the slot's order, ...  (B0 against A0)
   slot: mudanjiang_idc 218.16 x 123.12 um, 1466 signal pins in the slot's order, ...  (D0 against C0)

The record rewrote ``runs/signoff.csv`` with the same rows as before, byte for byte: every figure of A0 to C1
equals run 19's and every figure of D0 equals run 21's. D0's final netlist, routed DEF and register-file path
report equal run 20's byte for byte; the figures of its sign-off report differ from run 21's only in the time that
the RTL simulation took (3.43 s against 3.39 s). D0's own checks on this build: floorplan and layout checks pass (open rows 72.5% filled,
11,777.3 um2; 1,466 pins where C0's routed DEF has them; 1,821 of 3,409 M7 tracks free; SLVT 8.1%; spares
2.70%, every kind within 24.1 um), clock-pin slew 52.2 ps at SS in both modes, scan shift through all 19
chains (11,186 flops), the four-state reset run, 247 clock gates with no register past 28.5 um, and the
final netlist proved equal to D0's RTL.

Static IR drop, D0 against C0, from the voltage maps of this run's sign-offs (``scripts/ir_map.py --run
c0=build/signoff/c0 --run d0=build/signoff/d0 --window 0,85,9.5,123``)::

   c0 VDD: worst 9.1 mV (1.30%) at (47.4, 116.4) um, _070253_
   c0 VSS: worst 13.1 mV (1.87%) at (6.4, 49.7) um, clkbuf_leaf_109_core_clk
     largest drop in mV, tiles of 27 x 20 um, north at the top
     y  120.0   4.1   3.7   2.5   2.4   2.3   2.0   1.3   1.9
     y  100.0   7.6   6.2   5.4   6.4   3.4   4.0   3.7   3.3
     y   80.0  12.4   8.4   5.7   5.8   5.5   4.7   3.4   3.2
     y   60.0  12.6   8.1   6.6   6.3   6.7   4.5   4.1   4.1
     y   40.0  13.1   8.6   9.6   6.4   5.1   5.6   5.5   5.3
     y   20.0  10.2   7.9   6.5   6.5   5.6   6.1   6.7   6.1
     y    0.0   8.7   8.4   6.6   8.6   7.3   6.3   6.1   5.5
     window (0, 85) to (9.5, 123) um: 636 cells, worst 11.8 mV; by unit: u_lookup 114
   d0 VDD: worst 10.1 mV (1.45%) at (39.2, 100.7) um, FILLER_364_685
   d0 VSS: worst 15.9 mV (2.28%) at (8.7, 91.3) um, u_lookup.llr_stage3\[151\]$_DFFE_PP_
     largest drop in mV, tiles of 27 x 20 um, north at the top
     y  120.0   8.2   4.3   2.9   2.7   2.2   2.2   2.6   2.0
     y  100.0  12.9   6.8   5.4   5.4   4.7   5.5   4.3   3.5
     y   80.0  15.9   7.0   6.1   6.8   5.4   4.5   4.3   4.4
     y   60.0  12.7   8.7   6.8   7.2   6.4   4.3   4.0   3.5
     y   40.0  13.5   8.4   7.6   6.4   5.4   5.4   5.7   5.5
     y   20.0  10.2   7.9   6.5   7.4   6.9   6.9   6.8   6.1
     y    0.0   8.8   8.4   6.6  10.1   6.1   6.1   6.9   5.6
     window (0, 85) to (9.5, 123) um: 1617 cells, worst 15.9 mV; by unit: u_lookup 157, g_cellular 128, g_timeline 14

The worst VSS drop of both revisions lies at the west edge: the westmost VSS bump column stands at x = 37.6 um,
the westmost VDD column at 8.8 um, so the west 30 um of the core reach VSS from farther away than VDD. D0 puts
1,617 cells into the rows at the west end of the north row (x below 9.5 um, y above 85 um), where C0 has 636;
among them are 128 cells of the cellular ports and 157 of the look-up, and the tiles of the west column
above y = 80 um are 3.5 to 5.3 mV worse than C0's. Its worst VSS drop, 15.9 mV (2.28%),
is there, against C0's 11.8 mV in the same window; the limit is 3%. The bumps are the sign-off configuration's
and the same for both revisions; moving them is a matter for the top and was not tried.
