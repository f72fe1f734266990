Run 25: revision E0 at 1720.32 MHz
===================================

E0 is D0's function and memories in A0's slot at a core period of 581.287 ps (plan, section Revision E0). The
run built E0 three times from synthesis, judged each trial at placement and global route by the worst setup path
of each structure at SS (``make e0-structure``, ``flow/structure_paths.tcl``), routed the second and third, and
signed off the second in full and the third for slack and electrical rules alone. Every stage ran with pinned
thread counts: trials 0 and 1 with eight, trial 2 with four, which gave trial 1's figures again at every stage
up to the routed repair.

Starting point
--------------

D0's routed layout timed with E0's constraints (``make e0-structure-d0``) misses the period by 89.8 ps. The
worst paths were written for 678 ps, and most of them are long chains of full adders and AND-OR cells that
synthesis chose where the slower clock left time:

=================================== ========= ===== ======================================================
Structure                           Slack ps  Cells Worst path
=================================== ========= ===== ======================================================
tracker compares                    -89.8     16    ``sync_tick`` to ``start_reached`` (the time sync)
lanes                               -77.7     15    ``factor_stage4`` to ``high_stage5`` (the product)
gate enables                        -67.4     13    ``hit_scale`` to a writer's clock gate
the rest                            -65.9     17    a symbol timer's ``fraction`` to ``increment``
port inputs                         -82.3     5     ``cellular_schedule_data`` to ``main_data``
blanking gates                      -9.8      9     ``start_reached`` to ``blank_gate``
mask and scale SRAM reads           +8.3      4     mask SRAM read to ``lane_mask``
register-file reads                 +203.0    1     read data to a tracker's ``slot_class``
=================================== ========= ===== ======================================================

The tracker's window end (``sum_tick``, the start plus the duration, -69.5 ps) and the timelines' pointers
(-52.5 ps, three hold buffers in series) followed.

Trials
------

Trial 0 was D0's RTL with the tick length as a parameter (14) and the trackers' compares registered in two
halves of 16 bits, merged ahead of the gates (DR-E1). Synthesis read E0's constraints. The placement missed by
87.9 ps, the clock tree's repair closed it (+0.1 ps), and global route missed by 13.2 ps, all of it at the
cellular port registers, where the word passed two AND-OR levels of the skid buffer's select and two hold
buffers on its way from the pin.

Trial 1 added four changes, each against a path of the tables:

- the window end is added in two halves: the low half and its carry in the sum stage, the high half as the
  slot's end is written, which had 134 ps of slack in D0;
- the symbol timer forms the next symbol length with and without the fraction's carry, which then selects one;
- the cellular port's word passes one select (``main_data`` loads the port's word or a kept word);
- the lanes form the product of the LLR and the 8-bit factor with its rounding bias as eight partial products
  and the bias reduced to two rows by four levels of 3:2 compression, keeping only the carry out of the low six
  bits, and add the rows, shift and saturate in the next stage. The result equals D0's lane for every LLR,
  factor and code (all 196,608 cases compared in simulation). The lane keeps seven stages.

Trial 2 took the routed repair's hold margin from 0 to 3 ps for E0 (``eco_hold_margin`` in ``flow/e0.tcl``),
because trial 1's sign-off read one cellular port input 0.46 ps below zero at FF where the router's own
extraction read +0.4 ps. It also ran the layout with four threads, as ``make signoff`` does, and replaced the
second reset-length entry of the sign-off's bench list with E0's ``tick`` run.

Worst setup slack by structure in ps, SS, functional mode:

=============================== ======== ======== ======== ======== ======== ========
Structure                       D0       Trial 0  Trial 0  Trial 1  Trial 1  Trial 1
                                routed   place    groute   place    groute   routed
=============================== ======== ======== ======== ======== ======== ========
tracker compares                -89.8    -20.9    +8.4     -14.8    +6.1     +18.5
mask and scale SRAM reads       +8.3     +34.3    +32.5    +5.8     +43.3    +47.1
lanes                           -77.7    -87.9    -2.9     -64.9    +9.7     +13.6
gate enables                    -67.4    -0.9     +10.9    +21.8    +14.7    +24.0
register-file reads             +203.0   +214.9   +195.9   +214.0   +209.9   +179.8
into the register-file pins     +0.6     +65.5    +53.0    +63.8    +66.3    +68.6
port inputs                     -82.3    +10.5    -13.2    +4.4     +2.0     +2.7
port outputs                    -35.3    -43.6    +12.2    -77.3    +26.9    +36.1
blanking gates                  -9.8     -19.4    +16.1    +20.1    +44.3    +44.6
the rest                        -65.9    -52.0    +5.0     -114.5   +9.7     +18.8
=============================== ======== ======== ======== ======== ======== ========

Placement times with ideal clocks and before repair, so its column moves with the placer's choices more than
with the logic. At global route every structure of trial 1 met, with no overflow left. On trial 1's routed
layout the time sync into the trackers has +20.6 ps (``sync_tick[*]`` to ``end_below_low``) and the compare
halves into the blanking gates +44.7 ps.

======================================= ============== ============== ==============
Figure                                  Trial 0        Trial 1        Trial 2
======================================= ============== ============== ==============
synthesized cells                       45,948         45,903         45,903
setup at placement, ideal clocks        -87.9 ps       -114.5 ps      -114.5 ps
setup after the tree                    +0.1 ps        +0.2 ps        +0.2 ps
setup, hold at global route             -13.2, +0.8 ps +4.4, +2.5 ps  +4.4, +2.5 ps
setup, hold routed before repair        not routed     +10.5, -3.1 ps +10.5, -3.1 ps
setup, hold after the routed repair     not routed     +5.2, +0.4 ps  +5.3, +3.2 ps
sign-off slack (SS setup, FF hold)      not run        +6.9, -0.46 ps passed (45 of 45)
router DRC, wiring faults               not routed     0, 0           0, 0
======================================= ============== ============== ==============

Sign-off of trial 1 (``make signoff-e0``, 28.5 minutes with eight jobs, its largest process 8.7 GB)::

   SIGNOFF FAIL mudanjiang_idc_e0 (not signed off): 28 passed; failed: slack, record
   fail hold/func/FF: -0.000463 ns (at least 0), cellular_schedule_data[42] to g_cellular[0].u_port.cellular.main_data[42]$_DFFE_PP_/D
   figures: bench_llr_gsps=48.169 bench_lanes=28 power_mw=71.965 setup_slack_ns=0.006905 hold_slack_ns=-0.000463

``record`` failed because ``runs/signoff.csv`` had no row for E0 yet. Trial 2 was then signed off for slack and
the electrical rules only (``--only slack,electrical``): 45 of 45 slack items and 13 of 13 electrical items
passed. Its clocks and routing checks were stopped unfinished, and its whole sign-off is that of the release
run.

Layout of trial 1
-----------------

The floorplan is A0's outline and pins with D0's north row, the first tried. Every one of the 1,466 signal pins
is where A0's routed DEF has it, and the pin section equals B0's routed DEF. The open rows are 15,010.6 um2
(B0: 14,933 um2), which the cells fill to 55.6% at placement and 58.4% routed (B0: 56.5%). The tightest spot of
the last global route is 117% at (122.0, 17.1) um, in the south row's channels, with 2.0% of the die above
100% and no overflow.

=========================================== =========================================
Figure (trial 1, ``make e0-own-checks``)    E0
=========================================== =========================================
placed cells, cell area with taps           56,049, 8,769.3 um2
SLVT                                        8,876 cells (15.8%), 11.1% of the area
spares                                      1,599 cells, 2.30% of the cell area, every kind within 24.1 um
free M7 tracks                              2,144 of 3,409, all 1,140 reserved tracks free
clock-pin slew, SS/TT/FF, both modes        at most 50.8 ps (limit 60 ps)
clock gates, farthest register              226 gates (13 copies), 29.9 um
scan                                        19 chains shifted intact on the final netlist
four-state reset run                        passed on the final netlist
equivalence (``make e0-equiv``)             EQUIVALENT
=========================================== =========================================

Static IR drop in trial 1's sign-off (``scripts/ir_map.py`` on its maps, against D0's of run 24): VDD 1.67%,
11.7 mV at (40.0, 128.8) um, between the first two register files of the north row; VSS 2.14%, 15.0 mV at
(8.8, 119.9) um, at the west end of the north row, 29 um west of the westmost VSS bump column (x = 37.6 um),
where D0's worst VSS drop also lies (2.28%). The plan expected about 2.7% there with the higher macro powers.
The rows at that end hold 99.0 um2 of cells in 263.4 um2 (37.6%, x < 10 um above the north row's foot), below
the open rows' mean of 58.4%, so the drop stays below D0's although every power is 14/12 higher. That density
was measured with a short script on trial 1's routed database and is not one of the flow's checks.

Not done: the IR map was read on the first routed sign-off, not at placement, because the sign-off's drop
analysis needs the final netlist's power. No second floorplan was tried.
