Design review
=============

The implementation plan was reviewed before design work against the requirements alone, once more later by
reading the plan and the requirements, and its revision A1, B0, C0, C1, D0 and E0 sections each against the
requirements, the plan and the interface specification alone. Each finding below was worked through
against the plan. The last column names the bench run (``+test=NAME`` of the sign-off bench) or the layout run
that covers it, and says where that is still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Window B starts on the tick where window A ends. With one compare per tracker B is not yet loaded, so the
       gate drops for a cycle and B's first tick is not marked. A connectivity window's inclusive end tick is
       also the next window's start.
     - serious
     - Each tracker holds and compares its current and its next window in the same cycle.
     - ``timelines``: three back-to-back windows with different groups and classes on a cellular and on a
       connectivity timeline; no low gate cycle, B marked in the symbol of its first tick.
   * - DR-2
     - Sixteen ring writes on consecutive ring cycles are lost with a request and acknowledge handshake, and a
       read in flight at a core reset is never answered.
     - serious
     - Four-entry request and response FIFOs; a request that cannot be taken passes on unchanged; a read cut by
       a core reset gets an error response.
     - ``ring``: 64 back-to-back writes then 64 back-to-back reads, none passed on; a core reset in each ring
       cycle and each core cycle of a read and of a write.
   * - DR-3
     - A beat in the first cycle after reset reads an SRAM word that nothing has written.
     - serious
     - The twelve mask and scale SRAMs are cleared to keep and unity scale after each core reset, with
       ``llr_in_tready`` low; a disabled grid reads keep; leaving scan mode needs all three resets.
     - ``core_reset``: a beat in the first cycle after the reset ends, for every victim and both banks, and
       beats for a disabled victim; ``reset_lengths`` from a random start.
   * - DR-4
     - After a core-only reset the sample counter restarts at 0 while the aggressors keep the modem's time.
     - serious
     - ``time_sync_valid`` and ``time_sync_tick`` load the counter and the tick phase; gates stay low and marks
       keep until the first sync.
     - ``gates``: core reset in traffic with the aggressors keeping their time; every gate edge checked after
       the next sync.
   * - DR-5
     - A core-only reset with connectivity valid held high loses FIFO entries, or reads stale ones as new.
     - serious
     - Each connectivity FIFO is cleared on both sides by ``connectivity_reset_n`` alone and keeps its entries
       through a core-only reset.
     - ``core_reset``: core reset at six phases of the connectivity clock with valid held high, and with the
       connectivity clock stopped; every accepted entry reaches its timeline once.
   * - DR-6
     - The compare as (t - start) mod 2\ :sup:`32` < limit followed by the OR per victim takes about 790 ps at
       the slow corner.
     - serious
     - End and wrap flag computed at load; two 32-bit magnitude compares per window against the counter
       register; the gate register follows the compare.
     - ``gates``: every gate edge on its tick, windows across 2\ :sup:`32`. Placement run 2 in the run
       records: slow-corner paths from the counter to ``blank_gate``.
   * - DR-7
     - Twenty ungated SRAM clocks draw about 80 mW, and the static drop would be 4 to 8%.
     - serious
     - A clock gate in each SRAM wrapper enabled by the chip enable; bumps as pad footprints at a pitch of
       50 um or less.
     - Run 3 in the run records: sign-off power on the workload 70.8 mW (35.9 mW in the SRAMs, estimates on
       typical-only views), static IR drop 1.40%.
   * - DR-8
     - A tree built to 60 ps of slew at the typical corner reads about 88 ps at the slow corner.
     - serious
     - The constraints limit clock-path slew to 60 ps and the tree is built to meet it at the slow corner;
       each SRAM clock pin is driven by its wrapper's gate.
     - The clock-slew script on the routed layout of run 4, every clock-tree pin, both modes: worst 51.3 ps at
       SS, 42.1 ps at TT and 40.7 ps at FF.
   * - DR-9
     - A mask write waits while the look-up streams the same bank, and beats of symbol S read the codes of
       symbol S-512.
     - moderate
     - The writer's pending word is a bypass source at stage 3, and the store never drops a word.
     - ``grids``: symbols S-2 and S streamed back to back across the end of S.
   * - DR-10
     - A Wi-Fi symbol of 3.6 us is 442.368 ticks; with 8 fractional bits the grid drifts 1.24 ticks over a
       5.484 ms packet.
     - moderate
     - Symbol length in whole ticks plus a remainder in 1/125 tick.
     - ``grids``: Wi-Fi grids of 3.6, 4.0 and 16 us checked near 5.484 ms against the model.
   * - DR-11
     - A routing resource reduction on M7 still lets the detailed router use every track.
     - moderate
     - Routing blockages in north-south stripes aligned to the M7 track grid.
     - The M7 check on the routed layout of run 4: 2,003 of 3,409 tracks carry no shape over the full height,
       all 1,140 reserved tracks among them.
   * - DR-12
     - At 1,270 placed cells a lane, 80,000 placed cells needs 28 lanes, so an outline derived at 24 lanes would
       move.
     - minor
     - Outline and pin plans derived at 28 lanes.
     - Synthesis run 1 in the run records: 46,601 cells at 24 lanes, so ``LANES`` is 28.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - A connectivity window kept through a core-only reset has ended when the first sync arrives. Retiring on
       the end tick alone blocks the timeline for 2\ :sup:`32` ticks, and retiring on t >= end drops future
       windows near the wrap.
     - serious
     - A held window is dropped when (t - end) mod 2\ :sup:`32` is below 2\ :sup:`31`, only while the counter
       is valid, and every window must end less than 2\ :sup:`31` ticks ahead.
     - ``timelines``: an expired window kept through a core reset is dropped after the first sync while a
       future window is kept.
   * - R2-2
     - With inverted flop outputs, synthesis folds the connectivity end incrementer, and the A1 change would
       need up to 128 spare inverters.
     - serious
     - The carry-in of each connectivity end incrementer comes from a kept tie-high cell, so A1 only moves
       four carry-ins to spare tie-low cells.
     - Synthesis run 1 kept the ties and the adders, but placement repair folded the constant (run 7), so the
       four ties and their nets are now kept through placement. A1 change 1 is proved equal to its RTL
       (``a1-equiv``, run 9).
   * - R2-3
     - A time sync that jumps past a symbol boundary leaves the symbol grids undefined.
     - serious
     - Boundaries are absolute ticks from the programmed start; after a sync or a late start the grid steps
       symbol by symbol, writing keep for symbols of which no tick was seen.
     - ``grids`` (forward syncs over 5.484 ms) and ``gates`` (syncs back, forward and to the same value).
   * - R2-4
     - A ring write passed on during a core reset returns and overwrites a newer write to the same register.
     - moderate
     - The specification states that order is not kept across a passed-on request, and that a master waits a
       full round trip before a dependent request.
     - ``ring``: a write passed on during a core reset lands over a later write that was taken first, and a
       master that waits until the first write is taken gets the later value.
   * - R2-5
     - Shifting leaves random FIFO pointers that a core reset alone does not clear.
     - serious
     - Leaving scan mode needs all three resets together, each at its minimum length.
     - ``reset_lengths``: all three resets together at minimum length from a random start of every register
       and SRAM.

Revision A1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R3-1
     - The plan's table of new paths was taken from reports of an earlier change-2 database; the database that
       was delivered had been rebuilt since, and no make step timed the new paths.
     - serious
     - ``make a1-paths`` times every register that change 2's new nets reach, at SS and FF, on the delivered
       database, as part of ``make a1`` and ``make signoff``; the plan's figures come from it.
     - Run 9: ``a1-paths`` and the A1 sign-off's slack at both corners.
   * - R3-2
     - The new gates load the bridge's ``register_read`` and address nets, which every unit's decode reads; the
       plan's "about 4 ps" understated the loss on existing read paths into the mask writers.
     - moderate
     - Gates are taken beside the drivers of their inputs. Taps through spare buffers were tried and left the
       worst existing path at 0.0 ps, because the nearest free buffers lie 21 to 43 um from the flops. The loss
       is stated per path in the plan from the delivered layout.
     - Run 9: the worst existing path stays positive at SS in the A1 sign-off.
   * - R3-3
     - Change 2 takes every spare of some kinds in seven clusters, so after A1 a point of the core lies up to
       35.7 um from the nearest free XOR2 (A0: 24.1 um for every kind), against the 25 um reach of the spare
       target.
     - moderate
     - Not fixed. Keeping the last spare of each kind in each cluster moved the gates so far that existing read
       paths missed setup by 12.9 ps at SS. The reach of the free spares is checked on A0 (``free_spares``)
       and given for A1 as a figure; a later change must work within it.
     - ``make free-spare-check-bad``; the A1 figure in run 9.
   * - R3-4
     - The A1 netlist got no scan shift or four-state reset run, though change 2 reroutes the flag flop's
       output net, which carries scan chain 2 on.
     - minor
     - ``make a1-own-checks`` shifts all 19 chains of the netlist with both changes and runs the four-state
       reset check on it.
     - Run 9: scan shift and reset-x on the change-2 netlist.
   * - R3-5
     - The A1 goals "no cell added or removed" were dropped after the frozen check counted 4 and 5 cells added and
       removed, which reads as a relaxed target.
     - minor
     - The rule stands: the frozen check keeps placement and base layers, and both pass with all 132,633 placed
       cells identical. Its added and removed figures are counted on the netlist, where change 1's four rewired
       ties alone give 4 and 4, so the goals bound moved and resized cells, and the XOR of every layer below M1
       holds the rest.
     - Run 9: frozen placement and base layers, and ``a1-xor``.

Revision B0 review
------------------

The B0 section of the plan was reviewed twice: against the requirements and the released A0 and A1 before the
B0 work (R4-1 to R4-4), and, while the first B0 layout ran, against the requirements, the plan and the
interface specification alone, with a failing case for each finding (R4-5 to R4-14). Runs 10 to 12 are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R4-1
     - If the tree does not balance across the gates, registers behind a gate clock a gate delay late: a gated
       sample counter would launch late into every tracker's compare, the mean arrival would move away from the
       ungated port registers, and wire-only paths into gated registers would need more hold buffers.
     - serious
     - The tree is built through the gates and balanced across them; the sample counter, its increment and tick
       end stay ungated, as do the port registers.
     - Run 11 (``make b0-latency``): gated registers arrive at SS at a mean of 222.3 ps, the others at 216.4 ps
       (A0: 212.3 ps); the trackers' compares have +11.0 ps and the counter +8.8 ps of setup at SS;
       port-register skew 15.4 ps against 34 ps; 2,712 hold buffers against A0's 2,604.
   * - R4-2
     - The synthesis script barred the clock gates and never turned gating on, and synthesis ties each gate's
       test enable, so a register behind a shut gate would not shift.
     - moderate
     - B0 has its own synthesis settings with one named gate (``ICGx2_ASAP7_75t_L``), and the scan stage
       connects every gate's ``SE`` to ``scan_enable``.
     - Run 11: 226 gates in synthesis, all 226 given the scan enable; the scan shift through all 19 chains
       (11,160 flops) of B0's final netlist passes (``make b0-own-checks``).
   * - R4-3
     - Many predictor and mask-writer registers load in every cycle, so a budget from guessed duties could
       miss 64.0 mW once the gates' own power is paid.
     - moderate
     - The budget is set from A0's breakdown and checked against the measured one. The trackers' capture and
       sum stages and the units' read data now load only when needed, and the look-up and lane stages, on in
       83% of the cycles, stay ungated.
     - Runs 10 and 11: cell power 43.56 to 33.86 mW, 226 gates of 20.3 bits on average, enable duty under 0.1%
       to 21.7% by group; sign-off power 61.46 mW.
   * - R4-4
     - A1's change-1 patch only flips the tie, so B0 would keep four ties and four 32-bit carry stages that
       serve only the metal change, and placement would still require them.
     - minor
     - B0's patch computes the end as start plus duration with no tie; placement expects no tie in B0.
     - Run 11: no end-carry tie in B0's netlist; ``make b0-equiv`` and the sign-off's equivalence pass.
   * - R4-5
     - Enables that come from the trackers' per-cycle compare now end at gate enables, which are clocked
       earlier than the registers, and A0's worst setup path has only about +10 ps.
     - serious
     - The gate enables are timed as gating checks at SS and FF in both modes.
     - Run 11: the worst gate enable has +13.1 ps of setup and +163.0 ps of hold at SS; the sign-off's slack
       check passes every mode and corner. The bench's ``timelines`` run holds abutting windows across a tick.
   * - R4-6
     - The budget took a 10% duty for every low-duty group before anything was measured, and "8,500 fewer
       enable multiplexers" exceeds the number of gated bits.
     - serious
     - The plan gives each group's measured duty and the measured breakdown. The 8,500 were cells, not
       multiplexers, and the line is gone.
     - Run 11: duties from the sign-off's activity, under 0.1% to 21.7%.
   * - R4-7
     - The workload beats 83% of the cycles, under one LLR per lane per clock. Gated look-up and lane stages
       would cost more at a higher beat rate, past the margin.
     - moderate
     - The look-up and lane stages stay ungated, so their clock power no longer depends on the beat rate, as in
       A0. The workload itself is the specification's and stays as it is.
     - Runs 10 and 11: the same power with and without their gates on the workload. Not run: another beat rate.
   * - R4-8
     - No named check measures or signs off the 64.0 mW target.
     - moderate
     - The sign-off's power check runs the locked workload on the final netlist with extracted parasitics, and
       the B0 limits carry the power goal; the plan names ``signoff/mudanjiang_idc_b0.toml``.
     - B0's sign-off (run 12): ``power_mw`` against the goal of 64.0 mW.
   * - R4-9
     - The interface specification covered A0 and A1 only, and did not say what ``ID`` reads in B0.
     - moderate
     - The interface specification, section Revisions, names B0: it behaves as A1 and ``ID`` reads revision 0,
       so the chip's revision register tells the three apart.
     - ``make b0-test`` and the B0 sign-off bench: A1's bench runs, ``late_schedule`` among them, pass on
       B0's RTL.
   * - R4-10
     - B0's LEF obstructions follow its own wiring, so a top routed through a gap in A0's obstructions could
       short to B0.
     - moderate
     - The top may cross the block only on the reserved M7 tracks and with the M8 and M9 supply straps
       (integration notes). B0's abstract must match A0's in size, pins, pin order and free reserved tracks.
     - ``make views-slot`` compares B0's abstract with A0's; ``views-slot-bad`` shows a moved pin and a swapped
       pin order rejected.
   * - R4-11
     - Balancing through the gates adds a gate stage to every branch, and the later launch eats the output
       budgets.
     - moderate
     - Port budgets count from the mean arrival, which the constraints take from the built tree.
     - Run 11: the mean arrival at SS is 4 to 10 ps over A0's; the sign-off's slack check passes every output.
   * - R4-12
     - A spare flop on a gated leaf would be clocked only with its group's enable and so useless to a later
       metal change such as A1's flag.
     - moderate
     - Spare flops are placed and clocked as in A0, on ungated ``core_clk`` leaves.
     - Run 11 (``make b0-latency``): 123 spare flops on ungated leaves, none behind a gate.
   * - R4-13
     - Without the gates turned back into enables, every gated register would fail equivalence.
     - minor
     - Equivalence reads the gated netlist with ``scan_enable`` held at 0, as for A0.
     - ``make b0-equiv`` and the sign-off's equivalence: equivalent.
   * - R4-14
     - Digests tie the release check to byte-identical tool output, so a tool update would fail it with no
       design change.
     - minor
     - The digests are the check that A0 and A1 are unchanged. If a later tool version does not repeat them, the
       run record says so and the layout figures are compared instead.
     - ``make release-check`` on the rebuild of run 12; ``release-check-bad`` rejects a changed DEF.

Revision C0 review
------------------

The C0 section of the plan was reviewed once before the C0 work, against the requirements, the plan, the
released project and the SRAM abstracts of the kit. Its first draft sized the outline at 70% utilization in A0's
1.6:1 shape (core 192.24 x 120.96 um). After the four findings below the plan keeps A0's width, SRAM rows and
channels and lowers the middle band, to a core of 213.84 x 118.80 um. Runs 13 to 15 are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-C1
     - The draft moved the Wi-Fi group of four SRAMs to a column at the south-east corner. With macros only in N
       or FN the column is 35.1 um wide and about 87 um tall with its halo, which leaves about 11 um of east edge
       under the north row: 230 M4 tracks for 376 ``llr_out_*`` pins, which also hold the end of the lanes and
       the mouths of two SRAM channels.
     - serious
     - No column: all twelve mask and scale SRAMs stay in the south row.
     - Runs 13 and 15: the floorplan check finds 8 SRAMs north and 12 south with 10 pin channels, and the
       floorplan places the 376 ``llr_out_*`` pins on 1,105 M4 tracks of the middle band, 2.94 tracks a pin
       (``doc/layout_routed_c0.png``).
   * - DR-C2
     - Six south channels narrowed to about 6 um leave 4 um between the halos, below the 5 um that keeps a row.
       The channels lose their rows, so spares cannot reach the bottom of the south band within 25 um and the
       SRAM-input hold buffers (868 to 1,045 in A0) lose their room. A0's tightest global-route spot (116%)
       already sits at a scale SRAM's pin edge in a 10 um south channel.
     - serious
     - A0's width, rows and 10 um channels are kept; the saving comes from the middle band's height.
     - Run 15: the spare check reads every point of the core within 24.1 um of each kind; hold buffers by cause
       1,199 port inputs, 948 SRAM pins, 27 registers against B0's 1,760, 860 and 63; the tightest
       global-route spot is 116% in the south channel at x = 105 um (B0: 117%, run 13: 118%).
   * - DR-C3
     - The draft's 55% at the floorplan and 65% after repair counted the channel rows, which placement keeps
       logic out of. Over the rows that logic can use, the 70% outline gives 68 to 76% at the floorplan and 80 to
       89% after repair, against B0's 56%.
     - serious
     - Density is stated over the open rows: about 11,800 um2 for about 70% after repair, a core of 213.84 x
       118.80 um, 63.9% overall.
     - Runs 13 and 15: 11,699 um2 of open rows, 69.5% filled at placement and 72.0% after repair (B0: 54.3% and
       56.5%); the last global route ends with 1 track of overflow in its last pass and none in its final
       report; the worst setup path at SS is +14.7 ps at sign-off (run 15, sample counter to a tracker's start
       compare), +8.9 ps at global route.
   * - DR-C4
     - At a 192.24 um width the three gaps between timeline pairs are 6.2 um, 4.2 um after halos, and lose their
       rows, so the north port registers sit at least 22.7 um from their pins with 288 ps left inside.
     - moderate
     - A0's width keeps the north row, its gaps and its pins as A0's.
     - Runs 13 and 15: the floorplan check finds the 713 north and south pins where A0's routed DEF has them, the
       north ones moved down with the edge, and the west and east edges in A0's order;
       ``c0-pin-check-bad`` shows a moved north pin and a west pin out of order rejected.

Revision C1 review
------------------

The C1 section of the plan was reviewed once before the C1 work, against the requirements, the plan and the
released project (interface specification, RTL, B0's patch, the spare settings, A1's change 2 and C0's run
records). The four findings below were checked against the synthesis settings, the predictor's RTL and the
run records, and the plan was corrected for each. Runs 17 and 18 are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-T1
     - The draft added up to four spare read-data flops for bits 15:12. Synthesis keeps every register, so C0's
       netlist still holds the gate read-data flops for those bits, with a constant input. C1's RTL drives them
       from ``tail``, so the equivalence check would pair C0's constant flops with live ones and fail, and a
       spare flop cannot take a name that another instance holds.
     - serious
     - Read-back drives the existing gate read-data flops 15:12 (behind the read-strobe gate), whose inputs were
       tied low, from the ``GATE_CONFIG[3]`` read decode AND ``tail``; no spare read flop.
     - Run 17: ``make c1-equiv`` proves C1's final netlist equal to C1's RTL; the bench run ``gnss_tail`` reads
       back all four gate registers with ``tail`` = 5 written to each (bits 15:12 read 5 for the GNSS
       register and 0 for the others), and the ring run reads ``GATE_CONFIG[3]`` with its 16 bits.
   * - DR-T2
     - With g = 15 and the count at 12, a core reset drops C0's gate value at once, but "C0's value OR
       count-not-zero" keeps ``blank_gate[3]`` high for two more cycles during reset with the counter invalid,
       against the interface rule that the gates are low while the counter is invalid.
     - moderate
     - The tail term is the counter's next validity AND the count not zero, inside C0's reset term, and the count
       clears with the counter's next validity and the reset.
     - Bench run ``gnss_tail``: core resets at several points of a running tail (the counter turns invalid only
       in a core reset); the gate is low from cycle a+1, as for C0, and the field reads 0 after the release.
   * - DR-T3
     - The draft built the counter from spares in the south channels, where C0's global route reads 116% (118%
       in run 13); seven input nets from the middle band would cross the mask row into the channel, and no cell
       can move to relieve a DRC there.
     - moderate
     - Counter, configuration flops and their logic from the middle-band clusters near the predictor; one gate
       beside the GNSS gate register joins C0's value and the tail term.
     - Run 17: every spare comes from the middle band and no new net crosses an SRAM row (the GNSS gate
       register sits in the middle band, at y = 79.1 um); the router left no violation; global route of the
       routed C0 and C1 again (``make c1-congestion``): tightest spot 118% in a south pin channel for both,
       1.8% of the die above 100% for C0 and 1.6% for C1, no overflow; the GNSS gate path +59.3 ps at SS.
   * - DR-T4
     - "No cluster gives up its last of a kind" does not hold the reach: the check measures the distance to each
       free instance, a cluster's instances spread over several microns, and C0 already reads 24.1 um, so taking
       the wrong instance can push a kind past 25 um.
     - moderate
     - Each spare is chosen with the instance-level free-spare check run on the candidate; a pick that takes any
       kind past 25 um is rejected.
     - Run 17: at 7 of the 46 picks the script rejected 10 nearer candidates in all (SDFHx1, AOI22x1, AND2x2 and
       XNOR2x1 instances whose removal left a point of the core over 25 um from the kind's nearest free
       instance); after C1 the free spares reach every point of the core within 24.1 um for every kind, as in C0
       (``make c1-own-checks``).

Revision D0 review
------------------

The D0 section of the plan was reviewed once before the D0 work, against the requirements, the plan, the
released project (interface specification, C0's routed layout and pins, the timeline RTL, the run records) and
the register file's LEF and Liberty. The eight findings below were checked against C0's DEF, the port rules of
the specification and the register file's views, and the plan was corrected for each. Runs 20 and 21 are in
the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-D1
     - C0 spreads its 377 ``llr_in_*`` and 376 ``llr_out_*`` pins over y = 45.2 to 98.3 um. A north row 12 um
       deeper, with its pairs flush with the core edges as C0 places them, would reach down to 87.4 um, so about
       78 west and 77 east pins would face the back of a corner register file, their port registers could not sit
       at the edge, and spacing the pins again would break the frozen pins.
     - serious
     - Each pair is centred under C0's pair, leaving 8.36 um of rows at both ends of the north row; the pins come
       from C0's routed DEF without re-spacing; the floorplan check compares each west and east pin with the
       macros beside it.
     - Run 20: the floorplan check passes on D0's placed and routed DEF (0 pins beside a macro; the nearest
       register file is 10.53 um from the west edge and 8.33 um from the east), and ``make d0-pin-check-bad``
       moves one register file to the west end, where the check fails exactly the 85 west pins beside it. Run
       21: the sign-off's frozen check holds D0's ports, pins, pin order and outline to C0's routed DEF.
   * - DR-D2
     - "Ready falls only in reset and while the timeline is full" contradicts C1's port rules: cellular ready
       stays low after a core reset until the mask stores are cleared (up to 264 cycles, checked by the locked
       bench), a connectivity port stays ready through a core reset until its FIFO holds four entries, and a
       full cellular timeline still takes two entries into its register slice (132 in all).
     - serious
     - The change is stated at the timeline's write side: a take no longer holds off a write, the timeline
       refuses an entry only in reset and at 128 entries, and each port's ready otherwise follows C1's rules.
       The table of requests that meet gains a write and a take on one timeline in one cycle.
     - Bench: the locked ``core_reset``, ``timelines`` and ``ring`` runs pass unchanged on D0's RTL, and
       ``regfile_timeline`` checks a write and a take in one cycle at the ports (interface specification,
       sections Schedule ports and timelines and Where requests meet).
   * - DR-D3
     - The fallback "the pairs move or their channels narrow" cannot help: the band under a pair is set by the
       register file's 33.6 um height, and a channel under 7 um leaves less than 5 um between its halos, so its
       rows are dropped while 160 timed inputs and 128 tied mask pins need hold buffers and ties there.
     - serious
     - The pairs may move, keeping the west and east pins clear, and the north channels stay 10 um wide.
     - Run 20: the first floorplan closed, so no pair moved; 743 hold buffers serve the register-file pins
       (``make d0-hold-causes``) and 512 tie cells the mask pins, all in the 10 um channels; the router left no
       violation, and the sign-off's DRC in run 21 found none.
   * - DR-D4
     - "An entry written in one cycle can be taken in the next" is not what the design does, and the Liberty has
       no arc between the two clocks, so a read on the edge after a write would go untimed.
     - lesser
     - An entry written into an empty timeline in cycle n is read at the end of cycle n+2, and nothing reads a
       word on the edge after its write.
     - Bench: ``regfile_timeline`` writes into an empty timeline and checks the earliest take; the register
       file's model reports a read and a write of one word at one edge, and a read at the edge after its write.
       Proof ``timeline_d0``: no read and write of one word in one cycle, and with the tracker's take timing no
       read at the edge after a write.
   * - DR-D5
     - The address argument needs the level to treat a write and a take in one cycle as no change; C0's timeline
       gives the write priority, which is right only while the two exclude each other.
     - lesser
     - A write and a take in one cycle leave the level unchanged.
     - Bench ``regfile_timeline``: a write and a take in one cycle at levels 1, 127 and 128, and a take from a
       full timeline with an entry waiting. Proof ``timeline_d0`` (``level_kept_port``), whose bad input, a
       timeline whose write wins over the take, fails.
   * - DR-D6
     - Nothing in the Liberty or LEF fixes the polarity of the write mask.
     - lesser
     - The model takes a mask bit of 1 as a write, and the specification lists it as an assumption of the views.
     - Document: interface specification, section Memory views; integration notes, section Revision D0.
   * - DR-D7
     - CI already takes 38.5 to 42 minutes; D0 adds a synthesis and a full flow, and the plan did not say what CI
       runs for it.
     - lesser
     - CI adds D0's bench, synthesis, flow, proof, own checks and early sign-off, and stays under 50 minutes
       alone.
     - CI (``.ci/run``) on a clean clone of febbe08 with an empty ``HOME``, alone on the machine, passed in
       46.5 minutes; D0's bench, model bad inputs and synthesis run beside B0 and C0, and D0's layout and checks
       beside C1's (README, section Status, says where the time goes).
   * - DR-D8
     - "A proof against C1 is not possible" was too strong: the timeline unit can be proved against C1's on the
       entries that it hands out.
     - lesser
     - A proof in the manner of the existing timeline miter: D0's timeline hands out the accepted entries in
       order, with C1's level and full flag for the same accepted sequence.
     - Proof ``timeline_d0`` and ``timeline_d0_c1``: D0's and C1's timelines each against one reference queue of
       the accepted writes and takes (``make formal``, about 2 s each); bad input ``timeline_d0_bad`` fails.


Revision E0 review
------------------

The E0 section of the plan was reviewed once before the E0 work, against the requirements, the plan and the
released project (README, interface specification, plan, D0's run records and worst paths, the predictor,
look-up, lane and timeline RTL, the settings and constraints, and D0's limits). The five findings below were
checked against D0's sign-off paths, B0's power breakdown and the sign-off's power rules, and the plan was
corrected for each. E0's layout trials are run 25 of the run records and its sign-off in release 1.5 is run
26; the last column gives what covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-E1
     - A sync of S sampled at edge n must put S on the counter from cycle n+1 and on the gates from cycle n+2,
       so the sync register feeds every tracker's compare in one cycle. That path, ``sync_tick`` to
       ``start_reached``, was D0's worst, 642.8 ps against E0's 563.8 ps. The draft took the compare's operands
       from registers loaded a cycle earlier, which hold the running count and not S, so the gate would rise a
       cycle late after every sync, and the locked bench's sync cases would fail at a tick of 12 as well.
     - serious
     - A sync is not known ahead, so its path into the trackers stays one cycle and is re-timed inside the
       compare. Each tracker registers the results of the selected count against each slot's start and end in
       two halves of 16 bits at the first edge, and merges them ahead of the gate register, so the gate changes
       in the same cycle.
     - ``make e0-tick12-test``: the locked bench's sync cases, and every other run of D0's bench, pass on E0's
       RTL built with a tick of 12. ``make e0-test``: E0's ``tick`` run, a sync in each of phases 0 to 13 with
       the gates checked cycle by cycle, passes. Run 25: the sync into the trackers' compares went from -89.8 ps
       (D0's layout at E0's clock) to +20.6 ps routed, and the compare halves into the gates keep +44.7 ps. Run
       26: E0 signed off.
   * - DR-E2
     - The sign-off's power figure adds the stated macro powers (27.6 mW), which the draft kept fixed, so its
       goal of 74.6 mW was not B0's energy per core cycle: with fixed macro powers that energy gives 70.1 mW at
       1720.32 MHz, and D0 would start at 67.9 mW, not 72.5 mW.
     - lesser
     - A macro's power follows its clock, so E0's limits take the stated powers 14/12 higher: 1.4 mW for each
       128x64 register file and 256x32 SRAM, 2.1 mW for each 256x64 SRAM, 32.2 mW in all. Cells and macros
       then scale alike, 74.6 mW is B0's energy per cycle, and D0 starts at about 72.5 mW. The static IR drop
       is analysed with the same powers, and the plan expects about 2.7% on VSS at the west end of the north
       row.
     - Run 26: 72.0 mW on the locked workload, VDD 1.67% and VSS 2.15% with the locked macro powers, the
       worst VSS drop at the west end of the north row as expected, below the expected 2.7% because that end
       holds fewer cells (run 25). The IR map was read at the first routed sign-off (run 25), not at placement,
       because the sign-off's drop analysis needs the final netlist's power.
   * - DR-E3
     - The draft said the memories leave room, citing the register file's 521 ps minimum period, which is the
       check's slack (the Liberty's minimum period is 157 ps), and the register-file reads, which keep about
       200 ps at E0's clock. It left out the mask and scale SRAM reads into the look-up, D0's worst group at
       placement (-28.3 ps at 678 ps), whose stage keeps 323.8 ps after the SRAMs' derated clock to output of
       240 ps, so its logic must become 20 to 27% faster than D0's (routed and placed), not 12%.
     - lesser
     - The plan gives that stage's budget, drops the register-file reads from the tightest structures, and
       names the fallback: each store group's selected word registered beside its group and the victim select
       moved into the next stage, with no cycle added.
     - Run 25, ``make e0-structure`` at placement, global route and on the routed layout: the SRAM reads into
       the look-up kept +43.3 ps at global route and +47.1 ps routed with D0's logic synthesized for E0's clock,
       so the fallback was not needed; the lanes, re-timed in two carry-save rows, went from -77.7 to +13.6 ps.
   * - DR-E4
     - E0's layout would wait for B0's routed DEF for its pins, about 30 minutes into CI, and then share the
       last stretch with C0, C1 and D0, which puts CI's 50 minutes at risk.
     - lesser
     - E0 takes its pins from A0's routed DEF (B0's pins are A0's), so its layout can start beside A1.
     - CI runs E0's chain from A0's routed DEF beside A1 and the later revisions; its time is given in the README.
       Run 26: the sign-off's frozen check found E0's ports, pins, pin order and outline equal to B0's.
   * - DR-E5
     - The throughput goal of 1.7203 G LLR/s a lane fails if the bench's period is written as 581.3 ps, which
       gives 1.72028 G LLR/s.
     - lesser
     - The plan gives the period as 581.287 ps for the constraints and the bench.
     - Run 26: 1.72032 G LLR/s a lane (48.169 G LLR/s at 28 lanes) with the bench's period of 581.287 ps.

E0 input hold review
--------------------

The input hold of E0's mask stores (plan, section Repairs in E0) was reviewed before its layout against the
requirements, the plan's E0 repairs and the interface specification alone.
Its capacity, the several victims, the seven-cycle latency, the AXI4-Stream rules, the resets and test mode, the
held reads and the keep flags were found sound. The five findings below were worked through against the RTL,
and the last column gives what covers each, or that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-H1
     - A sync lands one tick before the landing symbol's end, whose word is final 32 cycles after that end by
       the single catch-up's rule. A second sync under 96 cycles after the first forms a group, whose rule then
       makes every symbol ended before n+128 final only at n+192, so a beat that the first rule allowed may read
       other codes than a later one.
     - serious
     - None yet. The specification states the group's rule, and a demapper that must not see a symbol's codes
       change after a sync has to wait n+192 after any sync that moves the counter forward.
     - Listed miss, outside CI: the repair bench's run ``landing_group`` (``make review-runs``, and ``make
       review-sim`` in the four-state simulator with the same figures) on A0's sources at T = 12 and E0's at T =
       14. The first sync at edge n1 loads B(11)-land, land ticks before the end of symbol 10, the counter first
       shows B(11) in cycle c = n1+1+T*land, and a second sync at n2 = c+3 or n1+95 moves the counter past the end
       of symbol 11; a beat of symbol 10 is sent in every cycle from c+32 to n2+492. With land 1
       (``landing_one_tick``) the landing tick is left unmarked, and every beat reads keep from c+32 on: it passes
       on A0 and E0. With land 2 to 7 (E0 2 to 6, ``landing_marked``) the symbol's marked word (erase) is read by
       every beat from c+32 to n2+492, so no beat changes codes after c+32, but the group's rule steps the symbol
       over and asks for keep from n2+192: it fails on A0 (36 cases) and E0 (30). The grid steps a landing symbol
       over only when the next search leaves it, so after its end the single catch-up's rule holds.
   * - DR-H2
     - Syncs inside symbols on every other tick end a word of one parity every two ticks, so the held victim's
       beats can lose about a tenth of the input cycles to holds, and ``llr_in_tready``, which B0 holds high
       outside resets and the clear, now falls in E0.
     - serious
     - The interface specification states the hold's edges, its rate (one hold per word that fills a bank) and
       the loss, and lists it under Revisions and Where requests meet; the integration notes tell the demapper
       to honour the ready at any time. Between syncs the input is never held.
     - Repair runs ``close_catchups`` and ``inner_syncs``; the sign-off bench's ``tick`` run fails on a ready low
       for more than three cycles and counts the held cycles.
   * - DR-H3
     - The plan's E0 floorplan still gave D0's cells at 57% of the open rows, while the repairs take synthesis
       from 47,712 to 74,895 cells.
     - lesser
     - The plan now gives the measured fill of run 31 (92.3% of the open rows) beside the derivation.
     - Run 35's layout and sign-off of E0 with the hold.
   * - DR-H4
     - The draft specification gave the ready low for exactly three cycles with the write at e+3, but a bank
       whose look-ups stop sooner writes at e+1 or e+2, and the ready returns earlier.
     - lesser
     - The specification gives the write at the first edge from e+1 that ends a cycle without a look-up of the
       bank, e+3 at the latest, and the ready low for one to three cycles. The ready stays a register, so the
       hold cannot be shorter than its two edges of latency.
     - Repair bench and ``tick`` run: no ready low for more than three cycles outside resets and the clear.
   * - DR-H5
     - A grid enabled within the 256 cycles after a core reset's release, with syncs inside symbols, finishes
       words while the mask stores are still cleared. The stores take no word until the clear ends, so the
       first waits in the writer, the grid's next step waits for it, and later symbols can be final late.
     - lesser
     - None yet. The same holds in every revision.
     - Listed miss, outside CI: the repair bench's run ``clear_enable`` (``make review-runs``, and ``make
       review-sim`` in the four-state simulator with the same figures). After a core reset released at edge r the
       grid is enabled and started (a sync to B\ :sub:`0`-1) at every sixth cycle from r+130 (E0 r+150, the
       earliest that the ring allows) to r+258, with a sync inside each symbol that ends it 3T+2 cycles
       (``clear_enable``) or 2T+2 cycles (``clear_enable_short``) after it starts, and a window that erases every
       tick. The stores are cleared at r+259. On A0, with the longer symbols started at r+130 to r+142, symbol 1 is
       final up to 12 cycles late and symbol 2 reads keep for good; with the shorter ones started at r+130 to
       r+178, symbol 1 is up to 36 cycles late and symbols 2 to 4 read keep for good. On E0 the longer symbols are
       on time, and with the shorter ones started at r+150 to r+162 symbol 1 is up to 7 cycles late and symbol 2
       reads keep for good. The grid waits in symbol 1 while the writer holds symbol 0's word, and then finds the
       next symbols ended and steps over them by searches of its own. Started later, and with the grid enabled
       after the clear (``make review-checks``), every symbol is on time.
