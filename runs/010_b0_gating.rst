Runs 10 and 11: revision B0, register clock gating
==================================================

B0 is A0's RTL with A1's patches and B0's own, synthesized with register clock gating and laid out anew in A0's
slot (plan, section Revision B0). Both runs went from synthesis to the routed, extracted layout with eight
threads, and each was judged by the sign-off's power, slack and clock checks (``signoff run
signoff/mudanjiang_idc_b0.toml --only power,clocks,slack``). The breakdowns are ``make power-breakdown`` on
those runs, run 10's against A0's release run and run 11's against run 10.

Synthesis
---------

The first synthesis with gating turned on made no gate at all.
Trial runs with parts of the functional constraints left out found the cause in the crossing bounds, which are
written from and to ``[all_registers -clock ...]``. Synthesis keeps a multiplexer on every register that an
exception names, and those lines name every register of the three clocks. Its copy of the constraints
(``build/b0/synthesis.sdc``, made by ``flow/b0.mk``) names the two clocks of each bound instead, which bounds the
same paths; layout and sign-off read the constraints unchanged.

Run 10
------

Run 10 gated every register group but the sample counter, the port registers and the synchronizers: 302 gates of
``ICGx2_ASAP7_75t_L`` for 6,937 of 11,085 bits, 8 to 32 bits a gate. It routed with no violation. Sign-off read
61.44 mW against A0's 71.16 mW, setup +20.2 ps at SS, hold +7.0 ps at FF, port-register skew 16.3 ps and clock
skew 27.0 ps.

The breakdown showed two causes left at their source:

* The look-up stages 2 to 6 and the lane stages 4 to 6 load with every LLR beat, 82.7% of the workload's cycles.
  Their 84 gates took 0.29 mW, the 123 buffers that the tree put behind them 1.99 mW and their 2,605 flops
  6.16 mW, 8.44 mW in all. The same flops ungated in A0 take about 6.6 mW with about 1.7 mW of the tree above
  them, so the gates saved nothing, and their cost would rise with the beat rate.
* The read data registers of the symbol timers, mask writers, gate configuration and bridge (256 bits) were
  cleared on every edge without a read and so could not be gated: 0.46 mW on every edge, though the bridge takes
  them only in the cycle after the read strobe.

Run 11
------

Run 11 kept the look-up and lane stages on multiplexers (``tools/gating.tcl``) and loads the read data registers
only on the read strobe (``b0/rtl.patch``). Synthesis made 226 gates for 4,588 bits, 20.3 bits a gate on
average. The layout routed with no violation, the tree built 472 buffers for ``core_clk`` against 556 in run 10,
and the flow's timing read setup +1.3 ps at SS, on a lane path whose enable multiplexer is back
(``g_lane[16].u_lane.factor_stage4[1]`` to ``low_stage5[7]``). Sign-off reads that path at +8.7 ps.

=============================== ============ ============ ============
Cell power (mW)                 A0 (run 8)   run 10       run 11
=============================== ============ ============ ============
flops                           20.73        13.12        12.85
register clock gates            0.00         0.44         0.15
SRAM clock gates                0.02         0.02         0.02
clock-tree buffers above gates  7.40         4.37         5.36
clock-tree buffers below gates  0.04         2.06         0.07
SRAM cells                      8.29         8.29         8.29
hold buffers (count)            0.41 (2,604) 0.45 (3,172) 0.52 (2,712)
other buffers and inverters     3.84         3.06         3.82
other logic                     2.84         2.02         2.79
**cells**                       **43.56**    **33.84**    **33.86**
**power_mw (sign-off)**         **71.16**    **61.44**    **61.46**
=============================== ============ ============ ============

Run 11 draws the same power as run 10 on this workload, with 76 gates and 112 buffers below gates fewer, and its
saving no longer depends on the beat rate. Its flops by unit:

============= ========== ========== ========================================
Unit          A0 mW      run 11 mW  gated flops of all
============= ========== ========== ========================================
u_lookup      4.90       4.92       0 of 1,852
u_predictor   4.81       0.86       2,305 of 2,744
g_victim      4.47       0.89       2,091 of 2,475
g_lane        3.68       3.63       0 of 1,512
other         2.87       2.54       192 of 2,625
============= ========== ========== ========================================

The gated groups' enables are open in under 0.1% to 21.7% of the cycles (plan, section Revision B0). Setup +8.7 ps and
hold +6.4 ps (sign-off), port-register skew 15.4 ps and clock skew 29.9 ps. On run 11's layout
(``make b0-latency``) the gated registers arrive at SS 204.0 to 232.1 ps (mean 222.3), the others 206.9 to
225.0 ps (mean 216.4); A0's registers arrive 206.4 to 218.5 ps (mean 212.3). The worst gate enable has +13.1 ps of
setup at SS, the trackers' compares +11.0 ps and the sample counter +8.8 ps. All 123 spare flops sit on ungated
leaves.

The tree builder was allowed to copy gates and made no copy. A gate's farthest register lies 11.6 um away on
average; 16 of the 226 gates reach registers more than 30 um away, 67 um at most (``clockgate$_131``, bits of one
symbol timer), through the buffers below them.

What was not run: the power at a beat rate other than the workload's, and a tree with the spread gates copied by
hand.
