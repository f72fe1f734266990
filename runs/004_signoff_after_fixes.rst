Run 4: whole sign-off after the port buffers and the via stack fix
==================================================================

Run 3 failed on 297 unbuffered ports and on two DRC rules of the power grid. Placement now runs
``buffer_ports`` (1,000 input and 459 output buffers) and buffers ``scan_enable`` and ``scan_mode`` itself,
because ``buffer_ports`` passes over inputs under case analysis. The M5-to-M8 via stacks of the grid were 20 cuts
(1.54 um) tall, so their M6 landing broke the 0.64 um width limit across M6 and the last V7 cut stood outside its
M7 pad; the stacks are now at most seven rows (0.52 um). The layout was rebuilt from synthesis with the RTL of
commit 8b46e41 and the layout scripts of commit 6cb55ae, and the whole sign-off ran again.

::

   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for mudanjiang_idc
   SIGNOFF FAIL mudanjiang_idc (not signed off): 28 passed; failed: record

Every check but ``record`` passed. The shorter via stacks raised the static drop from 1.40% to 1.58%. The record
needs a run with ``--record``, which run 5 is.

=============================== ======================= =======================
Figure                          Run 3                   Run 4
=============================== ======================= =======================
setup slack, func, SS           +8.4 ps                 +13.1 ps
setup slack, func, TT / FF      +108.2 / +155.8 ps      +114.5 / +159.7 ps
setup slack, shift, SS          +250.9 ps               +232.6 ps
hold slack, func, SS / TT / FF  +19.8 / +12.2 / +5.5 ps +28.9 / +18.9 / +8.4 ps
clock skew / port skew          12.8 / 6.6 ps           11.0 / 6.0 ps
clock-pin slew at TT            31.8 ps                 38.1 ps
power on the workload           70.8 mW                 70.5 mW
static IR drop, VDD / VSS       1.22 / 1.40%            1.58 / 1.53%
placed cells                    58,062                  58,616
utilization                     62.9%                   63.0%
wire length                     475,344 um              474,079 um
router violations / DRC markers 0 / 258                 0 / 0
=============================== ======================= =======================

Power and IR rest on the SRAMs' typical-only views and the stated SRAM powers, so they are estimates. The DRC
deck ran on a sample of the die's 308 windows.
