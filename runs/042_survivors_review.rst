Run 42: bench cases for two surviving mutants, the design review's runs for DR-H1 and DR-H5, and the sign-offs' function groups on the new bench
================================================================================================================================================

Two mutants had survived release 1.6's sign-offs without a test or a proof: tracker 6's empty flag not loaded
on a landing (``slot_land`` stuck at 0 in ``slot_empty``, A0 to D0) and victim 2's store whose slot 1 takes
the writer's word whatever its bank's accept (``bank_accept[1]`` stuck at 1 in ``slot_accept``, E0). Two
findings of the design review, DR-H1 and DR-H5, had no run. This run gives each a test, a proof or a run, on
commits c0b5d54 to 993d913 (survivors) and 1e4f99e to e062619 (review runs).

Tracker 6's empty flag
----------------------

The flag marks a window of duration 0 that reached its slot while the counter was invalid, so that it is
dropped once the counter is valid. On A0 the connectivity trackers' end carry is tied high, so no
connectivity entry is empty and every landing writes 0: the mutant changes no port. ``empty_flag_a0`` (both
slots, each slot alone, and the form that writes 0 on a landing, ``tests/formal/tracker_empty_flag.sby``)
proves the mutated tracker equal to the original at every port by k-induction from a start with both flags at
0, the sign-off's start of zeros; ``empty_flag_bad``, the same miter on the exclusive cellular tracker, fails
at ``window_class_port``. A flag that powered up at 1 would drop the first window of its slot, which a
throw-away variant of the proof showed; the proof does not cover that start.

From A1 on the connectivity end is exclusive and the mutant keeps two such entries until the counter reaches
their start, which delays ``LEVEL`` and the windows behind them. The bench run ``mend`` (``a0/bench.patch``)
now places its windows of duration 0, taken while the counter is invalid, on timelines 4 to 7 too, wherever
the bench's own end rule makes such an entry empty (not on A0, where 24 one-tick windows on one tick would
break the entry rules). With the flag's load removed from tracker 6 by hand, ``mend`` fails on A1's two
steps, B0, C1 and D0 with two errors (``LEVEL`` of timelines 4 to 7 and the Wi-Fi gate), in Verilator and in
the four-state simulator with the flag starting at 0; it passes on their sources.

E0's store slot
---------------

The draw changes slot 1's term alone, so the odd bank's slot 1 takes the writer's last word whenever slot 0
is full. Right after an odd word is accepted that is a copy of the same word, so the codes stay right, but the
bank then holds the LLR input with two words waiting, which the interface specification (section Marks) does
not allow. E0's bench run ``tick`` (``e0/bench.patch``, task ``pending_pair``) now finishes two marked odd
symbols while beats hold the odd bank and fails when ``llr_in_tready`` falls: with slot 1's or slot 2's term
stuck by hand it reports ``llr_in_tready low in 3 cycles while the odd bank held the words of symbols 2509 and
2511`` in Verilator and in the four-state simulator, and it fails with slot 0's term and with all three (11
errors, Verilator). It passes on E0's sources. The case checks the hold rule; no run showed whether the
mutant could ever copy an even word into the odd bank.

The sign-offs' function groups
------------------------------

``signoff run <configuration> --only lock,design,bench,coverage,mutants -j 4`` for each of the eight
configurations in a clean clone of commit 993d913 after its CI run had passed there (every design copy built
by CI), two at a time:
each SIGNOFF PARTIAL with all five groups passed, in 264 to 428 s.

========== =============== ============== =====================================================================
Sign-off   Lines, branches Mutants        Survivors
========== =============== ============== =====================================================================
A0         99.6%, 98.8%    27 of 30       reset bypass pin, timeline 3's SRAM write enable, tracker 6's empty
                                          flag (proved, above)
A1 step 1  99.4%, 98.0%    27 of 30       reset bypass pin, timeline 3's SRAM write enable, scale minimum's bit 6
A1 step 2  99.4%, 98.0%    27 of 30       the same
B0         99.4%, 98.0%    27 of 30       the same
C0         99.4%, 98.0%    27 of 30       the same
C1         99.4%, 98.1%    27 of 30       the same
D0         99.4%, 98.1%    28 of 30       reset bypass pin, scale minimum's bit 6
E0         99.8%, 98.5%    28 of 30       reset bypass pin, scale minimum's bit 6
========== =============== ============== =====================================================================

Every control mutant was caught (20 of 20). Each survivor now has a proof that it changes no port
(``make formal``). The whole sign-offs were not run again on this bench: release 1.6's figures stay those of
runs 39 and 40.

DR-H1: a second sync after the landing symbol's end
---------------------------------------------------

The repair bench's run ``landing_group`` (``make review-runs``): one grid at L = 256 with a window that erases
symbol 10 alone. In symbol 2 a sync at edge n1 loads B(11) minus ``land`` ticks, so the counter first shows
B(11) in cycle c = n1+1+T*land. A second sync at n2 = c+3, and in another case at n1+95, moves the counter past
the end of symbol 11, under 96 cycles after the first and after symbol 10 has ended. A beat of symbol 10 goes
in every cycle from c+32 to n2+492, for the three victims.

- Land 1 (``landing_one_tick``): the landing tick is left unmarked, which the specification allows, and every
  beat reads keep from c+32. It passes on A0 and E0.
- Land 2 to 7 on A0, 2 to 6 on E0 (``landing_marked``): every beat from c+32 to n2+492 reads the symbol's
  marked word (erase), so the codes never change after c+32, as the single catch-up's rule gives. The group's
  rule steps the symbol over and asks for keep from n2+192: 36 cases fail on A0 and 30 on E0 (A0 land 2 with
  the second sync at c+3: 163 beats read erase before n2+192 and 301 after it).

The symbol timer steps a landing symbol over only when the next search leaves it, so once the grid has left it
the single catch-up's rule holds. The design and the specification's group rule disagree here.

DR-H5: a grid enabled while the mask stores are cleared
-------------------------------------------------------

The run ``clear_enable``: after a core reset released at edge r, the grid is enabled and started at every
sixth cycle from r+130 (E0 r+150, the earliest that the ring allows) to r+258, with a window on timeline 4 that
erases every tick and a sync inside each symbol that ends it 3T+2 cycles (``clear_enable``) or 2T+2 cycles
(``clear_enable_short``) after it starts. The stores are cleared at r+259. Victim 0, L = 256, each reset
watching one of symbols 0 to 7 with a beat in every cycle up to 400 cycles after it is due.

========= ============== ================ ============================ ===============================
Revision  Symbol length  Started at       Symbol 1                     Later symbols
========= ============== ================ ============================ ===============================
A0        3T+2           r+130 to r+142   final up to 12 cycles late   symbol 2 reads keep for good
A0        2T+2           r+130 to r+178   final up to 36 cycles late   symbols 2 to 4 read keep for good
E0        3T+2           r+150 to r+258   on time                      on time
E0        2T+2           r+150 to r+162   final up to 7 cycles late    symbol 2 reads keep for good
========= ============== ================ ============================ ===============================

The grid waits in symbol 1 while the writer holds symbol 0's word for the clearing stores, then finds the next
symbols ended and steps over them by its own searches. Started later (A0 from r+148 and r+184, E0 from r+168
for the shorter symbols), or enabled after the clear, every symbol is on time.

Checks on the checks: ``make review-checks`` passes the grid enabled after the clear and fails both bad inputs
as it must (the single-sync landing checked from 2 cycles after the symbol's end: 2 beats on A0 and 3 on E0
read keep before erase; the enabled-after-clear case checked from 2 cycles after each end). The four-state
simulator gives the same figures (``make review-sim``, ``review-sim-checks``). ``make review-runs`` takes
116 s, of which about 100 s are two Verilator builds; it fails (listed misses) and CI does not run it. The
repair bench's other runs are unchanged: ``make mend-test`` (337 s) and ``make e0-repairs-test`` (95 s) pass.
A1 to D0 share A0's grid and stores and were not run.

Window-pair proof of A1's connectivity tracker
----------------------------------------------

The proof ends by k-induction with yices, and z3 had been undecided after 40 minutes. ``tests/formal/
window_pair.sby`` run by hand in a scratch folder with the engine ``abc pdr`` in place of ``smtbmc yices``, on
the connectivity task (A1's tracker from the CI clone of 993d913) and on the bad input in prove mode, each with
a time-out of 60 minutes beside CI: both were undecided when the time-out ended them. The
proof still rests on yices alone.
