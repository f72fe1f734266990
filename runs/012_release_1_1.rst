Run 12: release 1.1, A0, A1 and B0 signed off
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit cc6612e with an empty ``build/``, eight
threads a layout step and eight jobs a sign-off, in 102 minutes. It rebuilt A0 and both A1 steps as in runs 8
and 9, compared their netlists and routed DEFs with the digests of release 1.0, then built B0 to GDS, proved it,
ran its own checks and latency report, signed it off, broke its power down against A0's and wrote the hand-off
views of the three revisions.

::

   SIGNOFF PASS mudanjiang_idc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release: all 9 released files equal the release
   SIGNOFF PASS mudanjiang_idc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slot: mudanjiang_idc 218.16 x 138.24 um, 1466 signal pins in the slot's order, 2 supply pins with 36 shapes,
   1140 reserved M7 tracks open in both

A0 and A1 repeat release 1.0 byte for byte, so their figures are those of runs 8 and 9. B0's routed DEF equals
run 11's, and its figures are run 11's: the flow repeats on a clean checkout.

B0
--

======================== ================================ ================================
Figure                   A0 (run 8)                       B0
======================== ================================ ================================
power on the workload    71.16 mW, 43.56 mW in cells      61.46 mW, 33.86 mW in cells
setup slack, func SS     +10.1 ps                         +8.7 ps
hold slack, worst (FF)   +7.7 ps                          +6.4 ps
port-register skew       6.0 ps                           15.4 ps
clock-pin slew, SS       47.2 ps                          50.5 ps (own check, gate pins among
                                                          the 12,741 pins)
IR drop VDD / VSS        1.39% / 1.50%                    1.50% / 1.39%
placed cells, area       58,434, 8,714 um2                53,371, 8,298 um2
spare cells              2.35%, 24.1 um                   2.39%, 24.1 um, 123 flops on
                                                          ungated leaves
coverage, mutants        100% / 100%, 28 of 30, 20 of 20  99.7% / 98.8%, 27 of 30, 20 of 20
======================== ================================ ================================

Power by cell class (``make b0-power``, from both runs' ``instances.tsv``):

==================================  ========  ======  ========  ======  =========
cells                               A0 count   A0 mW  B0 count   B0 mW  change mW
==================================  ========  ======  ========  ======  =========
flops                                  11207  20.729     11208  12.847     -7.882
clock gates, registers                     0   0.000       226   0.153     +0.153
clock gates, SRAMs                        20   0.016        20   0.016      0.000
clock-tree buffers above gates           276   7.396       268   5.356     -2.040
clock-tree buffers below gates            20   0.039       241   0.072     +0.033
SRAM macros                               20   8.290        20   8.290     +0.001
hold buffers                            2604   0.412      2712   0.522     +0.110
other buffers and inverters            16477   3.840     14092   3.818     -0.022
other logic                            26354   2.835     23128   2.785     -0.049
spare gates, buffers and inverters      1476   0.002      1476   0.002      0.000
fill, decap and tap cells              74179   0.000     71780   0.000      0.000
total                                 132633  43.557    125171  33.861     -9.696
==================================  ========  ======  ========  ======  =========

Flop power by unit:

============== ======= ======= =========
unit            A0 mW   B0 mW  change mW
============== ======= ======= =========
u_lookup        4.901   4.921     +0.020
u_predictor     4.806   0.864     -3.942
g_victim        4.468   0.890     -3.578
g_lane          3.679   3.631     -0.048
g_cellular      0.931   0.929     -0.002
g_connectivity  0.709   0.709      0.000
u_ring_node     0.424   0.424      0.000
g_timeline      0.329   0.220     -0.108
u_bridge        0.239   0.015     -0.224
spare cells     0.229   0.229      0.000
others          0.013   0.013      0.000
============== ======= ======= =========

Timing of the paths that the gates touch (``make b0-latency``, SS):

================================ ================ ================
Figure                           A0               B0
================================ ================ ================
core registers, mean arrival     212.3 ps         216.4 ps free, 222.3 ps gated
worst gate enable, setup         +73.3 ps (SRAM)  +13.1 ps
trackers' compares, setup        +11.8 ps         +11.0 ps
sample counter, setup            +26.9 ps         +8.8 ps
================================ ================ ================

The scan shift through all 19 chains (11,160 flops) and the four-state reset run passed on B0's final netlist,
and B0's proof against its RTL passed. ``signoff/mudanjiang_idc_b0.toml`` kept A0's ports, pins, pin order and
outline (frozen).

On the same build, with the rows that the run recorded, ``signoff run signoff/mudanjiang_idc_b0.toml --release``
ended as below.

::

   SIGNOFF PASS mudanjiang_idc_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
