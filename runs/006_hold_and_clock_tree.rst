Run 6: hold buffers and the clock tree
======================================

Run 2 needed 3,519 hold buffers and the routed A0 of runs 4 and 5 kept 2,672 of them (2.5% of the cell area).
``scripts/hold_buffers.py`` classes each hold buffer of a routed layout by the paths through it (scan, port
input, port output, crossing, SRAM, functional), with its area and its power at TT under the timer's default
activity (0.1 toggles a cycle, so the shares are only indicative). On the layout of run 5:

============ ======= ========= ========= ======================
Class        Buffers Area um2  Power uW  Worst FF hold at ends
============ ======= ========= ========= ======================
scan         171     12.96     145.9     15.8 ps
port input   1,456   124.13    1,125.0   11.9 ps
SRAM input   1,045   83.18     1,701.8   17.0 ps
functional   0       0         0
all          2,672   220.27    2,972.6   11.9 ps (1.58% of the block)
============ ======= ========= ========= ======================

Causes and changes
------------------

Scan. The chains were stitched by place before the clock tree, so 1,813 of 11,140 shift steps (16%) crossed
from one clock leaf to another, and 164 of the 167 shift paths with buffers were such steps. The clock tree stage
now stitches the chains again, leaf by leaf (``scan_restitch`` in ``flow/scan.tcl``): 228 steps cross leaves and
the scan class falls to 5 buffers.

Repair margin. Hold repair aimed 10 ps past the constraints' 8 ps uncertainty. It now aims 5 ps past it, which
covers the 2 ps by which sign-off reads hold below the flow at FF and the 4 to 6 ps that flat timing at a top
reads below a block alone.

Port inputs. Port budgets count from the mean clock arrival, the specification's minimum input delay is 0, and
5% OCV applies to both clock paths with no common-path credit between the reference register and the capturing
one. A port register on a leaf later than the mean therefore needs up to 30 ps of padding. The LLR stage-1 and
cellular schedule registers sit on such leaves along the west and north edges. This cause stays.

SRAM inputs. The SRAM views ask 50 ps of hold on every input at every corner, and each SRAM's clock passes its
own clock gate and a buffer after the leaf, about 40 ps after the registers that feed it. Two trials did not
hold: moving each gate one level up the tree gave 2,208 buffers at global route but clock pins of 108 ps
slew after routing (limit 60), and a gate of four times the drive with the buffer taken out gave 2,701. This
cause stays.

Skew bound. A bound of 15 ps in place of 30 gave 2,468 and 2,832 buffers in two builds against 2,729 at 30 ps:
within the some 200 by which timing-driven placement moves the count from run to run. It stays at 30 ps.

Clock trunks. The tree builder gave a non-default rule to the top levels only. Every net that drives only tree
buffers (60 nets) now takes double spacing on all layers and double width on M6 and M7; the leaves keep the
default rule. Global route overflowed by one track before and after.

Result
------

Before: the layout of run 5. After: the same RTL with the changes above, the A0 base layout (run 8).
Figures from the flow's own timing on the extracted layout.

============================= ===================== =====================
Figure                        Before                After
============================= ===================== =====================
hold buffers                  2,672                 2,604
scan / port / SRAM class      171 / 1,456 / 1,045   5 / 1,724 / 868
functional class              0                     7
hold buffer area              220.27 um2            220.86 um2
hold buffer power share       1.58%                 1.59%
worst hold FF                 +10.3 ps              +8.5 ps
worst setup SS                +8.8 ps               +10.6 ps
core_clk insertion, SS        184.1 to 232.2 ps     189.2 to 237.0 ps
core_clk skew, SS             48.1 ps               47.7 ps
connectivity_clk, SS          101.9 to 125.8 ps     100.3 to 126.8 ps
ring_clk, SS                  96.2 to 117.5 ps      96.7 to 119.2 ps
core_clk skew, FF             28.1 ps               29.8 ps
clock-pin slew, SS / TT / FF  51.3 / 42.1 / 40.7 ps 47.2 / 39.3 / 37.9 ps
============================= ===================== =====================

Skew is the timer's spread over every register clock pin with 5% OCV on both sides. The trunk rule kept the
insertion delay and took about 4 ps off the worst clock-pin slew at every corner. The hold buffer count fell by
68, within run-to-run variation: the scan class went, and the port and SRAM classes, whose causes lie in the
constraints and the SRAM views, stay. The split between the port and SRAM classes moves from layout to layout,
because a buffer that serves both kinds of path is classed by its worst one.
