Run 1: first synthesis and the lane count
=========================================

The first synthesis of the whole design at 24 lanes, at the slow corner with the functional constraints and
registers kept, gave 46,601 cells (10,888 registers) and 15,646 um2, of which 9,209 um2 are the twenty SRAMs.
The RTL was the working tree from which commit 49bdec6 was made, before the look-up select copies.

The plan estimated 1,000 synthesized cells a lane and about 1,270 placed. Synthesis gave about 600 a lane
(``soft_bit_lane`` 444 cells, plus its share of the look-up's delay lines), and the rest of the block about
32,000. Run 2 placed the same RTL at 28 lanes with 57,631 cells after global route, so 80,000 placed cells
would need about 70 lanes, far outside the range of 4 to 28.

``LANES`` was therefore set to 28, the top of the range and the nearest to 80,000 placed cells. The outline
and the west and east pin plans were derived at 28 lanes from the start, so nothing else moved. No logic was
added to reach a size.

============================== ========== ==========
Figure                         24 lanes   28 lanes
============================== ========== ==========
synthesized cells              46,601     49,114
registers                      10,888     11,356
cell area with SRAMs (um2)     15,646     15,969
============================== ========== ==========
