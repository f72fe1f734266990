Run 17: revision C1, the GNSS tail in metal
===========================================

C1 is a metal-only change of C0's routed database of release 1.2 (plan, section Revision C1). Each trial ran the
change script on C0's final database with eight threads (about 20 s, most of it the router's incremental pass),
then ``make c1-paths`` (setup and hold into every register that a new net reaches, SS and FF), ``make c1-timing``
(both modes at every corner) and the proof of the layout against its RTL (``make c1-equiv``). The third trial's
layout was judged by a whole sign-off as well.

Trial 1: the count loads from the gate's next value
---------------------------------------------------

The first script built the logic as first drawn: the count loads the field in each cycle in which C0's next
GNSS gate value is high, through a multiplexer whose select is that value, and the validity term after it. The
proof passed, the router left no violation, and the count's flops missed setup by 257 ps at SS::

   _052511_/Y (AO32x1_ASAP7_75t_R)        791.05   the trackers' OR, loaded by the new pins
   _052512_/Y (INVx1_ASAP7_75t_R)         917.34   the gate's next value, five loads over 30 um
   spare_18_INVx2_2/Y                    1006.31
   spare_18_AOI22x1_0/Y                  1050.58
   spare_14_AND2x2_3/Y                   1107.00
   spare_18_SDFHx1_0/D                   1108.96   required 851.79, slack -257.17

In C0 the same value reaches the gate register at 765.7 ps, 82.5 ps before it is needed; the new loads alone
took 150 ps of that, and the gate register's own path fell to -7.8 ps.

Trial 2: the multiplexer last
-----------------------------

The second script moved the validity term ahead of the multiplexer (the count's next value is
``value ? (valid AND field) : (valid AND count step)``), so that the late value passes one AOI22, and took both
of its polarities from the existing OR and inverter, with the count's flops in the nearest cluster. The count's
flops missed by 268 to 321 ps, and the gate register by 106 ps: the OR cell (AO32x1) now drove the join gate and
four multiplexers, and the flop that the reach check sent to a cluster 30 um away paid for the wire. With 82 ps
between the value and the count's required time, even one gate and the wire to the nearest free flop do not
fit.

Trial 3: the gate's next value from a register
----------------------------------------------

The third script, and C1's RTL with it, takes the gate's next value into a ninth spare flop and starts the count
from the field in the next cycle, counting that cycle's phase end (plan, section Revision C1). Every new path then
starts at a register. Two fixes followed from the reports of its first layout:

- The join gate, a NAND2 of the trackers' OR and the tail term, had been taken last and landed 28 um from the
  gate register (-4.3 ps). It is now taken first and sits 7 um from it: +58.8 ps.
- The advance term loaded ``tick_end`` and ``sync_valid`` with an inverter and a NOR2 in the predictor's
  cluster 25 um away, and the counter's increment path fell from +28.5 and +35.3 ps to -2.7 and -7.4 ps. Both
  gates now come from the cluster beside those two flops: +11.4 and +10.1 ps.

The layout's setup at SS is then +8.0 ps in the flow's timing, as C0's +7.9 ps, with every mode and corner met.

The bench then found that the count, which left out a phase end in which a sync replaced the step, let a sync
that loads what the counter would have had lengthen a running tail by one tick. The count now steps at every
phase end (``tick_end``), as the trackers' advance does, and the specification says so. That also took the
``sync_valid`` load away, and the increment path reads +14.3 ps. The script takes the phase end's register
with an OR2 from the cluster beside it.

Result
------

The final script takes 46 spares, all from the middle band: 9 SDFHx1, 8 AOI22x1, 8 OR2x2, 6 NOR2x1, 5 AND2x2,
4 XNOR2x1, 3 INVx2 and 3 NAND2x1. At 7 picks the reach check rejected 10 nearer candidates. The router left no
violation and 66 nets were routed again. The base-layer XOR against C0's GDS finds no difference on the 16 base
layers and the 20 SRAM placements (``make c1-xor``)::

   xor: 16 base layers and 20 black-box placements compared in 41.9 s, 0 differ
   xor: changed metal and via shapes: M2 20/0 323, V1 21/0 334, V2 25/0 474, M3 30/0 281, V3 35/0 192,
        M4 40/0 187, V4 45/0 190, M5 50/0 168, V5 55/0 148, M6 60/0 125, V6 65/0 102, M7 70/0 51

========================================== ========================== ==========================
Path (``make c1-paths``)                   SS                         FF
========================================== ========================== ==========================
GNSS gate register through C0's value,     +59.3 ps (trackers' OR)    +367.2 ps
setup
GNSS gate register through C0's value,     +151.4 ps                  +64.6 ps
hold
GNSS gate register through the tail term,  +192.1 ps (reset into the  +423.0 ps
setup                                      validity term)
GNSS gate register through the tail term,  +108.2 ps (a count flop)   +51.6 ps (a count flop)
hold
tail flops, worst setup                    +46.2 ps (``GATE_CONFIG``  +347.2 ps
                                           write decode to tail[3])
tail flops, worst hold                     +102.9 ps (a count flop's  +46.3 ps (the same loop)
                                           own loop)
========================================== ========================== ==========================

Free spares by kind after C1 (``make c1-own-checks``), every kind as far as in C0::

   free spares by kind (count, farthest point in um): INVx2 137 22.0, BUFx2 140 21.8, NAND2x1 137 21.3,
   NOR2x1 134 21.6, AND2x2 135 21.3, OR2x2 132 21.1, XOR2x1 140 22.4, XNOR2x1 136 22.7, AOI22x1 132 21.2,
   OAI22x1 140 21.2, TIEHIx1 140 22.6, TIELOx1 105 22.5, SDFHx1 128 24.1

Global route of C0's and C1's routed databases again, with their wires cleared (``make c1-congestion``)::

   c0: Tightest area (109.4, 5.7) (111.7, 8.0) um: 118% of what detailed routing can fill; 1.8% of the die is above 100%.
   c1: Tightest area (119.7, 5.7) (122.0, 8.0) um: 118% of what detailed routing can fill; 1.6% of the die is above 100%.

Both spots lie in south pin channels, which no new net enters. The scan shift through all 19 chains and the
four-state reset run pass on C1's final netlist.
