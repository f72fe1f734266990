Mudanjiang-IDC integration notes
================================

Mudanjiang-IDC is placed in the chip as one hard block, top module ``mudanjiang_idc``, in ASAP7. The die is
218.16 x 138.24 um with the core 2.16 um inside it on every side. The block holds its 20 SRAMs, routes its signals
on M1 to M7, carries its supply on M8 and M9, and has its pins on the die edge. Its cells, taps included, and
SRAMs cover 78.7% of A0's core (run 41). Figures come from the layouts of release 1.6 unless another release or
run is named. Sign-off figures (power, IR drop, timing) are those of run 39 of the run records for A0 and B0 and
of run 40 for A1, C0, C1, D0 and E0. Layout and view figures are those of run 41, a build of commit 28fa6cb from a
clean checkout by CI, whose release check found all 20 released netlists and DEFs equal to release 1.6's, followed
by ``make handoff``, the hold buffers by cause and A1's own checks on that build.

Release 1.6 lays A0 to D0 out anew with the mend of their sources (runs 38 to 40), and keeps E0's layout of run
35. Pins, pin order, outlines, clocks, budgets and test ports stay as below, and the 19 scan chains have new
lengths. Power on the workload rises with the mend: A0 and A1 78.46 mW, B0 to D0 60.13 to 60.39 mW against the
goal of 64.0 mW. A figure below that names a run before 35 describes the layout of that run and was not
measured again on release 1.6's layouts. C0's and C1's hold at FF is +0.09 and +0.08 ps in the block's own
sign-off (run 40), which leaves no margin for a top whose flat timing reads the block's hold paths worse.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty
8 ps. Insertion delay is the network latency from the clock pin to the register clock pins at SS on the rising
edge, without derates, as ``make views`` reports it for A0 (run 41).

==================== =========== ================ ===================== ==================================
Clock pin            Period      Pin              Insertion delay at SS Domain
==================== =========== ================ ===================== ==================================
``core_clk``         678.168 ps  south, x 102.9   189 to 215 ps         everything not listed below
``connectivity_clk`` 2083.333 ps north, x 196.4   90 to 103 ps          write side of the connectivity FIFOs
``ring_clk``         10 ns       south, x 130.9   92 to 102 ps          ring node, ring side of its FIFOs
==================== =========== ================ ===================== ==================================

The timing models carry the insertion delay in their arcs, so a top that times the block through them needs no
latency of its own for the block's clocks. In the ``shift`` mode all three clocks run at 10 ns.

Each reset is active low, asserted asynchronously and released through a two-stage synchronizer in every domain
that it reaches. A reset must be held for at least four cycles of its own clock, and every clock that it reaches
must run while the reset is held and for at least four of its own cycles after the release before the logic
behind it is used. The reset pins are timed only up to their synchronizers, with a maximum delay of one core
period (678 ps) and no hold check.

======================== ================ ========== =============================================
Reset pin                Pin              Minimum    Clears
======================== ================ ========== =============================================
``core_reset_n``         south, x 115.6   2.8 ns     core domain, timelines, sample counter
``connectivity_reset_n`` north, x 198.4   8.4 ns     connectivity FIFOs on both sides
``ring_reset_n``         south, x 130.8   40 ns      ring node, ring FIFOs, register bridge requests
======================== ================ ========== =============================================

The full effect of each reset is given in the interface specification, section Clocks and resets. After a core
reset ``llr_in_tready`` stays low for at most 264 core cycles while the mask stores are cleared.

Shifting writes every register and SRAM at random, and only the three resets together return the block to a
known state. Scan mode is left in this order:

1. ``scan_enable`` and ``scan_mode`` are brought low.
2. ``core_reset_n``, ``connectivity_reset_n`` and ``ring_reset_n`` are asserted together, with all three clocks
   running, each for at least its minimum length.
3. The resets are released, and each clock runs at least four of its cycles before its domain is used.
4. The LLR input is used once ``llr_in_tready`` is high.

Pins and port budgets
---------------------

Pins are placed by ``flow/floorplan.tcl`` from the sides in ``flow/config.tcl``. West and east pins are on M4
(84 x 24 nm), north and south pins on M5 (24 x 84 nm), all on the die edge. The spans below are pin centres in
um from the south-west corner of the die.

======================== ===== ======================= ===== ============ =========
Interface                Pins  Side and span           Layer Clock        Budget
======================== ===== ======================= ===== ============ =========
LLR in                   377   west, y 51.0 to 96.6    M4    core         270 ps
LLR out                  376   east, y 49.6 to 100.0   M4    core         300 ps
cellular schedules       264   north, x 11.0 to 100.3  M5    core         370 ps
time sync                33    north, x 100.4 to 117.8 M5    core         370 ps
connectivity schedules   264   north, x 117.9 to 196.3 M5    connectivity 1.0 ns
connectivity clock/reset 2     north, x 196.4 to 198.4 M5
test                     40    south, x 4.4 to 61.1    M5    each chain's 40% of period
blanking gates           4     south, x 97.8 to 98.1   M5    core         340 ps
core clock/reset         2     south, x 102.9 to 115.6 M5
ring clock/reset         2     south, x 130.8 to 130.9 M5
ring flits               102   south, x 181.2 to 207.2 M5    ring         4 ns
======================== ===== ======================= ===== ============ =========

A budget is the time that the top may use outside the block, in both directions, counted from the mean clock
arrival at the block's registers. The constraints take that mean as the register nearest it (the reference pin of
each port delay). The port skew, the spread of those registers about the mean, is 6.0 ps on ``core_clk`` in the
``func`` mode at SS against a limit of 34 ps (5% of the core period) in run 39's sign-off of A0. On release 1.0's
layout it was at most 6.0 ps at any corner in either mode (run 8), and the other corners were not read again.
Every input is specified as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF. In the ``shift``
mode every functional port has 4 ns and the test ports 40% of 10 ns.

Hold at FF is met inside the block by hold buffers, which ``make hold-causes`` sorts by the worst hold path
through each. A0 has 2,191 (174.6 um2): 1,565 on paths from the port inputs, 617 at SRAM pins, 3 before port
outputs, 4 on scan paths and 2 between registers (run 41).

M7 tracks left to the top
-------------------------

The top routes its modem-to-RF feedthroughs across the block on M7. The block keeps a third of the M7 tracks
free over its full height, in north-south stripes that ``flow/floorplan.tcl`` blocks on the router's track grid
(``m7_period_tracks`` and ``m7_reserved_tracks`` in ``flow/config.tcl``). M7 has 3,409 vertical tracks at a
pitch of 64 nm, the first at x = 0.016 um. Every 90 tracks (5.76 um), the first 30 (1.92 um) are reserved:
38 stripes, the first from x = 0 to 1.904 um and the last from x = 213.104 to 215.024 um, 1,140 tracks in all.
The power via stacks from M5 to M8 stand between the stripes.

=============================================== ====================== ======================
Where counted                                   Free over full height  Reserved tracks free
=============================================== ====================== ======================
routed layout, layout check (run 41)            1,933 of 3,409         1,140 of 1,140
abstract LEF, ``make views`` (run 41)           1,343 of 3,409         1,140 of 1,140
=============================================== ====================== ======================

The abstract grows the block's own M7 shapes by its bloat, so it leaves fewer free tracks than the layout, but
every reserved track stays open. M8 and M9 carry the block's supply over the whole block and no signal of the
top.

Supply
------

The grid is built by ``flow/pdn.tcl``: M1 and M2 rails, M5 strap pairs between the M7 stripes, M6 straps on a
5.4 um pitch, via stacks of at most seven cut rows from M5 to M8 at the M8 crossings, and a mesh of 1.6 um straps
on M8 (horizontal, 10.8 um pitch) and M9 (vertical, 11.52 um pitch). The SRAMs' M4 rails are joined by M5
straps over each macro.

The supply pins are the M9 straps: 18 for ``VDD`` and 18 for ``VSS``, 1.6 um wide and alternating 5.76 um apart,
from y = 2.151 to 136.089 um. The first ``VDD`` strap is centred at x = 8.784 um and the first ``VSS`` strap at
x = 14.544 um. The chip connects to these straps from above.

Static IR drop was analysed with bumps modelled as 16 um pads on the M9 straps, each rail on a grid of at most
50 um (15 bumps a rail over the core, the ``VSS`` grid offset by half a pitch from the ``VDD`` grid). The feed
points are the ``[power]`` sources of ``signoff/mudanjiang_idc.toml``, written by ``scripts/power_sources.py``. On
A0's layout of run 41 the script finds 15 bumps a rail, with 130 feed points on ``VDD`` and 135 on ``VSS``. The
drop inside the block is 1.79% of the supply on ``VDD`` and 2.27% on ``VSS`` (run 39's sign-off, estimates), so
the block uses that much of the specification's limit of 3% a rail. The drops of the levels add, so the chip's
bumps, package and grid up to the block's pads may use at most 1.21% on ``VDD`` and 0.73% on ``VSS``. The block's
figures hold only where its straps are fed at least as densely as modelled. Power on the sustained workload is
78.46 mW (run 39's sign-off, an estimate). On release 1.0's layout it was 71.2 mW, 35.9 mW of it in the SRAMs (run
8), and the share of the SRAMs was not read again.

SRAMs and estimates
-------------------

========================= ===== ============= ==================================================
Macro                     Count Size (um)     Use, power stated for the drop analysis
========================= ===== ============= ==================================================
``fakeram7_128x64``       8     16.72 x 21.6  timelines, 1.2 mW each
``fakeram_256x64``        6     16.72 x 42.0  mask stores, 1.8 mW each
``fakeram7_256x32``       6     8.36 x 42.0   scale stores, 1.2 mW each
========================= ===== ============= ==================================================

The SRAMs' LEF and Liberty are the kit's. The Liberty is typical only and serves every corner, so the
constraints derate the SRAM cells by 10% (twice the OCV of other cells). Their simulation models are the
project's own, in ``tb/macros/``. The kit has no layout of them: the block's GDS holds each SRAM as an empty
cell, which the chip's stream-out must fill with the memory's own layout.

These figures rest on the SRAM views and are estimates: every timing figure of a path through an SRAM, the
power, and the static IR drop, which adds the stated SRAM powers (27.6 mW for the twenty) to the analysed
power. Every functional port meets a register placed at the block's edge (implementation plan, section Timing
budgets), so the port arcs of the timing models pass no SRAM and do not rest on its view.

Scan and test
-------------

Scan is full: every flop except the synchronizers' first stages and the reset synchronizers is an ``SDFHx1``
scan flop, the spare flops included. ``flow/scan.tcl`` swaps the flops after the floorplan, stitches the chains
by location after placement and orders them again leaf by leaf once the clock tree is built. Each stitching
writes the chains with their clocks, lengths and end flops to ``scan_chains.txt`` beside its database. Chains
never mix clocks.

======== ==================== ============== ======================================
Chains   Clock                Flops a chain  Output against input
======== ==================== ============== ======================================
0 to 15  ``core_clk``         914 or 915     inverted on the chains of 915
16, 17   ``connectivity_clk`` 534            true
18       ``ring_clk``         277            inverted
======== ==================== ============== ======================================

The lengths are those of A0 in run 41, 15,977 scan flops in all, with the chains of 915 flops on the odd numbers.
``SDFHx1`` has only an inverted output, so each flop inverts, and a chain of odd length returns its pattern
inverted. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

In test mode ``scan_mode`` is held at 1, which hands every reset to its pin past the synchronizers, and
``scan_enable`` selects shift. The clock gates pass the clock while ``scan_enable`` is high. The shift mode
runs all three clocks at 10 ns. ``scripts/scan_chains.py`` traces the chains through a netlist, and
``make scan-shift`` shifts a pattern through all 19 in simulation. In run 41 the trace of A0's routed netlist,
whose cells and connections are those of the hand-off netlist, found 19 chains with 15,977 scan flops and no
structural fault, and the pattern came through every chain intact in 1,115 shift cycles.

Hand-off views
--------------

``make views`` writes the views of one revision's routed database into ``build/views/REV/``, reads each of them
back in OpenROAD's timer (OpenSTA) and checks them. The database folder and the revision are ``VIEWS_DB`` and
``VIEWS_REV`` (``build/flow/final`` and ``a0`` by default), for example
``make views VIEWS_REV=a1 VIEWS_DB=build/a1/change_2/final``. ``make handoff`` writes the views of all seven
revisions, three at a time, and runs the three slot checks, and ``make signoff`` ends with it.
``make views-bad`` feeds the checks a bad copy of each view and fails unless every one is refused.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Read back
   * - ``mudanjiang_idc.lef``
     - abstract with the M9 supply pins and the M7 stripes left open
     - with the models in a wrapper: size, pins, free M7 tracks
   * - ``mudanjiang_idc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the ``func`` mode at each corner, each written in a session of its own
     - in the wrapper: port timing against the routed database
   * - ``mudanjiang_idc.v``
     - netlist without fill and tap cells
     - linked with the kit's Liberty
   * - ``mudanjiang_idc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner
     - onto the netlist, every driver checked
   * - ``mudanjiang_idc_func.sdc``, ``_shift.sdc``
     - constraints of each mode, port delays resolved to reference pins
     - applied to the netlist, no object unmatched
   * - ``mudanjiang_idc.gds``
     - copy of the routed layout's GDS
     - top cell and outline

The kit has one extraction rules file with a single process model, so the three SPEF files hold the same
parasitics. The models are written from a copy of the functional constraints without ``set_driving_cell``,
which would otherwise be counted into every arc, and they leave out path exceptions with ``-through`` or
``-to``, which are all inside the block. The abstract is written with the M7 stripes' routing blockages taken
out, which it would otherwise turn into obstructions.

Results of ``make views`` on A0's layout in run 41, which took 126 s with four threads beside two other
revisions' views (``make handoff``, 368 s for all seven):

====================================== =============================================================
Check                                  Result
====================================== =============================================================
netlist                                90,009 instances (89,989 cells and 20 SRAMs) of 246 masters,
                                       1,466 ports, every master with a Liberty cell
parasitics, each corner                every driver annotated but 2,219 open outputs and 97 outputs
                                       without a load, which the router leaves unrouted; no net
                                       unmatched
constraints, ``func`` and ``shift``    no object unmatched
abstract                               218.16 x 138.24 um, 1,466 signal pins, 1,343 M7 tracks free
models against the routed database     21 figures (7 ports, 3 corners), at most 0.20 ps apart
GDS                                    top cell ``mudanjiang_idc``, 218.16 x 138.24 um
====================================== =============================================================

The ports are compared on the same terms on both sides: ideal clock and input edges, 5% OCV, no uncertainty
and 5 fF on each output. The tolerance is 5 ps.

============================================= ============= ========== ========== ===========
Port (SS)                                     Figure        Block (ps) Model (ps) Netlist (ps)
============================================= ============= ========== ========== ===========
``llr_in_tvalid``                             setup         134.03     134.03     133.24
``llr_out_tvalid``                            clock to out  455.30     455.50     455.32
``cellular_schedule_valid[0]``                setup         2.57       2.57       2.53
``connectivity_schedule_valid[0]``            setup         314.09     314.09     314.13
``blank_gate[0]``                             clock to out  396.58     396.62     396.60
``ring_in_valid``                             setup         639.02     639.02     638.33
``ring_out_valid``                            clock to out  326.76     326.77     326.76
============================================= ============= ========== ========== ===========

At TT and FF (ps):

============================================= ============= ========== ========== ========== ==========
Port                                          Figure        TT block   TT model   FF block   FF model
============================================= ============= ========== ========== ========== ==========
``llr_in_tvalid``                             setup         88.16      88.16      63.45      63.45
``llr_out_tvalid``                            clock to out  318.77     318.83     242.88     242.93
``cellular_schedule_valid[0]``                setup         -9.75      -9.75      -16.36     -16.36
``connectivity_schedule_valid[0]``            setup         209.68     209.68     155.37     155.37
``blank_gate[0]``                             clock to out  284.01     283.93     221.59     221.57
``ring_in_valid``                             setup         419.13     419.13     298.09     298.10
``ring_out_valid``                            clock to out  225.30     225.18     168.53     168.46
============================================= ============= ========== ========== ========== ==========

The netlist column is the hand-off netlist timed by OpenSTA with the kit's Liberty and the SPEF. It agrees with
the model within 0.79 ps at every port. Release 1.0's netlist read ``ring_in_valid`` 11.9 ps faster than its
model, through ``OA332`` cells whose inputs A2 and A3 share one net (run 8); release 1.6's shows no such gap.

The models also carry a minimum period on ``core_clk`` for the paths inside the block. At SS it is 672.9 ps for
A0 and A1, 670.9 ps for B0, 677.8 ps for C0 and C1 and 677.4 ps for D0 (run 41), against the period of 678.168
ps. What these leave of the period equals the flow's own setup slack at SS (A0: 5.2 ps) and is less than the
sign-off reads (A0: +12.7 ps, run 39), so a top that checks the minimum period sees the flow's margin.

Revision A1
-----------

A1 is a metal-only change of the A0 layout. It adds and moves no cell and keeps every layer below M1, so the
outline, pins, M7 stripes and supply grid above stay as they are. The differences that firmware sees are
specified in the interface specification, section Revisions:

================================= =============================== =====================================
Behaviour                         A0                              A1
================================= =============================== =====================================
connectivity window end           inclusive: a window ending on   exclusive: a window ending on a
                                  a symbol boundary also marks    symbol boundary no longer marks that
                                  the symbol that starts there    symbol
``STATUS`` bit 2                  reserved, reads 0               ``late_schedule``: sticky, set while
                                                                  an entry waits at a full timeline,
                                                                  cleared by writing 1 and by a core
                                                                  reset
``ID``                            0x1DC01C00 (``LANES`` 28,       the same value as A0
                                  revision 0)
================================= =============================== =====================================

These are the only differences that firmware sees. ``ID`` reads the same value on both revisions, so firmware
cannot tell them apart by reading it.

A1 is built in two steps on A0's routed database, change 1 alone and both changes. Release 1.6 makes both
changes anew on the mended A0, and run 40 signed off each step with every check passed. The frozen checks found
no change to the ports, placement, base layers, clock tree, pins, pin order or outline, and no cell moved or
resized. Each step was proved equivalent to its changed RTL. The A1 views are written from the database with
both changes by ``make views VIEWS_REV=a1 VIEWS_DB=build/a1/change_2/final``, and every read-back of the
hand-off views passed on them (run 41). The figures below are those of both changes in run 41 unless a step or
another run is named.

============================= =================================================================================
Item                          A1 (run 41)
============================= =================================================================================
spare cells taken             71 of 2,457: 4 tie-lows (change 1), 66 gates and one scan flop in 15 clusters
                              (change 2)
nets routed again             4 (change 1) and 137 (change 2), no router violation
XOR against A0, base layers   16 layers and the 20 SRAM placements, no difference, for each step
XOR against A0, metal         differences on M2 to M5 and V1 to V4 (change 1), on M2 to M7 and V1 to V6 (both
                              changes), none on M1, V7, M8 or M9
free M7 tracks, layout check  1,930 of 3,409 (1,933 with change 1 alone), all 1,140 reserved tracks free
free M7 tracks, abstract LEF  1,342 of 3,409, all 1,140 reserved tracks free
static IR drop                1.79% on ``VDD`` and 2.27% on ``VSS`` with both changes, 2.27% on the worse rail
                              with change 1 alone (run 40's sign-offs, estimates)
power on the workload         78.46 mW for each step (run 40's sign-offs, estimate)
own checks                    SLVT 11.1% of cells, clock-pin slew at most 53.6 ps (SS), utilization 78.7%, as
                              A0, for each step
hand-off netlist              90,009 instances of 246 masters, 2,153 open outputs, 97 outputs without a load
views run time                126 s with four threads
============================= =================================================================================

Change 2 adds 105 M7 shapes, which close 3 of the tracks that A0 leaves free over the full height. None of them
lies in a reserved stripe, so the top's feedthroughs find the same M7 tracks over both revisions. The static drop
and the power are A0's to within 0.01 points and 0.01 mW (runs 39 and 40), so the supply budget of the chip given
above holds for A1 as well. The 66 gates and four tie-lows that A1 takes no longer count as open outputs (the
flag flop already drove its scan chain), and the four tie-highs that change 1 cuts from their carry nets now do.

The clock tree is A0's. The insertion delays that the A1 views report differ from A0's by at most 0.08 ps at
every corner, so the clock table above holds for both revisions. The flag flop already sat on scan chain 4, 292
flops from ``scan_in[4]``, so the chains keep their lengths, and run 41 traced all 19 on the A1 netlist (15,977
scan flops) and shifted a pattern through each intact.

The ports of the A1 views are compared on the same terms as A0's (SS):

============================================= ============= ========== ========== ===========
Port (SS)                                     Figure        Block (ps) Model (ps) Netlist (ps)
============================================= ============= ========== ========== ===========
``llr_in_tvalid``                             setup         134.01     134.01     133.22
``llr_out_tvalid``                            clock to out  455.32     455.52     455.35
``cellular_schedule_valid[0]``                setup         2.55       2.55       2.51
``connectivity_schedule_valid[0]``            setup         314.05     314.05     314.09
``blank_gate[0]``                             clock to out  396.63     396.67     396.65
``ring_in_valid``                             setup         639.02     639.02     638.33
``ring_out_valid``                            clock to out  326.76     326.77     326.76
============================================= ============= ========== ========== ===========

Every figure at every corner lies within 0.05 ps of A0's. The models are within 0.20 ps of the block and the
netlist within 0.79 ps of the model, as on A0.

Revision B0
-----------

B0 is a full-mask revision for a chip that reuses A0's slot. It behaves as A1 at every port and register
(interface specification, section Revisions), and ``ID`` reads the same value. Its layout is new, but it keeps
A0's outline, pins in the same places and order, M7 reservation, supply straps and bump positions, so its
abstract drops in where A0's was. The figures below are those of run 41 and its views (``make views
VIEWS_REV=b0 VIEWS_DB=build/b0/final``) unless another run is named.

============================= =================================================================================
Item                          B0
============================= =================================================================================
abstract against A0's         ``make views-slot``: same size, 1,466 signal pins in A0's order with the same
                              shapes, the same supply pins, all 1,140 reserved M7 tracks open in both; the
                              obstructions on M2 to M7 and the threshold-voltage layers follow B0's own
                              wiring
free M7 tracks, abstract LEF  1,372 of 3,409 (A0: 1,343), all 1,140 reserved tracks free
free M7 tracks, layout check  1,873 of 3,409 (A0: 1,933)
utilization                   75.2% of the core with taps and SRAMs (A0: 78.7%)
bump positions                the same feed points as A0 (``scripts/power_sources.py`` on B0's layout)
clock gating                  374 gates of ``ICGx2_ASAP7_75t_L`` on ``core_clk`` for 9,239 of its 14,649
                              registers; each gate's test enable is ``scan_enable``
insertion delay, ``core_clk`` 212 to 233 ps at SS for gated registers and 218 to 233 ps for the others (A0: 207
                              to 219 ps, ``make b0-latency``)
static IR drop                VDD 1.57%, VSS 2.03% (run 39's sign-off, estimates), so the chip may use at most
                              1.43% on ``VDD`` and 0.97% on ``VSS`` above the block's pads
power on the workload         60.15 mW (A0: 78.46 mW), run 39's sign-offs (estimate); on release 1.1's layout
                              61.5 mW, 33.9 mW of it in cells (run 11)
hold buffers at FF            2,685 (A0: 2,191): 1,611 on paths from port inputs, 970 at SRAM pins, 38 on scan
                              paths, 62 between registers and 4 before port outputs
hand-off netlist              77,698 instances of 248 masters
views run time                122 s with four threads
============================= =================================================================================

A top that was timed with A0's views and that crosses the block only on the reserved M7 tracks and with the M8
and M9 straps needs no change of floorplan or routing for B0. The port figures move by up to 58 ps, so the top
is timed again with B0's views. The models are within 0.42 ps of the block at every port and corner. Gated
registers count into the mean arrival as the others do, and the registers at the ports stay within 10.8 ps of
it (run 39's sign-off).

============================================= ============= ========== ========== ==========
Port (SS)                                     Figure        A0 (ps)    B0 (ps)    B0 model
============================================= ============= ========== ========== ==========
``llr_in_tvalid``                             setup         134.03     128.37     128.37
``llr_out_tvalid``                            clock to out  455.30     482.49     482.91
``cellular_schedule_valid[0]``                setup         2.57       9.24       9.24
``connectivity_schedule_valid[0]``            setup         314.09     372.50     372.50
``blank_gate[0]``                             clock to out  396.58     444.57     444.97
``ring_in_valid``                             setup         639.02     653.43     653.45
``ring_out_valid``                            clock to out  326.76     323.24     323.66
============================================= ============= ========== ========== ==========

Scan has A0's 19 chains on the same clocks, with every gate open while ``scan_enable`` is high, so shift needs
no other control. B0's own stitching gives 15 core chains of 914 flops and one of 915, 15,970 scan flops in all.
Run 41 shifted a pattern through each chain of B0's final netlist intact. Power and the static drop rest on the
SRAMs' typical views and are estimates.

Revision C0
-----------

C0 is B0's RTL and gating in a smaller layout, for a chip whose top gives the block a lower slot. It behaves as
B0 at every port and register (interface specification, section Revisions). The figures below are those of run
41 and its views (``make views VIEWS_REV=c0 VIEWS_DB=build/c0/final``) unless another run is named.

============================= =================================================================================
Item                          C0
============================= =================================================================================
outline                       die 218.16 x 123.12 um (26,859.9 um2, 10.9% under A0's 30,158), core 213.84 x
                              118.80 um 2.16 um inside it on every side
north pins                    A0's x positions and order, 15.12 um lower with the edge (y = 123.078 um)
south pins                    A0's places, shapes and order
west and east pins            A0's order and shapes, spread evenly on the M4 tracks between y = 45.324 and
                              98.220 um, 0.096 or 0.144 um apart (2.93 tracks a pin on the west, 2.94 on the
                              east)
supply pins                   18 M9 straps a rail at B0's x positions, from y = 2.151 to 120.969 um
free M7 tracks, abstract LEF  1,304 of 3,409 (B0: 1,372), all 1,140 reserved tracks free
free M7 tracks, layout check  1,635 of 3,409 (B0: 1,873)
utilization                   84.1% of the core with taps and SRAMs (B0: 75.2%)
bumps for the drop analysis   15 a rail on a grid of at most 50 um, as A0's, over the lower core
static IR drop                VDD 1.49%, VSS 2.28% (B0: 1.57% and 2.03%; runs 40 and 39, estimates), so the chip
                              may use at most 1.51% on ``VDD`` and 0.72% on ``VSS`` above the block's pads
power on the workload         60.13 mW (B0: 60.15 mW), runs 40 and 39 (estimate); on run 15's layout 61.6 mW,
                              34.0 mW of it in cells
clock gating                  B0's 374 gates and 20 copies placed by their registers, no register more than
                              31.3 um from its gate (one gate over 30 um); each gate's test enable is
                              ``scan_enable``
insertion delay, ``core_clk`` 210 to 238 ps at SS for gated registers and 212 to 263 ps for the others
                              (``make c0-latency``)
hold buffers at FF            1,764 (B0: 2,685): 1,114 on paths from port inputs and 650 at SRAM pins
hand-off netlist              76,550 instances of 236 masters
views run time                117 s with four threads
============================= =================================================================================

The top's north and south wiring is A0's, with the north pins lower by the 15.12 um that the die lost. The west
and east pins keep A0's order at a new spacing, so the top's LLR buses are routed again to the new pin
positions. The port figures move by up to 61 ps from B0's. The models are within 0.71 ps of the block at every
port and corner.

============================================= ============= ========== ========== ==========
Port (SS)                                     Figure        B0 (ps)    C0 (ps)    C0 model
============================================= ============= ========== ========== ==========
``llr_in_tvalid``                             setup         128.37     132.09     132.09
``llr_out_tvalid``                            clock to out  482.49     543.81     543.94
``cellular_schedule_valid[0]``                setup         9.24       -13.56     -13.57
``connectivity_schedule_valid[0]``            setup         372.50     421.20     421.20
``blank_gate[0]``                             clock to out  444.57     468.88     469.08
``ring_in_valid``                             setup         653.43     604.28     604.30
``ring_out_valid``                            clock to out  323.24     309.10     309.46
============================================= ============= ========== ========== ==========

Scan has B0's 19 chains on the same clocks, every gate and gate copy open while ``scan_enable`` is high. C0's
own stitching gives four core chains of 912 flops and 12 of 913, 15,949 scan flops in all. Run 41 shifted a
pattern through each chain of C0's final netlist intact. Power and the static drop rest on the SRAMs'
typical views and are estimates.


Revision C1
-----------

C1 is a metal-only change of C0 that adds the GNSS tail (interface specification, sections GNSS tail and
Revisions). Its base layers are C0's, so it drops into C0's slot with C0's outline, pins, supply straps and
bumps; only the metal above M1 differs. The figures below are those of run 41 and its views (``make views
VIEWS_REV=c1 VIEWS_DB=build/c1/final``) unless another run is named.

============================= =================================================================================
Item                          C1
============================= =================================================================================
outline, pins, supply pins    C0's, unchanged (base-layer XOR against C0's GDS: no difference)
free M7 tracks, abstract LEF  1,304 of 3,409 (C0: 1,304), all 1,140 reserved tracks free
free M7 tracks, layout check  1,628 of 3,409 (C0: 1,635)
utilization                   84.1% of the core, as C0
port timing                   C0's within 0.08 ps at every port of the views' check (SS, TT, FF), the models
                              within 0.69 ps of the block; ``blank_gate[3]`` leaves the same register through
                              the same output buffer (run 18)
static IR drop, power         C0's: VDD 1.49%, VSS 2.28%, 60.14 mW (run 40)
hand-off netlist              76,550 instances of 236 masters, as C0 (47 spare cells now in use, nine of them
                              flops)
views run time                118 s with four threads
============================= =================================================================================

For the firmware, ``GATE_CONFIG[3]`` (offset 0x10C) gains ``tail`` in bits 15:12, read-write, reset 0. With 0
the block behaves as C0, so C0's software runs unchanged. The field is the guard in sample ticks of
122.88 MHz (8.14 ns each), 0 to 15, that ``blank_gate[3]`` stays high after each window while the power
amplifier ramps down: choose the smallest g for which g x 8.14 ns covers the board's ramp-down time plus the GNSS
front end's settling time, measured at the antenna port. Bits 15:12 of ``GATE_CONFIG[0]`` to ``[2]`` stay
reserved and read 0. A write takes effect from the next window end, so it may be made at any time, and a core
reset clears it, so it is written again after every core reset. The tail follows the GNSS gate's own enable
and class settings: windows that do not raise the GNSS gate start no tail.

For the top nothing changes: the ports, their budgets and the power figures are C0's within the sign-off's
accuracy (run 40: 60.14 mW on the locked workload, C0 60.13 mW), and the clock tree, scan chains and test ports
are C0's. The nine spare flops now in use stay in their chains, so every chain keeps its length and order (run
41 shifted C0's chain lengths through C1's netlist intact); the test patterns are generated again for C1's
netlist, whose logic differs.

Revision D0
-----------

D0 is a full-mask revision for the second chip that carries C1's function into a new layout of C0's slot, with
the eight timelines in two-port register files (interface specification, sections Schedule ports and timelines,
Memory views and Revisions). The figures below are those of run 41 and of D0's views (``make views
VIEWS_REV=d0 VIEWS_DB=build/d0/final``) unless another run is named.

============================= =================================================================================
Item                          D0
============================= =================================================================================
outline, pins, supply pins    C0's: die 218.16 x 123.12 um, every pin at C0's place and in C0's order, C0's
                              supply straps (``make views-slot-d0`` against C0's abstract, and the sign-off's
                              frozen check against C0's routed DEF)
free M7 tracks, abstract LEF  1,270 of 3,409 (C0: 1,304), all 1,140 reserved tracks free
free M7 tracks, layout check  1,455 of 3,409 (C0: 1,635)
utilization                   82.1% of the core with taps and SRAMs (C0: 84.1%)
timeline memories             ``fakeregfile_128x64``, 8.36 x 33.6 um, in four pairs along the north edge, each
                              1.2 mW for the drop analysis; write-mask pins tied high
static IR drop                VDD 1.99%, VSS 2.11% (C1: 1.49% and 2.28%; run 40, estimates), so the chip may use
                              at most 1.01% on ``VDD`` and 0.89% on ``VSS`` above the block's pads
power on the workload         60.39 mW (C1: 60.14 mW), run 40 (estimate); on run 20's layout 62.2 mW, 34.6 mW of
                              it in cells (run 21)
hold buffers at FF            2,239 (C0: 1,764): 1,315 on paths from port inputs, 470 at SRAM pins, 440 at
                              register-file pins, 6 on scan paths, 3 between registers and 5 before port outputs
hand-off netlist              77,843 instances of 244 masters
views run time                115 s with four threads
============================= =================================================================================

For the top, the abstract is C0's, so D0 drops into C0's slot with C0's pins, straps and bumps. The port timing
follows D0's own placement and clock tree, and differs from C1's by up to 38 ps at the core ports, 56 ps at the
connectivity input and 17 ps at the ring input. The models are within 0.46 ps of the block at every port and
corner.

============================================= ============= ========== ========== ==========
Port (SS)                                     Figure        C1 (ps)    D0 (ps)    D0 model
============================================= ============= ========== ========== ==========
``llr_in_tvalid``                             setup         132.09     125.54     125.58
``llr_out_tvalid``                            clock to out  543.89     505.75     506.03
``cellular_schedule_valid[0]``                setup         -13.57     -34.43     -34.43
``connectivity_schedule_valid[0]``            setup         421.20     477.09     477.09
``blank_gate[0]``                             clock to out  468.96     448.59     448.61
``ring_in_valid``                             setup         604.28     621.15     621.21
``ring_out_valid``                            clock to out  309.10     320.29     320.75
============================================= ============= ========== ========== ==========

For the schedule sources, a timeline no longer refuses an entry in a cycle in which its tracker takes from it,
so a cellular port's ready falls only as the specification's other rules give: in reset, after a core reset
until the mask stores are cleared, and while its timeline holds 128 entries and its register slice two more. A
source that paces its entries by ready needs no change. For firmware nothing changes: every register, field and
reset value is C1's, ``GATE_CONFIG[3].tail`` included.

The register file's write mask is tied high. Nothing in its Liberty or LEF view fixes the mask's polarity, and
the project's model takes a 1 as a write of that bit, so the memory's supplier must confirm the polarity before
the chip's views are frozen. The kit's Verilog model of the register file has one port and is not used; the
chip's simulations need the project's model or the supplier's.

Power on the same schedules at three LLR beat rates, by the project's own estimate (``make power-beats
POWER_BEATS_REV=d0``, run 22 on run 20's layout). The locked workload's bench streams a beat in every cycle once
the first symbol's marks are final, 82.7% of its cycles in all. The estimate runs the same schedules with no beats
at all, and with beats from the start without that wait (98.4%, as the cycles of reset and mask clearing take
none), on the final netlist with the kit's cell models, and measures each at the typical corner with the stated
macro powers. It reads the locked workload 0.4% above the sign-off's figure for C1 and for D0. The beats before
the first symbol belong to no victim and read no SRAM, so the last row is a little below a stream of real beats.

================================ ============ ============ ==========================
LLR beats                        C1 (mW)      D0 (mW)      D0, sign-off (run 21)
================================ ============ ============ ==========================
none                             46.8         47.3
locked workload, 82.7% of cycles 61.8         62.4         62.2 mW
every cycle, 98.4%               63.9         64.5
================================ ============ ============ ==========================

Over the run, each 10% of beat share adds about 1.75 mW. The power goal of at most 64.0 mW is set on the locked
workload, which D0 meets; by this estimate a top that streams LLRs in every cycle should budget about 64.5 mW for
the block. The estimate was not run again on release 1.6's layout, whose sign-off reads 60.39 mW on the locked
workload (run 40), 1.8 mW below run 21's figure. Scan is D0's own: 19 chains, 11 core chains of 913 flops and
five of 914, 15,958 scan flops in all, shifted intact on D0's final netlist in run 41 (``make d0-own-checks``);
the test patterns are generated for D0's netlist.

Revision E0
-----------

E0 is the first chip's faster speed grade, a full-mask revision that replaces B0 in the same top. Its core clock
runs at 1720.32 MHz (581.287 ps), 14 core cycles a 122.88 MHz sample, with D0's function and memories in a new
layout of A0's slot (interface specification, sections Parameters, Sample counter and time sync and Revisions).
E0's layout is run 35's, with its repairs, catch-up and input hold, and release 1.6 keeps it. The IR drop and
power below are those of run 40's sign-off of it, the view figures and port timing those of run 41 (``make views
VIEWS_REV=e0 VIEWS_DB=build/e0/final``), and the other figures those of run 26 unless another run is named.

============================= =================================================================================
Item                          E0
============================= =================================================================================
outline, pins, supply pins    B0's and so A0's: die 218.16 x 138.24 um, every pin at A0's place and in A0's
                              order, B0's supply straps and bumps (``make views-slot-e0`` against B0's abstract,
                              and the sign-off's frozen check against B0's routed DEF)
free M7 tracks, abstract LEF  1,269 of 3,409 (B0: 1,372), all 1,140 reserved tracks free
free M7 tracks, layout check  1,645 of 3,409 (B0: 1,873)
utilization                   78.3% of the core with taps and SRAMs (B0: 75.2%)
core clock                    1720.32 MHz, 581.287 ps, setup uncertainty 17.5 ps, hold 8 ps
port budgets                  the same absolute budgets as B0 (LLR in 270 ps, LLR out 300 ps, cellular schedules
                              370 ps, connectivity schedules 1.0 ns, gates 340 ps, ring 4 ns), so the block keeps
                              294, 264, 194 and 224 ps of the core period at the LLR, cellular and gate ports
crossings                     bounded by one core period (581 ps)
core reset                    at least 2.4 ns (four core cycles)
static IR drop                VDD 1.92%, VSS 1.90% with each memory at 14/12 of its stated power, so the chip
                              may use at most 1.08% on ``VDD`` and 1.10% on ``VSS`` above the block's pads
power on the workload         70.91 mW at 1720.32 MHz (D0 60.39 mW at 1474.56 MHz, 70.46 mW scaled by 14/12);
                              the mask memories skip the reads of beats of one symbol, so a stream whose beats
                              change symbol on every beat draws more
hold buffers at FF            2,984 (B0: 2,685): 1,838 on paths from port inputs, 451 at SRAM pins, 497 at
                              register-file pins, 41 on scan paths, 151 between registers and 6 before port
                              outputs (run 41)
hand-off netlist              89,564 instances of 245 masters
views run time                125 s with four threads
============================= =================================================================================

For the top, the abstract is B0's, so E0 drops into B0's slot with B0's pins, straps and bumps; only the core
clock and the timing at its ports change. The port timing follows E0's own placement and clock tree at 581.287 ps,
and the models are within 0.55 ps of the block at every port and corner. The models are written with E0's
constraints, and their minimum period on ``core_clk`` is 580.4 ps at SS (567.7 ps on run 26's layout). It leaves
0.9 ps of the period, the flow's own setup slack at SS, where the sign-off reads +0.3 ps (run 40).

============================================= ============= ========== ========== ==========
Port (SS)                                     Figure        D0 (ps)    E0 (ps)    E0 model
============================================= ============= ========== ========== ==========
``llr_in_tvalid``                             setup         125.54     31.23      31.23
``llr_out_tvalid``                            clock to out  505.75     448.03     448.58
``cellular_schedule_valid[0]``                setup         -34.43     -74.25     -74.25
``connectivity_schedule_valid[0]``            setup         477.09     268.85     268.85
``blank_gate[0]``                             clock to out  448.59     422.73     422.96
``ring_in_valid``                             setup         621.15     675.02     675.08
``ring_out_valid``                            clock to out  320.29     319.06     319.45
============================================= ============= ========== ========== ==========

For the demapper and the decoder, E0 takes and gives one LLR per lane in every core cycle, 48.17 G LLR/s at 28
lanes, with the latency of seven core cycles (4.07 ns) and no spread. The AXI4-Stream handshake and the tags are
D0's.

For the schedule sources and the modem's time sync, every figure in sample ticks is D0's, and a tick is 14 core
cycles. A sync may arrive in any of the 14 phases, 12 and 13 included, and the synced count reaches the gates
in the second core cycle after the sync is sampled, as in D0. A connectivity entry still reaches its timeline
within four connectivity cycles and six core cycles, 11.8 ns at E0's clocks.

For firmware nothing changes: every register, field and reset value is D0's, and the ID register reads as D0's,
so software that must tell E0 from D0 takes the speed grade from the chip's own revision.

Power on the same schedules at three LLR beat rates, by the project's own estimate (``make e0-beats`` on the
layout that runs 31 and 33 sign off, run 34), at 1720.32 MHz:

================================ ============ ============ ==========================
LLR beats                        D0 (mW)      E0 (mW)      E0, sign-off (run 31)
================================ ============ ============ ==========================
none                             47.3         58.5
locked workload, 82.9% of cycles 62.4         71.5         71.3 mW
every cycle, 98.7%               64.5         73.9
================================ ============ ============ ==========================

D0's figures are at 1474.56 MHz. The estimate reads E0's locked workload 0.2% above the sign-off's figure of run
31. It was not run again on run 35's layout, which release 1.6 keeps and whose sign-off reads 70.91 mW (run 40).
Over the run, each 10% of beat share adds about 1.6 mW. The power goal of at most 74.6 mW is set on the locked
workload, which E0 meets; a top that streams LLRs in every cycle should budget about 74 mW for the block. The
workload's beats come in runs of one symbol, which the mask memories' held reads serve without a read; beats that
change symbol on every beat would draw more.

Scan is E0's own: 19 chains, five core chains of 1,000 flops and 11 of 999, 17,334 scan flops in all, shifted
intact on E0's final netlist in run 41 (``make e0-own-checks``); the test patterns are generated for E0's
netlist.

Every revision carries three repairs and an input hold, E0 from its own patches and A0 to D0 from their mend
(interface specification, sections Valid and ready, Clocks and resets, Window tracker, Symbol grids and Marks).
A top that took A0 to D0 as released sees these changes at their ports:

- Each ready output falls at the assertion of the reset behind its port, so no beat or entry is taken after
  the first edge that samples the reset low. The ready is its register gated by the reset:
  ``core_reset_n`` reaches ``llr_in_tready`` and ``cellular_schedule_ready`` through one AND gate (a path from
  the pin to the outputs within one core period), and ``connectivity_reset_n`` reaches
  ``connectivity_schedule_ready`` through its synchronizer's asynchronous clear; the ready outputs keep their
  register's clock-to-output on the clock path.
- A schedule source may place windows of duration 0 and let a sync end queued windows: the tracker drops such
  entries at two core cycles each. The limits (in E0 two such windows for a window one tick after the end of
  the window two places ahead, nine for two ticks, and after a forward sync three ended entries for a window at
  the sync's value plus one, ten for plus two; in A0 to D0 one, seven, two and eight) are in the interface
  specification, section Window tracker.
- After a forward sync or an enable with B\ :sub:`0` in the past, the grid finds the counter's symbol by a
  search and flags the symbols that it steps over as keep. Every symbol whose end the counter shows is final 32
  cycles after its end, as without a catch-up, so the demapper needs no wait of its own; the symbols stepped
  over are final 48 cycles after the sync (interface specification, section Marks).
- The demapper must honour ``llr_in_tready`` outside resets too. When syncs end symbols early, or catch-ups come
  close, a mask store whose pending slots are full holds the input for up to three cycles to
  write a word (interface specification, section Marks). Between syncs, with the LLR input's free cycle in every
  4,096, the input is never held.

