Mudanjiang-IDC implementation plan
==================================

Mudanjiang-IDC is the in-device coexistence arbiter and blanking engine of the handset SoC. It is built in
ASAP7 as one flat level, top module ``mudanjiang_idc``, closed with spare cells as revision A0 and then changed
in metal only as revision A1. The ports, registers and behaviour are specified in the Mudanjiang-IDC interface
specification. This document covers the structure, clocking, floorplan and budgets.

Structure
---------

==================== ===== =============================================================================
Unit                 Count Function
==================== ===== =============================================================================
``schedule_port``    8     cellular ingress register slice (4) or connectivity crossing FIFO (4)
``cdc_fifo``         6     four-entry Gray-pointer FIFO: connectivity ports, ring requests and responses
``timeline``         8     128-entry circular store in one 128x64 SRAM
``window_predictor`` 1     sample counter, eight trackers, three symbol timers, gate registers
``window_tracker``   8     current and next window of one timeline, end computed at load
``symbol_timer``     3     symbol grid of one OFDM victim
``mask_writer``      3     per-symbol codes and scales of one OFDM victim
``mask_store``       3     even and odd banks of codes (256x64) and scales (256x32), clear, pending word
``llr_lookup``       1     LLR tag pipeline, store look-up and word broadcast
``soft_bit_lane``    28    code and scale select, product, rounding and saturation
``ring_node``        1     ring stop on ``ring_clk``
``register_bridge``  1     core-domain register bus and global registers
==================== ===== =============================================================================

Wrappers keep the kit's cells out of the units: ``sram_128x64``, ``sram_256x64`` and ``sram_256x32`` (each with
its own clock gate), ``clock_gate``, ``sync_cell``, ``reset_sync`` and ``tie_cell``.

Clocking
--------

==================== =========== ============ =========== ====================================
Clock                Period      Setup margin Hold margin Domain
==================== =========== ============ =========== ====================================
``core_clk``         678.168 ps  20 ps        8 ps        everything not listed below
``connectivity_clk`` 2083.333 ps 62.5 ps      8 ps        write side of the connectivity FIFOs
``ring_clk``         10 ns       300 ps       8 ps        ring node, ring side of its FIFOs
==================== =========== ============ =========== ====================================

The core period is 12 periods of the 1474.56 MHz clock per 122.88 MHz sample, so one sample tick is 12 core
cycles. The two slower clocks are asynchronous to the core and to each other. Each crossing is a single bit
through a two-flop ``sync_cell``, or FIFO storage read under a synchronized Gray pointer, and is bounded by a
maximum delay of one core period with its hold check cut.

In the ``shift`` mode all three clocks run at 10 ns, ``scan_mode`` is 1 and ``scan_enable`` is a timed input.
Chains never mix clocks: 16 chains on ``core_clk``, 2 on ``connectivity_clk`` and 1 on ``ring_clk``.

Timing budgets
--------------

At the slow corner the core period less the setup uncertainty leaves 658 ps. The port budgets then leave the
following time inside the block, so each port register is placed at its edge.

================== ============ ===============================
Interface          Budget       Left inside the block
================== ============ ===============================
LLR in             270 ps       388 ps to the first register
LLR out            300 ps       358 ps from the last register
cellular schedules 370 ps       288 ps
time sync          370 ps       288 ps
blanking gates     340 ps       318 ps
connectivity       1.0 ns       1.02 ns of 2.02 ns
ring               4 ns         5.7 ns of 9.7 ns
================== ============ ===============================

The SRAM's clock to output is 218 ps, 240 ps with the 10% derate of a typical-only view, so the LLR look-up
stage after the SRAM holds only the bank, victim and bypass selects. The blanking-gate path is the sample
counter, two 32-bit magnitude compares per held window, the enable and class terms and a 16-input OR, with
every other term computed at load.

Throughput
----------

One LLR per lane per core cycle gives 1.47456 G LLR/s per lane, 35.4 G LLR/s at 24 lanes. The latency from
``llr_in`` to ``llr_out`` is seven cycles.

Size
----

The block is planned at 28 lanes, the top of the accepted range: 49,114 synthesized cells and about 58,600
placed standard cells with scan, the clock tree, repair buffers and spare cells (taps and fill aside). The
first estimate of about 80,000 placed cells assumed 1,000 synthesized cells a lane, and the first synthesis
gave about 600 (run 1 of the run records keeps the estimate and where it went wrong). Nothing is added to
reach a size and nothing is cut.

Floorplan
---------

.. image:: layout.png
   :width: 500

The floorplan as ``flow/picture.tcl`` draws it: the timeline SRAMs along the north edge, the mask and scale SRAMs
along the south edge, logic between them, and the M7 stripes kept free for the top's feedthroughs.

The outline is derived from the 28-lane synthesis: 7,850 um2 of cells with every flop counted as its scan twin,
and 9,209 um2 of SRAMs. At 60% utilization (cells and SRAMs over the core) that asks for 28,432 um2, which at
1.6:1 in whole steps of eight rows (2.16 um) is a core of 213.84 x 133.92 um (1.597:1, 59.6%). The die adds
2.16 um on each side, 218.16 x 138.24 um. The outline is fixed in ``flow/config.tcl`` and does not follow later
netlists.

================== =============================================================================================
Band               Contents
================== =============================================================================================
north              the eight timeline SRAMs (16.72 x 21.6 um) in one row, in mirrored pairs whose pin edges face a
                   shared 10 um channel; cellular timelines west, connectivity timelines east, under their ports
south              the twelve mask and scale SRAMs in one row, one group of four per victim (NR west, LTE centre,
                   Wi-Fi east), each bank's code and scale SRAM mirrored about its channel
middle             the LLR lanes, west to east, with the pipeline stages spread along x; the predictor and the
                   mask writers between the two SRAM rows
================== =============================================================================================

Macros keep the orientations N and FN so that their M4 pins stay on the track grid. Halos of 1 um keep cells off
the macro edges, and soft blockages 5 um deep keep logic out of the channel mouths during global placement.

========= ======================================================================
Edge      Ports
========= ======================================================================
west      ``llr_in_*`` (377 pins at 28 lanes)
east      ``llr_out_*``
north     cellular schedules, time sync, connectivity schedules, and the
          connectivity clock and reset at the north-east corner
south     test ports, blanking gates, core clock and reset, ring clock and
          reset, ring flits
========= ======================================================================

Routing and power
-----------------

Signals route on M2 to M7. A third of the M7 tracks is kept free over the full height for the top's
feedthroughs: in every period of 90 M7 tracks, 30 adjacent tracks are covered by a routing blockage aligned to
the track grid, and the power via stacks stand between the stripes. M8 and M9 carry only power.

The grid has M1 and M2 rails, M5 and M6 straps (M6 on a 5.4 um pitch), via stacks through M7 at the M8
crossings, and a mesh of 1.6 um straps on M8 (10.8 um pitch) and M9 (11.52 um pitch). Each SRAM's M4 rails are
joined by M5 straps over the macro. Static IR drop is judged with bumps modelled as pad footprints on the M9
straps at a pitch of at most 50 um, and with each SRAM at its stated power (1.2 mW for a 128x64 or 256x32, 1.8
mW for a 256x64, 27.6 mW for the twenty).

Clock tree
----------

Each clock tree is built from its port, with clock-path slew held to 60 ps at the slow corner and skew bounded
so that the registers at the ports on all four edges arrive within 5% of the period (34 ps) of the mean. Each
SRAM clock pin hangs behind its wrapper's clock gate, enabled by the chip enable, so an idle SRAM draws no clock
power.

Scan
----

Every flop but the synchronizers' first stages and the reset synchronizers is swapped for its ``SDFH`` scan twin
after the floorplan, and the chains are stitched by location after a first global placement: 16 chains on
``core_clk``, 2 on ``connectivity_clk`` and 1 on ``ring_clk``. Chains never mix clocks and never end on a
synchronizer's first stage. The spare flops sit on ``core_clk`` leaves.

Spare cells
-----------

Spare cells take 2% of the standard-cell area, in clusters on a grid of at most 35 um, so that every kind lies
within 25 um of any point of the core: INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI22, OAI22, tie cells and
scan flops. Their inputs are tied and they are kept from optimization.

Threshold voltages
------------------

Synthesis maps with all three threshold voltages and uses SLVT only where timing needs it. At most 35% of the
cells may be SLVT. Run 2 placed 5.0% SLVT, 15.5% LVT and 79.5% RVT.

Revisions
---------

The tape-out base of A0 is the routed database that ``make signoff`` builds from commit 40f70bd (release 1.0,
run 8 of the run records); A1 is built on it. A0 is closed with the inclusive connectivity window end. The end of a connectivity window is computed at load
as start + duration + carry-in, and the carry-in of each of the four connectivity trackers comes from a tie-high
cell. Placement keeps these four ties and their nets as they are (dont_touch), because repair would otherwise
fold the constant into the incrementers behind them. A1 makes two changes in metal only, on A0's routed
database, using the spare cells that A0 carries (41 clusters of three rounds of 13 kinds, 2.4% of the cell
area). The behaviour of both revisions is given in the interface specification, section Revisions.

Revision A1
-----------

Each change is a script on the routed database before it: change 1 on A0 (``flow/eco_change_1.tcl``), change 2
on change 1's result (``flow/eco_change_2.tcl``). Both find their nets by the names of registers and ties, take
the nearest free spare of each kind (a spare is free while its inputs sit on its cluster's tie-low net and its
output drives nothing, a scan input aside), add, move and resize no cell, remove the wires of the nets they
touch and route only those again. The RTL, model and bench changes are patches in ``eco/``, which make applies
to copies of the frozen sources.

Change 1 cuts each tie-high from its carry net and joins the nearest free spare tie-low to it. The carry nets
are constants, so no timed path changes. The figures below are those of the layout built from the A0 scripts of
this revision, in the record of the A0 base run.

============ ==================== ================
Tracker      Spare tie-low        From the old tie
============ ==================== ================
4            spare_35_TIELOx1_2   9.1 um
5            spare_19_TIELOx1_2   29.1 um
6            spare_22_TIELOx1_1   11.3 um
7            spare_26_TIELOx1_1   25.1 um
============ ==================== ================

Change 2 builds the flag in the register bridge from 57 spare gates and one spare scan flop, in 11 clusters.
Registers drive only their complements (QN), so the logic works on inverted inputs where that saves a gate.

======================== ==================================================== ==========================
Term                     Function                                             Spare gates
======================== ==================================================== ==========================
cellular late, 4         entry waiting and timeline full                      1 NOR2 each
connectivity late, 4     FIFO not empty (three Gray bit compares), its read   3 XOR2, 2 OR2, 2 NOR2 each
                         reset released, timeline full
arrival                  any of the eight                                     4 NOR2, 2 NAND2, 1 NOR2
STATUS decode            ``access_address[11:2]`` equal to 1                  5 NAND2, 4 OR2, 1 INV
clear                    write strobe, data bit 2, STATUS decode              1 OR2, 1 NOR2
next state               core reset released and (arrival or flag and not     1 OR2, 1 AND2, 1 NOR2
                         clear)
read                     read strobe, STATUS decode and flag, joined to the   1 OR2, 1 NOR2, 1 OR2
                         D input of ``global_read_data[2]``
======================== ==================================================== ==========================

The flag flop is ``spare_21_SDFHx1_0``, already on the core clock leaf ``clknet_leaf_188_core_clk`` and the 192nd
flop of scan chain 2, whose D input moves from its cluster's tie-low net to the next-state gate. It keeps its name
in the layout, and the change's record maps it to the register ``late_schedule`` for the equivalence check. The
gates are taken beside the drivers of their inputs, so that the bridge's address and strobe nets, which every
unit's decode reads, gain little wire.

Expected timing of the new paths, on the routed and extracted layout (``make a1-paths``, worst path into each
register that the new nets reach):

======================================== ============ ============ ========= =========
Endpoint                                 Setup SS     Setup FF     Hold SS   Hold FF
======================================== ============ ============ ========= =========
flag flop D (from a FIFO's read pointer) +51.8 ps     +357.2 ps    +136.9 ps +57.5 ps
``global_read_data[2]`` D (from address) +21.7 ps     +338.9 ps    +141.1 ps +64.8 ps
======================================== ============ ============ ========= =========

The added loads slow existing paths from ``register_read`` and ``access_address`` into the mask writers' read
registers. The worst of them, from ``register_read`` into ``g_victim[0].u_writer.register_read_data[12]``, has
+6.2 ps at SS, and it is not among A0's five worst paths, which end at +13.1 ps. The worst functional setup
slack at SS is therefore +6.2 ps for both changes against +10.6 ps for A0 and change 1 alone, and the status
read path fits the 678 ps period with +21.7 ps.

A1 is signed off in two steps, change 1 alone and both changes, by ``signoff/mudanjiang_idc_a1.toml`` (variable
``step``), with the A0 database as its frozen start: ports, placement, base layers, clock tree, pins, pin order
and outline are kept, and no cell is moved or resized. A script XORs the A0 and A1 GDS on every layer below M1
and fails on any difference.

Revision B0
-----------

B0 is the next full-mask revision, for a chip that reuses A0's slot. It carries A1's function with both changes
in the RTL and no metal-change logic, gates the register clocks, and must use at most 64.0 mW on the sustained
workload (A0: 71.2 mW). Clocks, modes, corners, port budgets and every other target are A0's. It is signed off
by ``signoff/mudanjiang_idc_b0.toml`` with the B0 limits of the specification, whose power goal the sign-off's
own power check on the locked workload judges.

Sources
~~~~~~~

B0's sources are A0's RTL with A1's two patches and then B0's own (``b0/``), applied by make to a copy in
``build/b0``. B0's RTL patch does three things, none of which shows at a port:

* The window end is start plus duration. The end-carry tie and the carry stage that served only the metal
  change are gone, so placement checks for no tie in B0. The tracker's pipeline depth is A1's.
* The duration capture register loads only with ``taken_valid`` and the sum stage only with
  ``capture_valid``. In A0 both load on every edge although nothing reads them outside those cycles.
* The read data registers of the symbol timers, the mask writers, the gate configuration and the bridge load
  only on the read strobe, where A0 cleared them on every edge without a read. The bridge takes them in the
  cycle after the strobe alone (state ``COLLECT``), so their value between reads is never used.

``signoff/release_digests.txt`` holds the digests of the released revisions' synthesized and routed netlists and
DEFs from a build of the release commit, and ``make signoff`` fails when a rebuilt file differs. If a later tool
version does not repeat them byte for byte, the run record says so and the layout figures are compared
instead.

Clock gating
~~~~~~~~~~~~

Synthesis turns register enables into clock gates of one cell, ``ICGx2_ASAP7_75t_L``, where 8 or more bits
share an enable, with at most 32 bits behind one gate. These registers keep their multiplexers:

================================================ =================================================
Registers                                        Reason
================================================ =================================================
sample counter, its increment and tick end       they feed every tracker's compare on the next edge
schedule ports, ring node, look-up input stage   port registers, held near the mean clock arrival
and output tags, lane outputs, blank gates, time for the port budgets
sync inputs
look-up stages 2 to 6 and lane stages 4 to 6     enabled with every LLR beat, 83% of the workload's
                                                 cycles, where a gate and its buffers cost what it
                                                 saves
synchronizer and reset synchronizer stages       a plain clock on every crossing
================================================ =================================================

The crossing bounds of the functional constraints name all registers of a clock, and synthesis leaves every
register that an exception names without a gate. Its copy of the constraints therefore names the two clocks
of each bound instead, which bounds exactly the same paths. Layout and sign-off read the constraints as A0 does.

Synthesis gates 4,588 of 11,085 register bits with 226 gates, 8 to 32 bits a gate and 20.3 on average. The
enable duty is the share of the workload's cycles in which a gate is open, read from the sign-off's activity
of run 11. A gate can clock registers of several groups, so the gate counts add up to more than 226.

=========================================== ====== ===== =============== =====================================
Group                                       Bits   Gates Enable duty     Enable
=========================================== ====== ===== =============== =====================================
tracker slots (start, end, class, group)    1,168  112   under 0.1%      a schedule entry taken
tracker capture and sum stages              424    32    0.2%            an entry in the stage
symbol timers                               633    39    under 0.1% to   register writes, symbol steps, reads
                                                         7.4%
gate configuration and its read data        80     9     under 0.1%      register writes and reads
mask writers                                1,407  99    under 0.1% to   register writes, scale loads, reads
                                                         21.7%
mask stores                                 684    33    under 0.1% to   pending writes and reads
                                                         20.5%
timeline levels                             64     8     0.4%            a push or pop
register bridge                             128    7     under 0.1% to   a request
                                                         0.4%
=========================================== ====== ===== =============== =====================================

Scan and test
~~~~~~~~~~~~~

Synthesis ties each gate's test enable low. The scan stage connects every gate's ``SE`` to ``scan_enable``,
so that shift clocks every flop whatever the enables hold. Chains are stitched as in A0 and re-stitched by clock
leaf after the tree. Scan shift through every chain and the four-state reset run are repeated on B0's final
netlist. The test-mode bench run and the reset rules of the interface specification hold unchanged. The spare
flops stay on ungated ``core_clk`` leaves, so a later metal change can use one as A1 did.

Clock tree
~~~~~~~~~~

The tree is built through the gates, and the tree builder balances the branches behind the gates against the
rest, so that a gated register arrives with the others. The tree builder may copy a gate whose registers
spread. In run 11 it copied none: a gate's farthest register lies 11.6 um away on average, and 16 of the 226
gates reach registers more than 30 um away (67 um at most, fields of a timer or a mask store that placement
spread) through the buffers below them, and those registers still arrive with the others. Clock-pin slew stays
at most 60 ps at SS at every pin of the tree, gate pins included, and the registers at the ports stay within
34 ps of the mean arrival. The gates' enable checks are timed at SS and FF in both modes with the constraints'
uncertainties, as the sign-off's slack check does.

Power budget
~~~~~~~~~~~~

A0's sign-off power is 71.2 mW, of which 43.6 mW is cell power and the rest the SRAMs' stated power. B0 must
save 7.2 mW, all of it in cell power, so its cells may take at most 36.4 mW. A0's flops take 20.7 mW, almost all
of it clock-pin power on every edge, and the predictor's and mask writers' 5,219 flops 9.3 mW of it. The budget
was set from A0's breakdown before layout, and the table gives it beside the measured B0 (run 11,
``make power-breakdown``).

============================ ======== ======== ======== ===============================================
Class                        A0 mW    B0 aim   B0 mW    Basis of the aim
============================ ======== ======== ======== ===============================================
flops                        20.73    13.5     12.85    predictor and writers gated at a low duty
register clock gates         0.00     0.8      0.15     one gate clocked on every edge per 20 bits
SRAM clock gates             0.02     0.02     0.02     unchanged
clock-tree buffers           7.44     7.0      5.43     fewer sinks on the tree above the gates
SRAM cells                   8.29     8.3      8.29     unchanged
other buffers, inverters     3.84     3.6      3.82
other logic                  2.84     2.4      2.79     fewer enable multiplexers
hold buffers                 0.41     0.4      0.52
**cell power**               43.56    36.0     33.86    at most 36.4
============================ ======== ======== ======== ===============================================

Hand-off views
~~~~~~~~~~~~~~

B0 keeps A0's outline, ports, pins and their order, M7 reservation, power straps and bump positions. The
floorplan script is A0's with the pins placed where A0's routed DEF has them, so B0's LEF abstract has A0's
size, pins and reserved M7 tracks. Its obstructions follow its own wiring, as A0's do, and the top may cross
the block only on the reserved M7 tracks and with the M8 and M9 supply straps, as the integration notes say.
The timing views differ in their figures, and the integration notes give them.

Revision C0
-----------

C0 is a derivative for a second, lower-cost chip whose top gives the block a smaller slot. It carries B0's
function and power design unchanged: B0's sources and synthesized netlist, 28 lanes and the same register clock
gates. Clocks, modes, corners, port budgets, the M7 reservation, the SRAM powers and every target are B0's,
the power goal of at most 64.0 mW included. The C0 limits of the specification add the outline as a goal on the
die area (26,859 to 26,860 um2). C0 is built in ``build/c0`` by A0's flow with its own settings
(``flow/c0.tcl``, ``flow/c0.mk``) and signed off by ``signoff/mudanjiang_idc_c0.toml``. A0, A1 and B0 stay as
released, and ``make signoff`` holds their rebuilt netlists and routed DEFs to the release digests.

Outline
~~~~~~~

The width is set by the south SRAM row, not by area. Three victim groups of 2 x (16.72 + 8.36 + 10) um take
210.5 um of the 213.84 um core, and a narrower pin channel loses its rows (rows under 5 um are dropped), and
with them the room for the hold buffers at the SRAM pins and the spares' reach into the south band. C0 therefore
keeps A0's core width, its two SRAM rows and their 10 um channels, and takes the saving from the middle band.

The density is judged over the rows that logic can use, with the macros, halos, channels and channel mouths
taken out, as the floorplan check measures it. B0 has 14,933 um2 of such rows, and its placed cells with taps
fill 54.3% of them. Holding the logic to about 70% of the open rows after repair leaves about 11,800 um2, which
is a core of 213.84 x 118.80 um: 55 steps of eight rows, 1.80:1. The die adds 2.16 um on each side.

=========================================== ===================== =====================
Figure                                      B0 (run 11)           C0 (runs 13 and 15)
=========================================== ===================== =====================
core                                        213.84 x 133.92 um    213.84 x 118.80 um
die                                         218.16 x 138.24 um    218.16 x 123.12 um,
                                                                  26,859.9 um2
middle band between the SRAM rows           68.2 um               53.0 um
utilization at the floorplan (scan twins)   58.0%                 65.4%
open rows                                   14,933 um2            11,699 um2
cells over the open rows, placed            54.3%                 69.5%
cells over the open rows, routed            56.5%                 72.0%
=========================================== ===================== =====================

Floorplan
~~~~~~~~~

The north row, its three gaps between timeline pairs, the south row and all ten pin channels are A0's. The
middle band holds the lanes, west to east, and the predictor and mask writers between the rows, in 53.0 um
instead of 68.2 um, so the paths from the timelines to the mask writers are about 15 um shorter and the LLR
path keeps its length.

The pins are placed from A0's routed DEF. The north and south pins keep A0's x positions, the north ones moving
down with the edge, so that the top's north and south wiring is A0's. The west and east pins keep A0's order and
are spread evenly over the middle band on the M4 track grid: 377 ``llr_in_*`` pins on 1,105 tracks (2.93 a pin)
and 376 ``llr_out_*`` pins (2.94 a pin). The floorplan check compares the 713 north and south pins with A0's DEF
and the order of the west and east edges, and the sign-off keeps A0's ports and pin order (``[frozen]``).

The M7 reservation is a third of the tracks over the full height, in A0's stripes (1,140 of 3,409 tracks). The
power grid is A0's, with the M8 and M9 mesh over the lower die. The bumps stay at a pitch of at most 50 um, 15 a
rail, so the static drop was measured again.

Clock gates and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder copies a gate only where repair may use the gate's cell, and the flow bars the clock gate
cells from repair, so it copies none; it moves each gate to the mean place of its loads. C0's clock-tree stage
therefore places the gates itself first (``flow/gate_placement.tcl``, ``gate_reach`` 30 um). A gate whose
registers all lie within 28 um of their mean place is moved there. Otherwise its registers are split into the
fewest groups that each fit, and each far group gets a copy of the gate, with the same clock, enable and test
enable, placed at its centre. In run 15 the placement left 34 of the 226 gates with a register over 30 um away
(132 um at most); 18 were moved and 16 copied once, and no register of the routed layout lies more than 25.2 um
from its gate (``build/c0/final/gate_reach_SS.txt``).

The hold buffers are sorted by the worst hold path through each (``make hold-causes``, FF corner). Port inputs
need them because the specification's minimum input delay is 0 ps from the mean arrival at the port registers,
against 20 to 30 ps of data path. The SRAM inputs need them against the SRAM views' 50 ps hold check. Both
causes stay: the port budgets are the specification's, and clocking the SRAMs one tree level earlier (run 14,
with the gates placed as in run 15) left 1,465 hold buffers against run 15's 2,187 but drove 27 clock pins to
92 ps of slew, because the level above the SRAMs' leaf buffers is a trunk that ends 28 to 87 um away. The register-to-register buffers came from gates sitting
away from their registers, whose branches then arrive later than the launching registers. Placing the gates by
their registers removed most of them.

=================================== =========== =========== ===========
Hold buffers by cause               B0 (run 11) C0 (run 13) C0 (run 15)
=================================== =========== =========== ===========
port inputs                         1,760       1,237       1,199
SRAM pins                           860         1,160       948
scan                                29          59          13
gated registers (capture)           51          80          18
free registers (capture)            12          47          9
**all**                             **2,712**   **2,583**   **2,187**
=================================== =========== =========== ===========

A buffer that serves several causes counts with the cause of its worst path, so the split between port inputs
and SRAM pins moves with the placement: 2,620 of them together in B0, 2,397 in run 13 and 2,147 in run 15.

Revision C1
-----------

C1 is a metal-only change of C0 for the second chip, which reuses C0's base masks. Its GNSS receive front end
needs ``blank_gate[3]`` held past the end of each aggressor window while the transmitter's power amplifier
ramps down, by a guard that depends on the board. ``GATE_CONFIG[3]`` gains the field ``tail`` in bits 15:12,
and the gate stays high for ``tail`` more sample ticks (interface specification, section GNSS tail). The
limits are C0's (die area 26,859 to 26,860 um2, at most 64.0 mW on the locked workload). C1's RTL is B0's with
one more patch (``c1/rtl.patch``), its bench and model changes are patches of their own, and the change is one
script on C0's routed database (``flow/eco_c1.tcl``).

Logic
~~~~~

The field is four flops that load with the other ``GATE_CONFIG[3]`` fields. A four-bit count starts from the
field after each cycle in which C0's rule holds the gate's next value high, steps down at each phase end of the
sample counter (``tick_end``, the same signal as the trackers' advance, a sync in that cycle included) while not
zero, and clears while the counter's next state is invalid or the core is in reset. The
gate register's input is C0's value OR (the counter's next validity AND the count not zero), so the tail term
sits inside the reset and validity terms that C0's value carries, and the gate falls on C0's edge (DR-T2). The
gate register stays the port register, with nothing after it.

The gate's next value settles late: it leaves the eight trackers' OR at 766 ps of the 848 ps available at SS
in C0. Loading the count from it in the same cycle, as first drawn, puts a multiplexer and the count's validity
term behind it, 30 to 40 um from the trackers' OR at the nearest free spare flops. The count therefore takes
the gate's next value from a ninth flop (``gnss_next_q``) and starts from the field in the cycle after it, with
that cycle's phase end counted, which gives the same gate at the port. The one difference is which cycle's field
value a tail takes, which the specification gives as the value in the last cycle that C0's rule holds the gate
high. That is nine flops and 37 gates (record of run 17).

Read-back drives the gate read-data flops for bits 15:12, which C0's netlist holds behind the read-strobe clock
gate with a tied-low input, from the ``GATE_CONFIG[3]`` read decode AND the field. No spare read flop is used, so
each register of C1's netlist keeps the name that its RTL gives it (DR-T1).

Metal change
~~~~~~~~~~~~

The script uses spare cells only: no cell is added or moved, and the layers below M1 are C0's (base-layer XOR).
The spare flops used sit on their own ungated ``core_clk`` leaves and in their scan chains. The field's flops
hold through an AOI22 multiplexer on the existing enable net of ``GATE_CONFIG[3]``'s clock gate, whose data
takes that enable's own reset term. Every spare comes from the middle band, between the two SRAM rows: the
count and its logic from the cluster beside the predictor's gate register, the field from the cluster beside the
enable's driver and the read-data flops. No new net crosses an SRAM row. The GNSS gate register sits in the
middle band at (145.2, 79.1) um, and one NAND2 7 um from it joins C0's value (the complement that the trackers'
OR gives) and the tail term; it is taken first, as the nearest to the register. The phase end's register also
feeds the counter's increment, so its one new load, an OR2, comes from the cluster beside it.

Each spare is chosen with the free-spare check on the candidate (DR-T4): the nearest free instance of the kind
is taken only if the free ones left still reach every point of the core within 25 um, measured as the layout
check measures it (cell centres, 2 um grid), and the next nearest is tried otherwise.

Checks
~~~~~~

The locked bench with C1's patches runs on C1's RTL, and the sign-off runs it on the synthesized and final
netlists. C1's final netlist is proved equal to C1's RTL. For C1's RTL with the field never written nonzero,
``gnss_tail_held`` proves by induction that the field and the count stay 0 after the reset and that the gate
and the read data then equal C0's, and a copy of C1's RTL with both held at 0 is proved equal to B0's RTL.
Every target of C0 is measured again at every corner and mode, and C1 is signed off with C1's limits and a
``[frozen]`` table that holds C0's ports, placement, base layers, clock tree, pins, pin order and outline.

Revision D0
-----------

D0 is the second chip's next full-mask revision. It replaces C1 in C0's slot and moves the eight timelines from
the one-port SRAM ``fakeram7_128x64`` (16.72 x 21.6 um) to the two-port register file ``fakeregfile_128x64``
(8.36 x 33.6 um, one read port on ``rclk``, one write port with a 64-bit mask on ``wclk``, all pins on one long
edge). The mask and scale SRAMs keep their macros. D0 carries C1's function: its RTL is B0's with C1's patch and
``d0/rtl.patch``, which changes the timeline unit and its memory wrapper only, and its bench and model changes
are patches of their own (``d0/``). The limits are C0's, with each register file at 1.2 mW for IR analysis. D0
is built in ``build/d0`` with ``flow/d0.tcl``, ``flow/d0.mk`` and ``tools/d0.mk``, and signed off by
``signoff/mudanjiang_idc_d0.toml``, whose ``[frozen]`` table holds C0's ports, pins, pin order and outline.

Timeline
~~~~~~~~

Each register file's clocks come from ``core_clk`` through a clock gate of their own, the read clock enabled by
a take and the write clock by a write, both with ``scan_enable`` as test enable. A take no longer holds off a
write, so the timeline refuses an entry only in reset and at 128 entries, and a write and a take in one cycle
leave the level unchanged (DR-D5). The two addresses never meet: a take needs an entry and a write leaves room
for one, so the pointers differ whenever both ports run. The tracker's take is registered, so an entry written
into an empty timeline in cycle n is read at the end of cycle n+2 and no word is read on the edge after its
write, which the views could not time because they hold no arc between the two clocks (DR-D4). The write-mask
pins are tied high. The ports' ready rules are otherwise C1's (DR-D2), as the interface specification states in
the section on schedule ports and timelines.

The kit's Verilog model of the register file has one port. The bench and the sign-off's gate-level simulation
use the project's own model (``d0/macros/fakeregfile_128x64.sv``), written from the Liberty's pins, which takes
a mask bit of 1 as a write (DR-D6) and reports a read and a write of one word at one edge. The Liberty is
typical only, like the SRAMs', and gets the same doubled derate in the constraints.

Floorplan
~~~~~~~~~

The core (213.84 x 118.80 um), the die, the south row, the pin channels and every pin are C0's, the pins taken
from C0's routed DEF as they stand (DR-D1). The north row is four mirrored pairs of register files whose pin
edges face a shared 10 um channel, 26.72 um a pair against C0's 43.44 um. Each pair is centred under C0's
pair, so each channel lies where C0's did and each pair stays under its ports, cellular west and connectivity
east. The row is 12 um deeper and reaches down to y = 87.36 um, below the top of the west and east pins
(98.3 um), and centring leaves 8.36 um of rows at each end, so no register file lies beside a west or east pin
and the port registers of the 78 upper ``llr_in_*`` and 78 upper ``llr_out_*`` pins still sit at their edge.
Between the pairs the rows reach the north edge.

The channels stay 10 um wide (DR-D3). Each serves 160 timed inputs, which need hold buffers at the fast corner,
and 128 tied mask pins, and a narrower channel would lose its rows as C0's south channels do. The macros give up
642 um2, but the open rows gain little of it: a pair with its halos and channel takes 28.72 x 34.68 um against
C0's 45.44 x 22.68 um, almost the same area, and the 12 um of extra channel depth are kept free of logic. The
open rows therefore grow by 78 um2 only, and the routed density stays near C0's.

=========================================== ===================== =====================
Figure                                      C0 (run 15)           D0 (run 20)
=========================================== ===================== =====================
north row depth                             21.6 um               33.6 um
rows at the ends of the north row           none                  8.37 um west, 8.33 um
                                                                  east
open rows                                   11,699 um2            11,777 um2
cells over the open rows, placed            69.5%                 69.4%
cells over the open rows, routed            72.0%                 72.5%
=========================================== ===================== =====================

Checks
~~~~~~

The locked bench with C1's patches and D0's runs on D0's RTL, and the sign-off runs it on the synthesized and
final netlists; D0's cases run at the end of the ``timelines`` run, since the sign-off takes at most twelve
runs. The register file's model reports a read and a write of one word at one edge and a read at the edge
after its write. D0's final netlist is proved equal to its RTL, and ``timeline_d0`` proves D0's timeline and
C1's against one reference queue of the accepted writes and takes (DR-D8). Every target of C0 is measured again
at every corner and mode, the hold buffers are reported by cause with the register-file pins as a class of
their own, and D0 is signed off with its own limits and a ``[frozen]`` table that holds C0's abstract. The
release digests hold C1's netlist and routed DEF from release 1.3, so ``make signoff`` compares A0 to C1 with
their releases before it builds D0.

Revision E0
-----------

E0 is the first chip's faster speed grade. The premium version of that chip demaps more layers, so its modem
clock, and with it ``core_clk``, runs at 14 times the NR sample rate, 1720.32 MHz, and the block must still take
one LLR per lane per clock: 1.72032 G LLR/s a lane, 48.17 G LLR/s at 28 lanes. E0 is a full-mask revision that
replaces B0 in A0's slot. It keeps B0's abstract (A0's outline, ports, pins and their order, M7 reservation,
straps and bumps) and carries D0's function and memories. Its RTL is D0's with one more patch
(``e0/rtl.patch``), which sets the tick length ``idc_pkg::TICK_CYCLES`` to 14 and re-times what the faster clock
needs. At the ports the tick length changes, and with the repairs below the readys' timing at a reset and
the mask stores' hold of the LLR input (interface specification, section Revisions). A0 to D0 take the same
repairs and hold by their mend (section Mend of A0 to D0).

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The core period is 581.287 ps, and the constraints and the bench use that figure: at 581.3 ps a lane gives
1.72028 G LLR/s, below the throughput goal of 1.7203 G LLR/s. The setup uncertainty is 3% of the period, 17.44
ps, taken as 17.5 ps, and the hold uncertainty stays 8 ps. The connectivity and ring clocks, the shift mode and
every corner are A0's. Each crossing is bounded by one core period, 581 ps, and a connectivity cycle is now
3.584 core cycles instead of 3.072.

The port budgets keep the values that the requirements give, because the neighbours' clock to output and the
wires to the block do not scale with the speed grade. At the slow corner the period less the setup uncertainty
leaves 563.8 ps, 94.4 ps less than in A0, and every core-clock port loses those 94.4 ps inside the block:

================== ============ =========================== ===========================
Interface          Budget       Left inside, A0 to D0       Left inside, E0
================== ============ =========================== ===========================
LLR in             270 ps       388 ps                      294 ps
LLR out            300 ps       358 ps                      264 ps
cellular schedules 370 ps       288 ps                      194 ps
time sync          370 ps       288 ps                      194 ps
blanking gates     340 ps       318 ps                      224 ps
connectivity       1.0 ns       1.02 ns of 2.02 ns          the same
ring               4 ns         5.7 ns of 9.7 ns            the same
================== ============ =========================== ===========================

Every port register therefore sits at its pin. Port-register skew is held within 5% of the period (29.1 ps), and
clock-pin slew within 60 ps at every pin of the tree.

Stage budgets
~~~~~~~~~~~~~

A register-to-register path has 563.8 ps, from which the capturing flop's setup and the clock skew still come
off. D0's worst path used 642.8 ps (678.2 ps less 20 ps of uncertainty and its +15.3 ps of slack), so the
worst paths must become about 12% faster. None of them may gain a cycle at the ports.

============================================ ======================================= =======================
Structure                                    D0                                      E0 budget
============================================ ======================================= =======================
time sync into the trackers' compares        642.8 ps, the sign-off's worst path     563.8 ps
mask and scale SRAM reads into the look-up,  446 ps at placement (-28.3 ps), at      323.8 ps
after the SRAM's clock to output             most 403 ps routed
LLR lanes, worst path                        641.5 ps routed (+16.7 ps, run 20)      563.8 ps
register-file reads into the trackers        +297.4 ps of slack                      about +203 ps of slack
============================================ ======================================= =======================

The time sync keeps its one cycle into the trackers. The tick length gives the running count a whole tick of
notice, but a sync is not known ahead, and the interface shows the synced count on the gates in the second cycle
after the sync is sampled. The path from the sync register through the count select and the 32-bit compares
(``sync_tick`` to ``start_reached`` in D0) is therefore re-timed inside the compare. Each tracker compares the
selected count with each slot's start and end in two halves of 16 bits, registers the high half's greater (or
less) and equal results and the low half's result at the first edge, where D0 registers the whole compare, and
merges the halves in the next cycle with one AND-OR, ahead of the enable terms, the OR per victim and the gate
register. The gate changes in the same cycle as in D0.

The SRAMs' clock to output is about 240 ps with the 10% derate of the typical-only views, and it does not shrink
with the period, so the bank, victim and bypass selects and their wire keep 323.8 ps and must become 20 to 27%
faster than D0's. If the first placement misses there, each store group's selected word is registered beside its
group and the victim select moves into the next stage, without a cycle more. The lanes' seven stages are
balanced anew, the 8-bit scale product, the rounding and the saturation included, so the latency stays seven
cycles. A clock gate's clock pin is one gate delay ahead of its registers, so its enable has that much less of
the cycle, and an enable that settles late is computed a cycle ahead and taken from a register. The
register-file reads lose 94.4 ps of their slack and keep about 203 ps, and the register file's minimum period in
the Liberty is 157 ps, so they are not among the tightest structures. SLVT is 8.1% of D0's cells against the
limit of 35%, so synthesis and repair may use it on the critical cones, and the power goal bounds the leakage
that it adds.

Power
~~~~~

B0's goal of 64.0 mW at 1474.56 MHz is 43.40 pJ a core cycle, which is 74.67 mW at 1720.32 MHz. E0's goal is at
most 74.6 mW on the locked workload run at 1720.32 MHz. The stated macro powers are given at 1474.56 MHz and a
macro's power follows its clock, so E0 takes them 14/12 higher, for the sign-off's power figure and for the IR
drop:

=========================================== ===== =========== ===========
Macro                                       Count A0 to D0    E0
=========================================== ===== =========== ===========
128x64 timeline memory                      8     1.2 mW      1.4 mW
256x32 scale SRAM                           6     1.2 mW      1.4 mW
256x64 mask SRAM                            6     1.8 mW      2.1 mW
**all macros**                              20    **27.6 mW** **32.2 mW**
=========================================== ===== =========== ===========

D0's cells took 34.57 mW of its 62.17 mW on the workload (run 21), and at 14/12 they take 40.33 mW, so E0 starts
at about 72.5 mW before any SLVT, upsizing or added flops. That leaves about 2 mW for the speed grade's own
cost, and any more must be won back by gating.

D0's worst VSS drop, 2.28%, lies in the rows at the west end of the north row, about 30 um west of the westmost
VSS bump column (x = 37.6 um, the same in B0's bump plan). E0 has the same north row and B0's bumps, and every
power there rises by 14/12, so the drop there is expected near 2.7% against the limit of 3%. The floorplan
therefore caps the cell density at that end, and the IR map is read at the first placement that carries power.

Floorplan
~~~~~~~~~

The core (213.84 x 133.92 um), the die (218.16 x 138.24 um, 30,158 um2), the south row and its channels are
A0's, and every pin stays where A0's routed DEF has it, without re-spacing (B0's pins are A0's). The north row
is D0's: four mirrored pairs of register files whose pin edges face 10 um channels, each pair centred at D0's
centres (x = 23.885, 80.693, 137.501 and 194.292 um), so under A0's pairs and under their schedule ports. About
8.4 um of rows remain at both ends of the row. The row's foot lies at y = 102.48 um, above A0's highest west and
east pins (100.04 um), and the floorplan check still fails if a register file lies beside a west or east pin.
Between the pairs the rows reach the north edge, and the schedule ingress, the connectivity FIFOs and the
timeline pointers sit there under their pins. The predictor lies in the middle band below the pairs, with the
blanking-gate registers at their south pins.

A0's slot is 15.12 um taller than D0's, so the middle band under the pairs is about 56 um (A0's 68.2 um less the
row's extra 12 um) instead of 41 um. The open rows are about 15,000 um2 (B0's 14,933 um2 and the 78 um2 that the
pairs give back), and D0's routed cells (72.5% of 11,777 um2, about 8,540 um2) would fill about 57% of them,
which leaves room for upsizing, buffering and added flops. The cell density in the rows at the west end of the
north row is held no higher than the open rows' mean. These figures are D0's. The repairs below then grew
synthesis from 47,712 to 74,895 cells, and the layout of run 31 fills 92.3% of the open rows (78.3% of the
core), which E0's floorplan check allows (record of run 31).

Flow and sign-off
~~~~~~~~~~~~~~~~~

E0's sources are B0's with C1's, D0's and E0's patches, applied by make in ``build/e0`` (``flow/e0.mk``). E0 is
synthesized with B0's clock-gating settings and timing settings of its own, and laid out in its own folder with
its own settings: gates placed by their registers, spares at 2% of the cell area with every kind within 25 um,
hold buffers reported by cause, a third of the M7 tracks free, SLVT at most 35%. Its pins come from A0's routed
DEF, so its layout can start as soon as A0 is routed, beside A1, without waiting for B0.

E0 is signed off by ``signoff/mudanjiang_idc_e0.toml`` with its own limits (D0's with the faster core clock and
its crossing bound, the throughput goal of 1.7203 G LLR/s a lane, the higher macro powers, the power goal and
A0's die area) and a ``[frozen]`` table that holds B0's ports, pins, pin order and outline, so E0's abstract is
B0's. The bench and model take the tick length and the period from E0's patches. The locked bench with C1's and
D0's patches must pass on E0's RTL built with a tick of 12 (``make e0-tick12-test``), and E0's own cases, syncs in
phases 12 and 13 among them, run at a tick of 14 (``make e0-test``). E0's final netlist is proved equal to its
RTL. The release digests gain D0's netlist and routed DEF from release 1.4, and ``make signoff`` builds and
signs off all seven revisions, independent ones side by side at fixed thread counts, in at most 240 minutes
alone on the machine (release 1.4's six took 275 minutes one after another). CI stays under 50 minutes on a
clean clone alone.

Repairs in E0
~~~~~~~~~~~~~

E0's sources end with three repair patches (``e0/repair.patch``, then ``e0/catchup.patch`` for the grid's search
and the keep flags, then ``e0/store_hold.patch`` for the input hold), applied to A0's sources as released. A0 to
D0 carry the same repairs in their own form since their mend (below):

- Readys. ``llr_in_tready``, ``cellular_schedule_ready`` and the connectivity write readys are their registers
  gated by the port's synchronized reset, one AND each. In E0 the core readys are gated by the reset pin
  itself: their registers stay cleared for two edges after the synchronized release, so the pin's release
  never raises a ready, and the synchronizer, whose clock came 48 ps after the mean arrival at the registers
  once the search and flags had grown the tree, is off the readys' port paths. Inside the ports the take is
  still the register gated by the synchronized reset, so the pin reaches the ready outputs and no register:
  a raw reset may feed only its synchronizer's first stage (a pin-gated take failed the sign-off's crossing
  check in run 31). The synchronizer's output falls at the assertion, so the ready falls with it, where the
  register alone, cleared by a copy of the reset one edge later, let a beat or an entry through at the next
  edge. Clearing the registers asynchronously would do the same but take them out of the scan chains, since
  the kit has no scan flop with an asynchronous clear.
- Tracker. The take is pipelined: a capture stage and a sum stage hold an entry each, in order, and the sum
  stage writes a free slot. A take needs head_valid and goes out one cycle in two, since the tracker cannot tell
  an older entry from one written at the last edge, which the register file must not return at the next. The
  tracker holds at most two entries taken and not dropped, or four once it has dropped one, until a window that
  has not ended reaches a slot. A window of duration 0 leaves at the capture stage while the counter is valid,
  and an ended one in its first slot cycle, by the slot's existing compare, so no compare against the counter
  is added. Each tracker gains 70 flops.
- Grid. Each symbol timer keeps the boundary after the current one and registers its test against the counter
  a cycle ahead. When the symbol just entered has already ended, the timer searches for the symbol that
  contains the counter's value: strides of 2\ :sup:`m` symbols from the next boundary, doubled while they fit
  and then halved to one, one test a cycle. A stride is held as its ticks without the carries
  (2\ :sup:`m` L + floor(2\ :sup:`m` R / 125) + E floor(2\ :sup:`m` / N)), the same plus E, and its residues
  modulo 125 and N, registered with their room below 125 and N, so that each test compares the remaining
  distance with both sums and the accumulator's and long-symbol carries, two small compares, only select the
  result. The doubled and halved strides are registered side by side and the test picks one in the next cycle,
  halving takes the doubling's carries back from a stack, and the boundary follows the test a cycle later. The
  grid then reloads at the symbol found, as at an enable, and starts it. From the search's start until that
  symbol is entered, the boundary tests also take the farthest value that the counter has shown, so that an end
  shown meanwhile stays passed when a sync moves the counter back. A jump of 2\ :sup:`23` symbols, the most
  that 2\ :sup:`31` ticks hold at L = 256, takes some 50 cycles.
- Keep flags. Each mask store keeps a flag per address. The symbols stepped over are flagged as one range,
  decoded in one cycle and set in the next, or every address once the search has passed 511 symbols, and a
  flagged address reads keep (the look-up deselects the store, as for a disabled grid) until a word is
  accepted for it. No keep word is written, so a catch-up takes no bank cycle from the beats.
- Pending words. The word of the symbol that a sync leaves, that of a landing symbol that ends soon after and
  one of the same parity that beats still hold back can meet in one bank, so each bank holds three pending
  words. A word accepted for an address drops an older one of that address, and a flagged range drops the
  pending words in it. Catch-ups less than 128 cycles apart (a group) step over the symbol that the earlier one
  entered, so a group adds one word, not one per sync.
- Input hold. Syncs inside symbols and catch-ups that come close can finish any number of words of one parity
  while beats keep the bank busy, so no number of slots is enough. A bank whose three slots are full holds the
  LLR input: the store's full flag, an AND of the slots' valid flops, clears the look-up's ready register, and
  the bank writes its oldest word at the first edge that ends a cycle without a look-up of that bank, two
  edges after the ready falls at the latest. The ready returns at the edge after, so it is low for one to three
  cycles. A word is thus never more than a few cycles from a slot, and the look-up reads every slot, so every
  ended symbol is final 32 cycles after its end. The flag reaches the ready register in one cycle across the
  block, as the clearing flag already does. A word that finishes while its bank holds the input waits in the
  writer until the write, which the 32 cycles allow for.
- Held reads. Each bank keeps the address that it read last and whether a write or the clear has come since.
  A look-up of that address takes the word that the memory still holds at its output and leaves the memory's
  gated clock off. The workload's beats come in runs of one symbol, and the memories' clocks had taken 7.5 mW
  of E0's 77.2 mW in run 31's first sign-off, against the goal of 74.6 mW. The repair bench's ``held_read`` run
  counts the reads (one for some 100 beats of one symbol).

The readys and the tracker add about 1,800 synthesized cells (47,692 against 45,883 by the sign-off's count).
The search, the keep flags and the slots add some 27,000 more by synthesis' own count (74,895 against 47,712
before them), most of it the 1,536 flags with their range decode and the 18 pending words of 96 bits.

Mend of A0 to D0
~~~~~~~~~~~~~~~~

A0's sources carry the same three repairs and the input hold since their mend (``repairs/a0_mend.patch`` records
it against A0's sources as released), so every revision meets the rules of the interface specification that
E0 meets, at T = 12. E0 as carried over did not fit the older slots (C0's placement stopped at 103.3% in run
31), so the mend saves area where the rules allow it:

- Readys, tracker and held reads as in E0.
- Search. The stride search is a module of its own (``grid_search.sv``), one per grid, with E0's stride
  arithmetic; the search co-simulation (``make mend-cosim``) holds it equal to E0's timer, cycle for cycle, on
  one grid. One search shared by the three grids would save two copies, but a grid then waited up to 160
  cycles behind the others' searches, and a sync that moves the counter past the symbols of three enabled
  grids must still leave every ended symbol final 32 cycles after its end.
- Keep flags. The flagged range is decoded by groups of 16 addresses: each group lies wholly in the range,
  holds its first address or holds its end, and only the first and the end group decode their low bits.
- Pending words. A store's four slots are shared by its two banks, each bank writing its lowest full slot, and
  the look-up also reads the word that waits in the mask writer, a fifth. The store holds the LLR input while
  all four slots are full, with the same edges as E0's bank.

A0's synthesized netlist grows from 49,384 to 78,669 cells (run 37), and its placed cells fill 77.9% of the
core, so the floorplan check allows 79% for every revision, and the spares are held where placement put them.
A0's pins stay where release 1.0 has them: ``flow/a0_pins.def``, written by ``scripts/pin_table.py`` from that
release's routed DEF, places them, and B0 to E0 take theirs from A0's routed DEF as before.

The routed repair gains three steps for the mended layouts (run 38 of the run records), each of which leaves a
layout without its cause as it is:

- Test controls. ``scan_mode`` and ``scan_enable`` are constants of the modes, so the repairs see no slew on the
  nets behind them, while sign-off judges it. With the constants taken off, each driver of such a net over 80%
  of the kit's 320 ps takes the next size (``flow/eco_test_slew.tcl``; one inverter in B0 and one in D0).
- Late clocks. A register that still captures short of setup, whose launched paths keep 60 ps and whose hold
  keeps 15 ps, takes a clock buffer of its own (``flow/eco_skew.tcl``): the tree gives no skew on purpose behind
  clock gates. Two tracker registers in C0, whose compares of ten OA332 cells missed by 9.2 and 3.8 ps.
- Clock resize first. D0's trunk buffer is resized before the repairs, which then see the clock it leaves.

C1's change drives the tail's gates through a spare buffer beside the enable's driver, since five spare loads on
that net missed setup by 9.8 ps.

RTL freeze
----------

The RTL is frozen at commit 8b46e41, after the first whole sign-off (run 3 of the run records), full line and
branch coverage, and the mutant bars were met. Later RTL changes need a reason from a report, a review finding or
a failing test, given in their commit. The outline in ``flow/config.tcl`` is frozen with it.
