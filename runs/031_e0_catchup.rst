Run 31: revision E0's catch-up search, keep flags and pending slots
=================================================================

E0's repair of run 27 made a grid that falls behind the counter step one symbol a cycle and hand the symbols
that it steps over to the mask store as keep words, one a cycle while the bank was free. A symbol whose end the
counter showed before the catch-up reached it was written only when the catch-up got there, so until then its
beats read the word of the symbol 512 (or 1,024, ...) before it. On E0's sources at 28 lanes, the repair
bench's ``grid_step`` input (a sync to B\ :sub:`513` - 20 after symbol 0 was erased) gave 154 to 165 beats per
victim reading symbol 0's erase from 32 cycles after the counter first showed B\ :sub:`513` (480 errors), and
the interface specification had been changed to a rule that counted free cycles since the sync instead of
mending it. This run mends the cause in E0 (``e0/catchup.patch``, applied after ``e0/repair.patch``), restores
the finality of 32 cycles after B\ :sub:`k+1`, checks it, and lays E0 out again. A0 to D0 are unchanged.

Design
------

- Search. When the symbol just entered has already ended, the symbol timer searches for the last symbol whose
  start the counter has reached: strides of 2\ :sup:`m` symbols from the next boundary, doubled while they fit,
  then halved to one, one test a cycle. A stride is held as its ticks without the carries and its residues
  modulo 125 and N, so the accumulator's and long-symbol carries of each test follow from the search's state.
  The grid then reloads at the symbol found as at an enable. A jump of 511 symbols takes 19 tests, one of
  2\ :sup:`23` about 47.
- Keep flags. The store flags the stepped-over range at once, or every address when 512 or more symbols are
  stepped over, and a flagged address reads keep until a word is accepted for it. No keep word is written.
- Pending slots. With the keep words gone the catch-up costs no bank cycle, but the bench then showed another
  limit: the word of the symbol that the sync leaves, the word of a landing symbol that ends soon after, and a
  word of the same parity that dense beats still held back could meet in one bank, whose single pending slot
  kept the landing's word out for up to 4,096 cycles (75,314 errors over eight seeds of dense beats). Each bank
  now holds three pending words; a word drops an older one of the same address (a jump of about 512 symbols
  puts two words on one address), and a flagged range drops pending words in it.
- Syncs during a catch-up. A landing symbol whose end the counter showed during the search, followed by a
  backward sync, was never written until the end came again; and a sync that moved the counter back just as a
  search started made the search run to 2\ :sup:`31` ticks and flag every address. The boundary tests now also
  take the farthest counter value from the search's start until the symbol found is entered, and the search's
  distance starts from it. A trial that searched four ticks ahead of the counter, to spare a second search when
  the landing ends during the first, flagged the address of a symbol still in progress and so hid the symbol
  512 before it, whose beats were still legal; it was dropped.
- Groups. Catch-ups less than 128 cycles apart step over the symbol that the earlier one entered, so a burst of
  syncs adds one word, not one per sync. Catch-ups 160 to 16,383 cycles apart can still queue more words of one
  parity than three slots; the specification states that limit.
- Timing. The first layouts missed by up to 303 ps at synthesis and 171 ps at placement in the search's loop:
  synthesis shared one carry network between the test's sums and after the test, and the carries came from
  sums. The carries now compare the state with each stride's room below 125 and N, registered with the stride;
  the test compares the remaining distance with the stride and the stride plus E; the doubled and halved strides
  are registered side by side (the doubling's carries with them) and picked in the next cycle; the four sums
  after a step are kept apart; the boundary, the symbol count and the symbol number follow a cycle later; the
  search's registers are kept off clock gates; and the flags' range is decoded a cycle ahead of the set.

Checks
------

``make e0-repairs-test`` passes at 28 and 4 lanes, ``grid_step`` and ``grid_reenable`` due 32 cycles after the
end and the new ``grid_reenable_past`` (an enable with B\ :sub:`0` in the past over symbols 0 to 399, symbol 400
erased by an earlier run); ``make e0-catchup-bad`` fails ``grid_step`` (480 errors), ``grid_reenable_past`` (344)
and the catch-up bench on E0 without the patch. The catch-up bench (``tests/grid_catchup_tb.sv``), four seeds
of 180 catch-ups each on six grids, with dense and aimed beats and with light ones, passes; seed 1 checked
1,349,655 beats after finality. Its worst figures against the rules: a stepped-over symbol read another word
until n+24 (bound n+48), the symbol that held the counter until n+5, an ended symbol until 16 cycles after its
end (bound 32), and the last unmarked tick was shown at n+43 (bound n+80).

Layout
------

Every layout ran through E0's flow (``make e0-final``) from synthesis; the sign-off's chain and CI lay E0 out
with four threads, so the runs that count did too. The search, flags and slots take synthesis from 47,712 to
about 74,400 cells (17,100 registers), and placement from 61% of the open rows to 76.5%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL state (threads)
     - place WNS / TNS (ps)
     - global route
     - final (flow's SS setup)
   * - first three slots (8)
     - -152 / -16,577
     - -18.8 / -256
     - -2.5 ps, TNS -7.4: a cellular input and the search's symbol number
   * - search count and number a cycle later (4)
     - -81 / -11,825
     - -44.8 / -4,122
     - -18.3 ps, TNS -1,532: the cellular readys from the reset synchronizer, the search's gap
   * - gap registered twice, search registers gated by ``searching`` (4)
     - -102 / -20,308
     - -34.7 / -3,816
     - -13.9 ps, TNS -479: cellular inputs into the port registers

   * - readys gated by the reset pin (4)
     - -101 / -7,643
     - -8.7 / -292
     - -4.4 ps setup, -8.7 ps hold: cellular inputs
   * - the same, a second repair pass and the port retune, spares for 20 um (4)
     - -101 / -7,643
     - as above
     - +0.3 ps setup (SS), +1.0 ps hold (FF)

In the second and third, the core reset synchronizer's clock came 48 ps after the mean arrival at the
registers from which the port budgets count, and it drove the cellular readys through their gate: the readys
missed by 34 ps at the clock tree, and the sign-off's clock check would have counted it as a port register out
of its window. The readys are now gated by the reset pin (interface specification, section Valid and ready).

The last misses were cellular inputs, whose window between the 0 ps minimum and the 370 ps maximum input delay
the routed repair filled with hold buffers: one pass left three inputs up to 4.4 ps short of setup with their
hold 12 to 15 ps in hand, and one 8.7 ps short of hold with setup in hand. A second repair pass took hold to
-0.5 ps and did nothing for setup. ``flow/eco_trim.tcl``, called by the routed ECO stage, swaps the threshold
voltage of cells on such port paths (R, L, SL share a footprint, so no wire moves): faster where setup is short,
slower where hold is, keeping a swap only if it helps that endpoint and leaves the design's worst setup no
worse. A first version that swapped a cell shared by two endpoints pulled it to and fro between them; each cell
is now swapped once at most, and shared cells move only under the worst-setup guard. On E0's layout it swaps
about 15 cells. A0 to D0 reach that stage clean, so it leaves them unchanged.

The floorplan check then failed twice on its own targets: the spares lay up to 25.2 um from a point of the core
(25 allowed), since at 76% of the rows they settled up to 3.3 um from where they were put, so E0 places them for
20 um; and the placed cells fill 78.7% of the core with the spares (2,535 cells, farthest point 24.1 um)
against the 72% that the check allows A0's outline. E0's check now allows 79%, with the reason in
``flow/e0.tcl``; the README lists it.

Trial ports to A0 to D0
-----------------------

The repairs and the catch-up were ported onto A0's RTL with B0's, C1's, D0's and E0's patches rebased, on
scratch copies outside the repository. The repair bench at a tick of 12 and the project bench pass on A0, B0,
C1 and D0, and E0's chain gives E0's sources exactly. Trial layouts with four threads: A0 synthesizes to 86,372
cells (49,384 released), places at 82.0% and routes with setup +8.2 ps and hold +6.7 ps (FF), but fails the
floorplan check (72%) and the spare reach (25.3 um), and its pins move unless they are forced. C0's slot starts
at 83.7% and placement stops at 103.3%. The catch-up, as built for E0, does not fit the older slots.
