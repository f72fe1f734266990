Run 8: the A0 base
==================

``make signoff`` on a clean checkout of commit 40f70bd rebuilt A0 from the committed files (RTL of commit
8b46e41, the layout scripts of runs 6 and 7) to GDS, ran the project's own checks and the whole sign-off with
``--record``, and went on to revision A1 (run 9). Its routed database is the base of A1.

::

   SIGNOFF PASS mudanjiang_idc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's own timing on the extracted layout gives the figures below; sign-off reads setup at SS 0.5 ps lower
(+10.1 ps) and hold at FF 0.8 ps lower (+7.7 ps).

Worst setup endpoints at SS and hold endpoints at FF, with their start points (``build/flow/final/timing/``):

::

   func SS setup (slack in ps, start, end, group)
   10.6  g_lane[21].u_lane.factor_stage4[1]  ->  g_lane[21].u_lane.low_stage5[7]  (core_clk)
   11.7  g_lane[19].u_lane.llr_stage4[0]  ->  g_lane[19].u_lane.low_stage5[7]  (core_clk)
   11.8  u_predictor.g_tracker[3].u_tracker.advance_select  ->  u_predictor.g_tracker[3].u_tracker.start_reached[0]  (core_clk)
   12.8  g_lane[23].u_lane.llr_stage4[2]  ->  g_lane[23].u_lane.low_stage5[5]  (core_clk)
   13.1  g_lane[23].u_lane.llr_stage4[2]  ->  g_lane[23].u_lane.low_stage5[6]  (core_clk)
   func FF hold (slack in ps, start, end, group)
   8.5  llr_in_tuser[0]  ->  u_lookup.tags_stage1[0]  (core_clk)
   9.0  connectivity_schedule_data[46]  ->  g_connectivity[0].u_port.connectivity.u_fifo.storage[0][46]  (connectivity_clk)
   9.2  g_cellular[1].u_port.port_ready  ->  g_cellular[2].u_port.cellular.main_data[2]  (core_clk)
   9.3  connectivity_schedule_data[12]  ->  g_connectivity[0].u_port.connectivity.u_fifo.storage[3][12]  (connectivity_clk)
   9.3  connectivity_schedule_data[46]  ->  g_connectivity[0].u_port.connectivity.u_fifo.storage[1][46]  (connectivity_clk)
   shift SS setup (slack in ps, start, end, group)
   199.8  u_ring_node.u_request_fifo.storage[1][49]  ->  u_bridge.state[1]  (path)
   226.9  u_ring_node.u_request_fifo.storage[1][49]  ->  u_bridge.state[0]  (path)
   295.7  g_connectivity[0].u_port.connectivity.u_fifo.storage[3][60]  ->  g_timeline[4].u_timeline.u_store.memory  (path)
   297.1  g_connectivity[0].u_port.connectivity.u_fifo.storage[3][41]  ->  g_timeline[4].u_timeline.u_store.memory  (path)
   304.6  g_connectivity[0].u_port.connectivity.u_fifo.storage[1][18]  ->  g_timeline[4].u_timeline.u_store.memory  (path)
   shift FF hold (slack in ps, start, end, group)
   8.5  llr_in_tuser[0]  ->  u_lookup.tags_stage1[0]  (core_clk)
   9.0  connectivity_schedule_data[46]  ->  g_connectivity[0].u_port.connectivity.u_fifo.storage[0][46]  (connectivity_clk)
   9.2  g_cellular[1].u_port.port_ready  ->  g_cellular[2].u_port.cellular.main_data[2]  (core_clk)
   9.3  connectivity_schedule_data[12]  ->  g_connectivity[0].u_port.connectivity.u_fifo.storage[3][12]  (connectivity_clk)
   9.3  connectivity_schedule_data[46]  ->  g_connectivity[0].u_port.connectivity.u_fifo.storage[1][46]  (connectivity_clk)

The shift mode's worst setup paths at SS are the crossings' maximum delays, whose bound is one core period.
The worst hold paths at FF are the same in both modes, and four of the five start at input ports.

Global route (``build/flow/groute/groute.log``), the congestion after the last repair:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              671323         93314           13.90%             0 /  0 /  0
   M3              968535        172072           17.77%             0 /  0 /  0
   M4              724456        219871           30.35%             0 /  0 /  0
   M5             1008465        100107            9.93%             0 /  0 /  0
   M6              689553        205885           29.86%             0 /  0 /  0
   M7              525054         45110            8.59%             0 /  0 /  0
   Total          4587386        836359           18.23%             0 /  0 /  0
   Tightest area (65.0, 5.7) (67.3, 8.0) um: 116% of what detailed routing can fill; 0.9% of the die is above 100%.

Clocks (``build/flow/final/timing.txt``), insertion delay over the register clock pins and the spread with 5%
OCV on both sides, in ps:

====================== ====================== ====================== ======================
Clock                  SS                     TT                     FF
====================== ====================== ====================== ======================
``core_clk``           189.2 to 237.0, 47.7   140.6 to 176.5, 35.8   113.8 to 143.6, 29.8
``connectivity_clk``   100.3 to 126.8, 26.5   72.5 to 92.7, 20.1     57.8 to 74.6, 16.9
``ring_clk``           96.7 to 119.2, 22.6    73.1 to 90.3, 17.2     60.1 to 74.4, 14.3
====================== ====================== ====================== ======================

Sign-off figures (``runs/signoff.csv``): 58,434 placed cells (8,714 um2) and 49,364 synthesized, utilization
63.1%, power 71.2 mW on the workload (35.9 mW in the SRAMs, estimate), static IR drop 1.39% on ``VDD`` and 1.50%
on ``VSS`` (estimates), port skew 6.0 ps, DRC 0 outside the rules that stock blocks break, LVS pass. The own
checks: SLVT 5.8% of cells, spares 2.35% of the cell area with every kind within 24.1 um, clock-pin slew 47.2 ps
at SS, 2,229 of 3,409 M7 tracks free over the full height with all 1,140 reserved ones, and the scan shift
through all 19 chains and the four-state reset run pass.
