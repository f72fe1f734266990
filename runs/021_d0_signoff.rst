Run 21: D0 signed off
=====================

``make signoff-d0 SIGNOFF_FLAGS=--record`` (``signoff run signoff/mudanjiang_idc_d0.toml -j 8 --record``) ran on
run 20's layout with D0's bench and model patches in place, in 28 minutes, and wrote D0's rows of
``runs/signoff.csv``::

   SIGNOFF PASS mudanjiang_idc_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Two earlier starts stopped on the configuration. The first listed the D0 cases as a thirteenth bench run, and
the sign-off takes at most twelve, so they run at the end of the ``timelines`` run. The second gave the
``[frozen]`` table C0's routed DEF as its start, which names C0's one-port timeline SRAM, whose views D0's
sign-off does not load (``unknown library cell ... fakeram7_128x64``); a DEF cut to the die area and pins then
held no cell. The start is now C0's routed DEF without its eight timeline SRAMs and its nets
(``build/d0/c0_frozen_start.def``), and the check found D0's ports, pins, pin order and outline equal to C0's.

Sign-off's worst paths::

   setup/func/SS   0.015322 ns, u_predictor.sync_tick[2]$_DFF_P_/QN to u_predictor.g_tracker[4].u_tracker.start_reached[0]$_DFF_P_/D
   hold/func/FF    0.006549 ns, connectivity_schedule_data[96] to g_connectivity[1].u_port.connectivity.u_fifo.storage[2][32]$_DFFE_PP_/D
   hold/func/SS    0.024504 ns, g_cellular[1].u_port.port_ready$_DFF_P_/QN to g_cellular[2].u_port.cellular.skid_data[33]$_DFFE_PP_/SI
   setup/shift/SS  0.28358 ns, g_connectivity[2].u_port.connectivity.u_fifo.storage[1][5]$_DFFE_PP_/QN to g_timeline[6].u_timeline.u_store.memory/wdata_in[5]
   min_period      0.52117 ns, g_timeline[0].u_timeline.u_store.memory/rclk
   drop/VDD        1.4454 % (at most 3), 10.1 mV at u_lookup.llr_stage2[113]$_DFFE_PP_ (39.231, 100.71)
   drop/VSS        2.277 % (at most 3), 15.9 mV at u_lookup.llr_stage3[151]$_DFFE_PP_ (8.721, 91.26)

Through the register files (``make d0-paths``, ``build/d0/final/regfile_paths.txt``)::

   SS setup from the reads    297.4 ps  g_timeline[1]...memory/rdata_out[55] to u_predictor.g_tracker[1].u_tracker.slot_class[7]
   SS setup into the pins     278.4 ps  g_connectivity[2]...u_fifo.storage[1][5] to g_timeline[6]...memory/wdata_in[5]
   FF hold from the reads     164.8 ps  g_timeline[4]...memory/rdata_out[59] to u_predictor.g_tracker[4].u_tracker.slot_group[7]
   FF hold into the pins       19.0 ps  g_cellular[2].u_port.cellular.main_data[42] to g_timeline[2]...memory/wdata_in[42]

Congestion, global route of the routed C0 and D0 again with their wires cleared (``make d0-congestion``)::

   c0: Tightest area (109.4, 5.7) (111.7, 8.0) um: 118% of what detailed routing can fill; 1.8% of the die is above 100%.
   d0: Tightest area (85.5, 96.9) (87.8, 99.2) um: 121% of what detailed routing can fill; 3.6% of the die is above 100%.

D0's tightest spot is in north channel 1, along the pin edge of a register file, where the channel's hold
buffers and tie cells sit; neither route has overflow, and the router and the sign-off's deck found no
violation.

============================ ============================== ==============================
Figure                       C1 (run 18)                    D0
============================ ============================== ==============================
setup slack, func SS         +14.7 ps                       +15.3 ps
hold slack, worst (FF)       +7.8 ps                        +6.5 ps
port-register skew, core     17.7 ps (11.2 ps func SS)      14.2 ps (11.2 ps func SS)
clock-pin slew, SS           52.9 ps (own check)            52.2 ps (own check)
power on the workload        61.59 mW                       62.17 mW
IR drop VDD / VSS            1.30% / 1.87%                  1.45% / 2.28%
placed cells, cell area      53,457, 8,295.1 um2            54,499, 8,384.8 um2
synthesized cells            43,872                         44,635
spares, farthest point       46 in use, 24.1 um free        2.70%, 24.1 um
free M7 tracks               2,107 of 3,409                 1,821 of 3,409
SLVT share                   7.5%                           8.1%
hold buffers                 2,187                          2,902
wire length                  473,283 um                     475,677 um
coverage, lines / branches   99.7% / 98.9%                  99.7% / 98.9%
mutants caught               27 of 30, 20 of 20             28 of 30, 20 of 20
router DRC, sign-off DRC     0, 0                           0, 0
============================ ============================== ==============================

Power by class against C1 (``make d0-power``, ``build/d0/power/power_breakdown.rst``) puts the 0.58 mW in the
clock-tree buffers above the gates (+0.43 mW, 16 more buffers for the register files' two clocks and a later
tree) and the hold buffers (+0.14 mW). The worst VSS drop lies in the look-up at (8.7, 91.3) um, beside the
west end of the north row, under the 3% limit; why it rose from C1's 1.87% was not analysed in this run (the
record of run 24 gives the cause).

The mutant draw's two survivors are C0's and C1's, each proved invisible (``make formal``): the reset bypass
cell of ``u_core_reset_ring_sync`` with pin B1 stuck in functional mode, and bit 6 of victim 1's scale minimum
(``window_pair_b0``, whose trackers D0 shares). C1's third survivor, a timeline SRAM's write enable stuck at 1,
has no counterpart in D0's timeline.
