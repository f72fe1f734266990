Run 37: adopting the mend in A0 to D0
=====================================

Cause
-----

A0 to D0 as released kept three faults at their ports: a ready stayed high for a cycle after its reset was
sampled low, entries that a tracker dropped without effect held up the windows behind them by about six cycles
each, and a symbol whose end the counter showed during a catch-up, or close catch-ups and syncs inside symbols,
could leave beats reading another symbol's word after the symbol was due to be final. The trial mend of runs 32
and 36 mended all three outside the build, with one catch-up search shared by the three grids. A sync that
moves the counter past the symbols of three enabled grids starts three searches, and the grid served last
waited up to 160 cycles, so the 32-cycle finality of every ended symbol, which the interface specification
states without such an allowance, failed when the catch-up bench allowed no wait.

Fix
---

The work below was done on a branch and is kept as ``repairs/adoption.patch`` (written by ``git diff`` of the
branch against commit a40fc58, without the README, the run records and the design review, which landed on
their own); it applies to the commit that carries this record with ``git apply``. It is not in the build or
CI, because C0, C1 and D0 did not close in this run (below).

- A0's sources carry the mend (``repairs/a0_mend.patch`` now records it against A0's sources as released), with
  one ``grid_search`` for each grid in place of the shared one. B0's RTL patch is the rebased one; C1's and D0's
  apply unchanged. E0 is still built from A0's sources as released with its own repair patches, and ``make
  mend-chain`` shows that the mended chain gives E0's sources exactly.
- The bench run ``mend`` (``a0/bench.patch``) joins the bench copies of A0, A1's steps, B0, C1 and D0, whose
  design files (``scripts/design_mend.py``) also name the search. C1's and D0's lists were full, so ``mend``
  takes the place of the second reset-length run there, as E0's ``tick`` does. A0's sign-off now takes
  ``build/a0/design.json``.
- A0's pins come from ``flow/a0_pins.def``, written by ``scripts/pin_table.py`` from A0's routed DEF of release
  1.0; the mended netlist alone had moved 1,402 of the 1,468 pins.
- Floorplan settings: the check allows 79% of the core (84.9% for C0), the spares are placed for a reach of
  20 um and held after placement (as in E0), and D0's tree aims at 40 ps of slew.
- A1's second change drives its tap of the bridge's reset flop through a spare buffer beside the flop, and C1's
  change finds the read decode net by its new synthesis name.
- The chain check of the floorplan check passes clock inverters (``CKINVDC``), which repair had put on one
  scan path of C0.
- The cellular ports' take uses the synchronized reset, as in E0, while the readys stay gated by the pin:
  A0's first sign-off failed its crossing check, since the pin-gated take let the raw ``core_reset_n`` reach
  the port registers.

Bench results
-------------

On the mended sources at a tick of 12 and 28 lanes (``make mend``): every repair bench run passes on A0, B0,
C1 and D0 (``ready_reset``, ``zero_windows``, ``forward_sync`` twice, ``grid_step``, ``grid_reenable``,
``grid_reenable_past``, ``held_read``, ``grid_step_all`` with and without stale words, ``close_catchups``,
``inner_syncs``); the catch-up bench passes four seeds alone and two with the three grids searching at once and
no wait allowed; the search co-simulation passes four seeds against E0's timer and the damaged search fails it.
On A0's sources as released the same runs fail:

======================== =====================
Run                      A0 as released
======================== =====================
``ready_reset``          508 errors
``zero_windows``         7 errors
``forward_sync``         7 errors
``grid_step``            2,678 errors
``close_catchups``       19,934 errors
``inner_syncs``          21,437 errors
bench run ``mend``       4,338 errors
======================== =====================

Before the fix of the ports' take, ``signoff run --only lock,design,bench,coverage,mutants`` on A0 with the
bench copy passed: 16 of 16 bench runs, lines 99.6% and branches 98.8%, 26 of 30 mutants caught (bar 26) and 20
of 20 control mutants. The survivors are the reset bypass pin and a timeline SRAM's write enable, proved
harmless (``make formal``), tracker 6's empty flag on its landing, which A0's inclusive connectivity end should
make unreachable (argued, not proved), and timer 1's ``catching`` flag stuck at 0. That flag matters only for a
search that starts after the counter has moved back during a catch-up; with a search for each grid no bench run
starts one then, so it wants a run of its own.

Layouts and sign-offs
---------------------

The final sources (with the take fix), four threads; setup and hold by the flow's own timing on the routed
layout unless the sign-off is named:

============== ============ ============ ==============================================================
Revision       setup, SS    hold, FF     result
============== ============ ============ ==============================================================
A0             +5.2 ps      +5.3 ps      sign-off: 24 groups pass, the shift audit timed out (below)
A1, change 1   +5.2 ps      +5.3 ps      spares found, proved equal; sign-off stopped after 9 groups
A1, change 2   +5.2 ps      +5.3 ps      after two script fixes; sign-off stopped after 9 groups
B0             +7.3 ps      +8.4 ps      sign-off: 17 groups pass, electrical fails, then ended
C0             -9.2 ps      +2.1 ps      misses setup after the routed repair and retune
C1             n/a          n/a          change not redone on the final C0
D0             -4.0 ps      +4.2 ps      clock slew cleared by the trunk buffer's resize
============== ============ ============ ==============================================================

A0's sign-off (``signoff-whole`` with ``--record`` in the branch, not in ``runs/signoff.csv`` here)::

    PASS  slack        45 of 45 items passed, 1598 s
    PASS  mutants      2 of 2 items passed, 4071 s
    SIGNOFF FAIL mudanjiang_idc (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The four failed groups share one run, the single-threaded audit of the shift mode at SS, which "had not
finished after 60 minutes" while four sign-offs, a layout and CI shared the machine; E0's took 21 minutes
alone. Its figures: setup +12.7 ps, hold +5.3 ps, 78.46 mW (release 1.5 71.2 mW; A0 has no power goal, but B0
to D0's of 64.0 mW is at risk by the same rise), IR drop 2.27%, 89,989 placed cells of 13,195 um2, 78.7% of the
core, 26 of 30 mutants, no DRC marker. The sign-offs of B0 and of both A1 steps ran at the same time; the
machine's memory ended B0's (the kernel killed its largest process) after 17 groups had passed and
electrical had failed on slew (345 ps at ``rebuffer7974/A`` and 339 ps at ``u_core_reset_ring_sync.u_bypass/B1``,
six pins over the 320 ps that the sign-off allows, which the flow's own limit check did not see), and the A1
runs were stopped.

C0's worst paths run from a tracker's ``sync_select`` to ``start_reached`` through a 16-bit compare of
OA332 cells, all SLVT after the retune, with the capture clock 44 ps earlier than the launch. The retune ran out
of cells to trim, and more rounds gained nothing. D0's first layout met setup (+3.5 ps) but broke the clock
slew limit at ``clkbuf_3_1__f_core_clk/A`` (60.5 ps); a tree aimed at 40 ps missed setup by 33.5 ps, and the
routed resize of the trunk buffer (``eco_clock_resize``) cleared the slew but leaves -3.8 ps.

Not run: C1's change on the final C0, the sign-offs of B0 to D0, the hand-off views, the release digests and
the base-layer XORs. The mend is therefore not adopted: A0 to D0 are still built from their released sources,
and ``repairs/adoption.patch`` holds the branch for the next run.
