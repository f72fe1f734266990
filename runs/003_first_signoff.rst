Run 3: first whole sign-off on the routed layout
================================================

The whole sign-off ran on the first routed layout (RTL of commit 8b46e41, the layout scripts of the working tree
at 20:38, both modes at SS, TT and FF), in 25 minutes 47 seconds with eight cores. It failed on three checks
and passed the other 26.

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 297 ports meet logic with no buffer or pad between:
                cellular_schedule_data[193], cellular_schedule_data[210], ...
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 219 of 'Max. vertical width of M6 : 640nm' at (43.99, 69.71) ...
           fail rule/V7.M7.EN.1: 39 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   ERROR record       runs/signoff.csv has no row for mudanjiang_idc
   SIGNOFF FAIL mudanjiang_idc (not signed off): 26 passed; failed: drc, electrical, record

The port buffers are missing because placement buffered no port: inputs that go straight into logic and
outputs driven by a register's fan-out need a buffer at the pin. Placement now runs ``buffer_ports`` and puts
a buffer on ``scan_enable`` and ``scan_mode``, which are under case analysis and so are passed over.

The DRC markers sit on the M6 power straps, every 5.4 um in x, and on V7 cuts above them. Both rules concern
the power grid's own shapes (the router reported no violation), so the power grid script is the place of the
fix, which had not been found when this record was written.

The record error needs ``--record`` on a passing run, with ``runs/signoff.csv`` committed.

====================================== ==========================
Figure                                 Value
====================================== ==========================
setup slack, func, SS / TT / FF        +8.4 / +108.2 / +155.8 ps
setup slack, shift, SS                 +250.9 ps
hold slack, worst (FF, both modes)     +5.5 ps
clock skew, core_clk                   12.8 ps
port skew                              6.6 ps
clock-pin slew at TT                   31.8 ps
power on the workload                  70.8 mW (macros 35.9 mW)
static IR drop                         1.40% (9.8 mV)
placed cells                           58,062
synthesized cells                      49,364
utilization                            62.9%
wire length                            475,344 um
router violations                      0
coverage, lines and branches           100%, 100%
mutants, all and control               93.3%, 100%
LLR per lane                           1.47456 G/s, latency 7 cycles, spread 0
====================================== ==========================

The power and IR figures rest on the SRAMs' typical-only views and the stated SRAM powers, so they are
estimates. The DRC deck ran on 62 of the die's 308 windows.
