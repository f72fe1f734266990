Runs 27 and 28: revision E0 with its repairs
============================================

Three faults were found at E0's ports with legal input, in units that every revision from A0 to E0 shares
(interface specification, sections Valid and ready, Window tracker and Marks as they stood in release 1.5):

- A ready stayed high for a cycle after its reset was sampled low: each ready register was cleared by a copy of
  the synchronized reset one edge later, so ``llr_in_tready`` and the four ``cellular_schedule_ready`` bits
  took a beat and four entries at the edge after the first that sampled ``core_reset_n`` low, and the
  connectivity ports did the same on their clock. All were lost with the reset.
- The tracker took one entry at a time and held it through the timeline read and its capture, sum and end
  stages before a slot was loaded, about six cycles an entry, also when the entry was a window of duration 0 or
  one that a sync had ended, which it then dropped without effect. With two slots it got through about two
  entries a tick.
- The grid stepped one symbol about every four cycles after a forward sync, and a symbol's word was written only
  as the grid stepped past it, so beats of a symbol that the counter completed while the grid still stepped
  towards it read the word of symbol k-512 or older after the symbol was due to be final.

These runs mend the three in E0 (``e0/repair.patch``, applied after E0's own patches), lay E0 out again from
synthesis and sign it off. A0 to D0 keep their released layouts and the faults, which the interface
specification now states per revision. All layout stages ran with four threads.

Inputs and their results
------------------------

The repair bench (``tests/repairs_tb.sv``, ``make e0-repairs-test`` and ``make e0-repairs-bad``) drives each input
at the ports, at a tick of 14 and 581.287 ps, on E0's sources with and without the repair patch:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Input
     - Without the repair patch
     - With it
   * - ``ready_reset``: valids held high, ``core_reset_n`` (and ``connectivity_reset_n``) asserted at 30 points
       over a cycle
     - a beat and four entries taken at edges a and a+1 at every point, 540 errors
     - nothing taken at or after edge a at any point (28 and 4 lanes)
   * - ``zero_windows``: [s-6, s), k windows [s, s), then W = [s+1, s+5), cellular and connectivity
     - exact for k <= 2, 5 to 53 cycles late for k = 3 to 11, W lost from k = 12
     - exact for every k tried (0 to 130); the run checks 0 to 14
   * - ``forward_sync``: N windows [f+8j, f+8j+4) queued, a sync to X past them, W = [X+d, X+d+5)
     - exact for N <= 3, W lost from N = 15
     - exact for N <= 5 at X+1 and N <= 12 at X+2, two cycles late for each further entry
   * - ``grid_step``: symbol 0 erased, a sync to B(513) - 20 after symbol 1, beats of tag 0 from the due cycle
       on, each victim
     - beats read symbol 0's erase until about 1,765 cycles after B(513) is first shown
     - beats read keep from 241 cycles after B(513), the rule's bound for this case (below)
   * - ``grid_reenable``: the grid enabled again with B0 400 symbols back while symbol 400's old erase is stored
     - a third of the beats after the due cycle read the old erase
     - keep from 32 cycles after the end is shown, as without a catch-up

The grid's expectation of 32 cycles after B(513) for the jump is not met: the sync lands 281 cycles before that
end after a jump of 511 symbols, and the 511 keep words need at least 511 cycles through the store's one port.
Finding the symbol that the counter lands in within a tick or two would need the length of 2^i symbols for
every i up to 22 (each depending on the remainder's and the long-symbol counter's phase), and the up to 511
addresses stepped over would need a range override in the look-up, about 3,300 flops and a compare in the
look-up path, which E0's area and period do not leave room for. The interface specification, section Marks,
now gives the finality of a symbol that ends during a catch-up: j + 7 + 3q free cycles after the sync (241
cycles after B(513) in the bench's case, where no beat competes before the due cycle).

Repairs
-------

- Readys: each ready is its register gated by the port's synchronized reset (one AND). A first version cleared
  the ready registers asynchronously by the synchronized reset; it met the same inputs but took 11 registers
  out of the scan chains, since the kit has no scan flop with an asynchronous clear, and was replaced before
  sign-off.
- Tracker: takes pipelined through a capture and a sum stage (one take every two cycles), windows of duration 0
  dropped at the capture stage while the counter is valid, ended windows in their first slot cycle, at most two
  entries held, or four once one has been dropped. 70 flops a tracker.
- Grid: the boundary after the current one is kept and tested a cycle ahead, so the grid steps one symbol a
  cycle while behind; stepped-over symbols are counted and written as keep words in order. 56 flops a victim.

The limits were measured by directed simulation on both RTL versions at ticks of 12 and 14 and then written as
the rules of the interface specification. Random legal schedules (16 seeds, 8 timelines of 110 windows, 30% of
duration 0) gave the same gate traces cycle by cycle on the old and the mended tracker. The catch-up rule is
checked against random and aimed beats over 40 catch-ups a seed (``tests/grid_catchup_tb.sv``, ``make
e0-grid-catchup``, about 70,000 to 84,000 beats checked a seed); with 6 free cycles in place of the rule's 7 the
same run fails with 563 errors. The window-pair proof follows the new stages and passes by induction at depth 2.
E0's bench (12 runs) and D0's bench at a tick of 12 pass; D0's ``reset_lengths`` run at a tick of 12 now takes
19,862 cycles against D0's 19,921, because entries offered at the first edges of its resets are no longer
taken, and every other run's cycle count equals D0's.

Layout trials
-------------

====================================== ================ ================ ================
Figure                                 Trial a          Trial b          Trial c
====================================== ================ ================ ================
repairs in the netlist                 readys cleared   a, and the grid  readys gated,
                                       asynchronously,                   tracker, grid
                                       tracker
setup at placement, ideal clocks       -84.1 ps         -61.4 ps         -78.9 ps
setup after the tree                   +0.4 ps          +0.0 ps          +1.4 ps
setup at global route                  -6.5 ps          -8.6 ps          +0.1 ps
routed, before the routed repair       not kept         not kept         -9.5 ps
after the routed repair, SS setup      +0.3 ps          +0.3 ps          +0.1 ps
after the routed repair, FF hold       +3.6 ps          +3.3 ps          +3.5 ps
overflow at global route               0                0                0
====================================== ================ ================ ================

Every trial's worst paths at global route and after the routed repair are port inputs: ``llr_in_tvalid``
through the enable of the look-up's 375 first-stage registers (trial a), the cellular schedule words into the
port registers (trials b and c). They take the input delay of 270 or 370 ps from the mean clock arrival with
the late derate, reach registers clocked about 44 ps earlier with the early one, and carry hold buffers for the
minimum input delay of 0 ps. No repaired unit is among the worst paths. A routed repair that aimed at 3 ps of
setup on trial c's routed layout reached +0.6 ps and was not kept.

Sign-off
--------

Run 27 signed off trial c (``make signoff-e0``, eight jobs): 28 checks passed, and two failed::

   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  record       19 of 24 items passed
         fail power_mw: 73.46, recorded as 72.002 (within 1.44)
         fail synth_cells: 47692, recorded as 45883 (within 918)
   SIGNOFF FAIL mudanjiang_idc_e0 (not signed off): 28 passed; failed: mutants, record

Setup +3.1 ps at SS (``llr_in_tvalid`` to the look-up's first stage), hold +0.9 ps at FF (a cellular schedule
word into its port register), power 73.46 mW on the locked workload (goal 74.6 mW). The record's figures are
release 1.5's. Five of the six mutants that survived lay in the repaired logic, which the sign-off's bench did not
reach: slot 6's held window of duration 0, slot 0's first-cycle flag, bit 14 of tracker 3's captured start
while it waits, tracker 7's drop-mode terms, and a wrapped window's load in tracker 4; in the control draw, the
step code of victim 1's grid. E0's own bench run ``tick`` gained checked cases, written from the interface
specification, on every timeline and every victim: two held windows with high and wrapping starts, syncs that
end the held windows and 3 or 10 queued entries with the next window at the rule's limit, second syncs past
three and four held entries with the timeline's ``LEVEL``, ten windows of duration 0 taken while the counter is
invalid, and a catch-up at the enable while beats keep a bank busy. Each of the seven mutants, rebuilt in its
instance, fails the run; the run takes 111,420 cycles (65,964 before) and the twelve runs 8 s.

Run 28 signed off the same layout (rebuilt from synthesis with four threads, equal at every stage) with the
extended bench and ``--record``: SIGNOFF PASS, 29 checks, with the same slack, power and area as run 27 and 27
of 30 mutants caught (bar 85%). Three survived: the reset bypass pin and bit 6 of victim 1's scale minimum, which
the proofs cover, and slot 6's held window of duration 0. The sign-off's mutant turns off one slot's flag,
whereas the copy built for the bench turned off both; with one slot left, the ten zeros were still dropped in
time and the windows behind them stayed exact. The interface specification then stated that a window of
duration 0 held while the counter is invalid is dropped as soon as the counter is valid, and the case gained
windows W2 to W5 behind W1 and each timeline's ``LEVEL`` after the sync (1 each: the tracker, having dropped
entries, takes until it holds four). A held zero leaves W4 in the timeline (``LEVEL`` 2 on timeline 6), and the
case now fails on the mutant with either slot's flag or both turned off. The twelve runs pass, the tick run
taking 111,472 cycles; run 29 repeats E0's sign-off with it.

========================================= ====================== ======================
Figure (sign-off, SS unless named)        Run 26 (release 1.5)   Run 28
========================================= ====================== ======================
setup, func                               +7.4 ps                +3.1 ps (``llr_in_tvalid`` to the look-up's first stage)
setup, shift                              +216.9 ps              +160.0 ps
hold, FF                                  +2.7 ps                +0.9 ps (a cellular schedule word)
power on the locked workload              72.00 mW               73.46 mW (goal 74.6)
synthesized cells                         45,883                 47,692
cell area                                 8,611.0 um2            9,026.6 um2
timed endpoints                           60,692                 64,359
SLVT share of cells                       15.7%                  21.2%
spares, reach                             2.30%, 24.1 um         2.19%, 24.1 um
M7 tracks free over the full height       2,144 of 3,409         1,868 of 3,409
clock-pin slew, worst                     50.8 ps                52.3 ps
port-register skew, func                  14.1 ps                9.2 ps (limit 29.1)
static IR drop, VDD and VSS               1.67%, 2.15%           1.74%, 1.88%
worst output setup                        +36.1 ps (run 25)      +39.4 ps (the core reset's synchronizer to
                                                                 ``cellular_schedule_ready[2]``)
line and branch coverage                  99.7%, 98.9%           99.7%, 99.0%
mutants caught                            28 of 30, 20 of 20     27 of 30, 20 of 20
========================================= ====================== ======================
