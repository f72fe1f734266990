Run 20: revision D0 in C0's slot
================================

D0 is B0's RTL with C1's patch and D0's own, synthesized with B0's gate settings and laid out anew in C0's slot
with the timelines in two-port register files (plan, section Revision D0). The layout was built twice from
synthesis to the routed, extracted database with eight threads (``make d0-final``, about 6 minutes in all), and
judged at placement, at global route and on the routed layout by the flow's timing (``flow/timing.tcl``), the
router's congestion reports, a picture of each stage, the floorplan and layout checks, the proof of the final
netlist against D0's RTL (``make d0-equiv``) and the hold-buffer report (``make d0-hold-causes``).

Floorplan
---------

The first floorplan was kept. Each pair of register files (8.36 + 10 + 8.36 um) is centred on the centre of
C0's pair at x = 23.885, 80.693, 137.501 and 194.292 um, so each D0 channel lies exactly where C0's was and the
register files stand at x = 10.53/28.89, 67.34/85.70, 124.15/142.51 and 180.95/199.31 um, flush with the north
core edge (y = 87.36 to 120.96 um). 8.37 um of rows remain at the west end and 8.33 um at the east end. All 1,466
signal pins come from C0's routed DEF, and the pin section of D0's floorplan DEF is byte for byte C0's. 78
``llr_in_*`` and 78 ``llr_out_*`` pins lie above the north row's foot, and none has a register file beside it.

Synthesis gives one tie-high for the 512 write-mask pins, and repair splits it into one tie cell a pin, 128 in
each channel.

Placement and global route
--------------------------

=========================================== ======================= =======================
Figure                                      C0 (run 15)             D0
=========================================== ======================= =======================
synthesized cells                           44,605 (B0's netlist)   44,655, 11,094 registers
setup at placement, SS, ideal clocks        -49.2 ps                -28.3 ps
setup after the tree, flow                  +12.0 ps                +11.7 ps
setup at global route, flow                 +8.9 ps                 +6.9 ps
hold at global route, FF, flow              +9.1 ps                 +5.0 ps
cells over the open rows, placed            69.5% of 11,699 um2     69.4% of 11,777 um2
tightest spot after repair                  118%, south channel     120%, north channel 1
                                            (109.4, 5.7 um)         (85.5, 88.9 um)
die above 100%                              1.8%                    3.9%
=========================================== ======================= =======================

At placement the paths through the register files had wide margins (reads to the trackers +321 ps, writes into
their pins +304 ps at SS, against C0's +307 and +306 ps), and the worst group was the mask SRAM read into the
look-up, in the south, as in C0. The lanes under the pairs timed as the others. The overflow left after the
first rounds of global route lay almost all along the north register files, horizontal, on the M6 strap rows
over the register files and in the band just below the row (capacity 17, used 17, at x = 124 to 130 um and
y = 85.5 um). Over a register file only M6 runs east to west, and the row now reaches 12 um lower into the band
where the lanes and the predictor's wires run. The last global route ended with 2 tracks of overflow and
detailed routing with no violation, so no pair was moved.

The first build ran before the constraints derated the register file's typical-only view as they derate the
SRAMs' (``*/fakeram*`` did not match ``fakeregfile_128x64``). The early sign-off on its placed layout failed
``sdc`` on exactly that, and the constraints now name ``*/fake*``, the same cells as before in A0 to C1. The
second build, with the derate, is D0's layout; its figures follow.

Routed layout
-------------

=========================================== ======================= =======================
Figure                                      C0 (run 15)             D0
=========================================== ======================= =======================
placed cells, cell area                     53,457, 8,295.1 um2     54,499, 8,384.8 um2
cells over the open rows, routed            72.0%                   72.5%
utilization over the core, routed           69.4%                   67.3%
setup, func SS, flow                        +7.9 ps                 +4.6 ps
hold, FF, flow                              +9.1 ps                 +4.3 ps
reads from the register files, setup SS     n/a                     +297.4 ps
into the register-file pins, setup SS       n/a                     +278.4 ps
into the register-file pins, hold FF        n/a                     +19.0 ps
lanes under the pairs / below, setup SS     n/a                     +16.7 / +16.9 ps
hold buffers                                2,187                   2,902
SLVT share                                  7.5%                    8.1%
spares, farthest point of any kind          2.73%, 24.1 um          2.70%, 24.1 um
free M7 tracks                              2,111 of 3,409          1,821 of 3,409
clock gates, farthest register              242, 25.2 um            247 (21 copies), 28.5 um
router DRC, wiring faults                   0, 0                    0, 0
=========================================== ======================= =======================

The open rows are measured by the floorplan check: the rows less their overlap with the channels' and mouths'
soft blockages. They grow by 78 um2 only, not by the 642 um2 that the macros give up, because a pair with its
halos and channel covers 28.72 x 34.68 um against C0's 45.44 x 22.68 um and its channel, kept free of logic,
is 12 um deeper. The routed density is therefore 72.5%, against C0's 72.0%.

Hold buffers by cause (FF, ``make d0-hold-causes``):

=================================== =========== ===========
Cause                               C0 (run 15) D0
=================================== =========== ===========
port inputs                         1,199       1,689
timeline memory pins                599         743
mask and scale SRAM pins            349         443
scan                                13          22
gated and free registers (capture)  27          5
**all**                             **2,187**   **2,902**
=================================== =========== ===========

The north ports take 316 more than in C0 (cellular 108, connectivity 208): their registers now sit in the bays
directly under their pins, as planned, and the inputs' 0 ps minimum delay needs the short wires padded. Of the
743 buffers at the register files, 522 serve the write data, 108 the read address, which C0's one port did not
have, 105 the write address, 5 the read and 3 the write enable. The rise at ``llr_in_*`` and at the south SRAM
pins, whose pins and row are C0's, goes with a later tree (core insertion 110 to 148 ps at FF against 103 to
143 ps) and was not cut further. 737 of the 2,902 are no longer needed by their worst path once routed; they
come from repair with the flow's 5 ps margin at the tree and global-route stages, as in C0.

The final netlist is equal to D0's RTL (``make d0-equiv``, EQUIVALENT). The own checks pass on the placed and
routed layouts (``make d0-own-checks``): no west or east pin beside a macro, SLVT 8.1%, every spare kind within
24.1 um, 53.4% of the M7 tracks free with all 1,140 reserved tracks free, clock-pin slew at most 52.2 ps at SS
in both modes, 19 scan chains shifted and the four-state reset run passed on the final netlist.

Not done: no second floorplan was tried, since the first closed; the rise of the hold buffers at the west ports
and the south SRAM pins is described, not removed.
