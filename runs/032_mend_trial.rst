Run 32: a leaner mend for A0 to D0, on trial
============================================

The three RTL repairs and E0's catch-up mend (run 31) were carried onto A0's sources, with B0's, C1's and D0's
patches on top, in trial copies outside the repository. Their benches passed, but the mend did not fit the
older slots: B0's synthesized area grew from 15,550.7 to 19,763.2 um2 (macros included), A0 placed at 82.0%,
and C0's placement stopped at 103.3% of the rows that logic can use (11,630.9 um2 of rows for 12,017.1 um2 of
cells). Most of the growth is E0's catch-up: its search in each symbol timer, built for E0's clock with its
sums and strides registered side by side, the 512 keep flags of each mask store with their one-cycle range
decode, and three pending slots per bank. This run keeps the function and looks for the area.

Design
------

Four changes, in ``repairs/a0_mend.patch`` (A0's sources to the mended ones):

- One search. The three symbol timers share one catch-up search (``rtl/grid_search.sv``), which serves them
  in turn, the lowest victim first. A timer asks from its search's start until the search is granted and
  holds its state meanwhile, as it does not step while it searches; the search takes the timer's settings and
  state at the grant. The search itself keeps E0's algorithm and its cycle timing, with one register where E0
  kept the doubled and halved values side by side, one subtraction for the test (the gap less the stride, E
  when the long-symbol index carries and the accumulator's carry) instead of four, and the start of the symbol
  found taken as the counter's value at the grant less the distance left, instead of a boundary summed beside
  the search. A0 to D0 run at 678.168 ps, where this needs no more.
- Keep flags. The 512 flags per store stay; their range is decoded into groups of 16 addresses that lie wholly
  in the range, hold its first address or hold its end, each of the last two with a mask of the low bits.
- Pending words. A store's four pending slots serve both banks, each bank writing its lowest full slot, and the
  look-up also reads the word that waits in the writer, a fifth. E0 has three slots per bank.

- Held reads. After the power check below, the mask store also takes E0's held reads: a look-up of the
  address that a bank read last, with no write or clear since, takes the word at the memory's output and leaves
  the memory's clock off (the repair bench's ``held_read`` run: one read of bank 0 for 91 beats of one symbol).

A trial with two slots per bank and the writer's word failed the catch-up bench (seed 2: a symbol read another
word 383 cycles after it was final, behind two catch-ups 16,788 cycles apart), and was dropped.

Checks
------

- ``make mend-test``: the repair bench at a tick of 12 and 28 lanes on A0's mended sources passes
  ``ready_reset``, ``zero_windows`` (k up to 14), ``forward_sync`` (N up to 4, and up to 10 with W two ticks
  later), ``grid_step``, ``grid_reenable`` and ``grid_reenable_past`` (due 32 cycles after the end), each on the
  cellular timelines, as A0's connectivity end is inclusive; the catch-up bench passes seeds 1 to 4 (and 5 to 16 with
  ``MEND_SEEDS``) with E0's figures, one victim at a time.
- ``make mend-bad``: A0's released sources fail ``ready_reset`` (508 errors), ``zero_windows`` with k = 3 (7),
  ``forward_sync`` with N = 4 (7), ``grid_step`` (2,678) and the catch-up bench (113,443).
- ``make mend-cosim``: one timer with the shared search and E0's timer, on the same random grids, counter,
  syncs and writer, agree in every output but the register read data in every cycle; seeds 1 to 4 ran 1,849 to
  2,148 searches each, 298 to 1,200 of them past 511 symbols. ``make mend-cosim-bad``: a search that halves
  with the wrong carry of its doubling fails (971 mismatches).
- The three grids searching at once. The catch-up bench's contention mode (``+contend=1``: the other two grids
  run at L = 256 with B0 about 2\ :sup:`31` ticks back, so that each sync starts their searches too;
  ``+contend``: they are also enabled again with B0 far back just before each of the victim's catch-ups) moves
  every figure that a waiting search delays by ``+wait`` (``+wait_nr`` for NR): the stepped-over symbols'
  n+48, the marks' n+80, the group figures, and the 32 cycles after an end shown before the marks are due.
  With no wait allowed every victim fails (level 1: NR 1,601, LTE 304 and Wi-Fi 10,140 errors over four seeds;
  level 2: 279, 2,220 and 11,236); with 104 cycles for every victim, 12 seeds of each level pass. The latest
  beats over 24 runs of level 2 with 200 allowed needed 34 cycles of wait for NR, 42 for LTE and 98 for
  Wi-Fi; the repair bench's ``grid_step_all`` (one sync of about 2\ :sup:`31` - 2\ :sup:`22` ticks for all three
  grids) read symbol 0's old word until n+15, n+61 and n+107, and with LTE's grid enabled again just before the
  sync, Wi-Fi's until n+149. A grid may wait for the search running at its edge, those of the lower victims,
  and a lower victim's second search when its first landed in a symbol that had already ended: three searches
  of up to 51 cycles. ``make mend-test`` therefore allows 160 cycles for every victim (``MEND_WAIT``) and
  checks that none fails. That bound is reasoned and simulated, not proved, and the rule counts only the
  victim's own edges, while another grid's enable or group just before them lengthens the wait too.
- E0's figures are unchanged: the contention mode is off by default, and the default runs of the catch-up and
  repair benches give the same logs before and after it on the mended A0 and on E0.

Trial layouts
-------------

In a scratch clone of the repository at c8dc56f (its layout scripts are those before run 31's routed ECO
changes), with the mended sources and four threads:

============================ ============ ============ ============ ============================================
Sources                      B0 cells     B0 area um2  C0 placement Result
============================ ============ ============ ============ ============================================
released                     44,605       15,550.7     63.6%        release 1.5
E0's mend carried over       73,338       19,763.2     103.3%       C0 stops in placement
one-cycle tests, flag decode 66,801       18,941.6     95.9%        placed, not routed
shared search, shared slots  62,572       18,334.0     90.1%        C0 routed: 0 DRC, setup +7.6 ps, hold +1.4 ps
============================ ============ ============ ============ ============================================

Cells and area are synthesis' own for B0 (area with the macros), placement the cells over the rows that logic can
use (for the released sources, B0's placed cells over C0's rows, computed rather than placed), and the routed
figures the router's own at SS and FF after the routed repair. A0 with the same sources synthesized to 73,060 cells
(no clock gates), placed at 76.5% and routed with 0 DRC markers, setup +6.7 ps and hold +7.7 ps by the router.
A0's pins were not held to its released DEF. C0's global route had no overflow; its tightest spot (163.0, 71.8) um
held 119% of what the detailed router can fill.

A partial sign-off of the trial C0 (``--only`` placement, grid, size, parasitics, electrical, slack, corners,
routing, power, ir and drc, in the scratch clone with its C0 configuration) passed those eleven groups: setup
+14.0 ps and hold +2.7 ps over both modes and all corners, IR drop 2.28%, 73,952 placed cells of 11,627.8 um2.
Its power on the locked workload is 64.22 mW, over C0's goal of 64.0 mW (released C0: 61.58 mW); the goals
were not among the groups run. The extra flops and the pending slots' reads cost about 2.6 mW; E0 won back the
like with held reads of the mask memories (run 31). With the held reads in the mend, the trial C0 laid out
again from synthesis passed the same eleven groups: 59.91 mW (clock tree 7.49 mW), setup +8.6 ps, hold +4.3 ps,
IR drop 1.34%, 75,340 placed cells of 11,719.9 um2.

D0 from the mended sources (before the held reads), laid out by the repository's own scripts in a clone of
commit 665d38f with the rebased B0 patch, placed at 89.4% and routed with no DRC marker, setup +11.6 ps and
hold +4.1 ps by the router; it was not signed off.

Adoption checked ahead
----------------------

B0's patch does not apply to A1's sources once A0 is mended (its four window-tracker hunks meet the mend's),
so ``repairs/b0_rtl.patch`` is B0's patch rebased: applied after the mend, it gives B0's released sources with
the mend in every file, and the window tracker with both merged. C1's and D0's patches apply unchanged. E0's
own RTL patch is taken from D0 so mended to E0's sources of run 31 (``repairs/e0_rtl.patch``, by
``scripts/unified_diff.py``), after which E0's repair and catch-up patches keep only their bench hunks. ``make
mend-chain`` builds that chain and finds E0's sources, bench, model, cases and design file equal to those of
``make e0-sources``, file for file; ``make mend-chain-bad`` shows B0's released patch failing on the mended
sources. So adopting the mend keeps E0's layout and its sign-off.

What this leaves
----------------

The mend fits both slots. It is not in A0's build: adopting it means A0's sources with the patch, B0's and E0's
patches replaced by the rebased ones, the specification's rules for A0 to D0 (the figures of E0 plus the shared
search's wait), new layouts of A0, B0, C0 and D0 with A0's pins kept, new metal
changes for A1 and C1, the sign-off of every revision and new release digests.
