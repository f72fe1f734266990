Run 2: first placement, clock tree and global route at 28 lanes
===============================================================

The design was floorplanned, placed, scan-swapped, stitched, given its spare cells, clock tree and global
route at 28 lanes, with the working-tree RTL that became commit 49bdec6, before the look-up select copies and
before the window predictor compared against the counter's next value.

After placement the slow-corner ``core_clk`` WNS was -85.0 ps (TNS -2,274.6 ps), outside the 34 ps (5% of
the period) that placement was held to. The worst endpoints:

::

   u_lookup.lane_mask[31]                              -85.0 ps
   u_lookup.lane_mask[38]                              -82.1 ps
   u_lookup.lane_mask[19]                              -81.9 ps
   u_predictor.g_tracker[0].u_tracker.start_reached[1] -73.7 ps
   g_lane[19].u_lane.low_stage5[7]                     -57.2 ps

The first three start at ``g_victim[*].u_store.read_pending``, one register that selects between the pending
word and the SRAM word for all 96 bits and drives about 80 loads through six buffers. The select registers of
the store and of the look-up are now kept in one copy per 16 bits. The tracker path started at the counter,
whose 32 bits fed 32 comparators across the predictor; the trackers now keep their own copy of the counter's
next-value select and register the compare results, so only the enable, class and OR terms stand before the
gate register.

After the clock tree and repair the WNS was +11.9 ps, and +7.2 ps after global route, with hold at +10.0 ps
in both modes at the slow and fast corners, 3,519 hold buffers and no overflow.

=================================== ================ =================
Figure                              After placement  After global route
=================================== ================ =================
setup WNS, func, SS                 -85.0 ps         +7.2 ps
setup TNS                           -2,274.6 ps      0
hold WNS, both modes, SS and FF                      +10.0 ps
placed cells                                         57,631
utilization                         61.7%
SLVT share                                           5.0%
=================================== ================ =================

The floorplan check passed on this placement, and the early sign-off gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing. Detailed routing was not run.
