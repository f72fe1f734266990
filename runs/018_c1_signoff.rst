Run 18: C1 signed off
=====================

``signoff run signoff/mudanjiang_idc_c1.toml -j 8 --record`` ran on the layout of run 17 with C1's bench and
model patches in place, in 24 minutes, and wrote C1's rows of ``runs/signoff.csv``::

   SIGNOFF PASS mudanjiang_idc_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table, which holds C0's routed DEF of release 1.2 as its start, found no change in the ports,
placement, base layers, clock tree, pins, pin order or outline, and the goals read 0 cells moved and 0 resized.
The bench ran all eleven runs on the RTL (``gnss_tail`` among them), and ``gatesim`` ran them on the synthesized
and the final netlist from three random starts and from all ones.

Sign-off's worst paths::

   setup/func/SS  0.014735 ns, u_predictor.counter[0]$_DFF_P_/QN to u_predictor.g_tracker[6].u_tracker.start_reached[0]$_DFF_P_/D
   hold/func/FF   0.007777 ns, connectivity_schedule_data[56] to g_connectivity[0].u_port.connectivity.u_fifo.storage[1][56]$_DFFE_PP_/D
   hold/func/SS   0.028035 ns, u_predictor.g_tracker[1].u_tracker.take_slot$_DFFE_PP_/QN to g_lane[14].u_lane.llr_out[3]$_DFFE_PP_/SI
   drop/VDD       1.2984 % (at most 3), 9.09 mV at _070253_ (47.412, 116.37)
   drop/VSS       1.87 % (at most 3), 13.1 mV at clkbuf_leaf_109_core_clk (6.372, 49.68)

These are C0's paths and figures: no path of the change is among the worst. Into the GNSS gate register
(``make c1-paths``, run 17's layout), the tail term reads +192.1 ps at SS and +423.0 ps at FF for setup, and
+108.2 ps at SS and +51.6 ps at FF for hold; C0's value, through the other input of the join gate, reads +59.3
and +367.2 ps for setup and +151.4 and +64.6 ps for hold. The worst hold into the nine new flops is +46.3 ps
at FF and +102.9 ps at SS.

============================ ============================== ==============================
Figure                       C0 (run 16)                    C1
============================ ============================== ==============================
setup slack, func SS         +14.7 ps                       +14.7 ps
hold slack, worst (FF)       +7.8 ps                        +7.8 ps
port-register skew           17.7 ps (11.2 ps func SS)      17.7 ps (11.2 ps func SS)
clock-pin slew, SS           52.9 ps (own check)            52.9 ps (own check)
power on the workload        61.58 mW                       61.59 mW
IR drop VDD / VSS            1.30% / 1.87%                  1.30% / 1.87%
spares in use                none of C0's own               46 (9 flops, 37 gates)
free spares, farthest point  24.1 um                        24.1 um, every kind as in C0
free M7 tracks               2,111 of 3,409                 2,107 of 3,409
wire length                  472,281 um                     473,283 um
coverage, lines / branches   99.7% / 98.8%                  99.7% / 98.9%
mutants caught               27 of 30, 20 of 20             27 of 30, 20 of 20
router DRC, sign-off DRC     0, 0                           0, 0
============================ ============================== ==============================

The sign-off's mutant draw on C1 is C0's draw on the same sources, with none in the new logic, and the same three
survivors as C0 (``make formal``). The tail's own logic was instead mutated by hand for the bench run
``gnss_tail``: 21 faulty copies of C1's RTL (the tail one phase end short or long, a sync not counted or
counted in every phase, the phase not restarted by a sync, the count or the field not cleared by a reset, wrong
read-back and others) each fail that run, and B0's RTL fails it and ``ring``.
