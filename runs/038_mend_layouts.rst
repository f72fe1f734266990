Run 38: the mend in A0 to D0, laid out and closed
=================================================

Cause
-----

Run 37 carried the mend of A0 to D0 (the readys at a reset, the tracker's pipelined take, a catch-up search for
each grid, keep flags and the mask stores' input hold) as far as the first sign-offs, outside the build. Four
results stood in the way: B0's sign-off failed on slew (345 ps against 320 ps at six pins), C0 missed setup by
9.2 ps, D0 missed it by 3.8 ps once its clock slew was cleared, and C1's change had not been redone on the final
C0. A0's sign-off had not finished its audit of the shift mode, and one mutant of the sign-off's draw (timer 1's
``catching`` flag stuck at 0) survived every bench run.

The work below starts from run 37's patch, applied to the sources (``repairs/a0_mend.patch`` in ``rtl/``, B0's
rebased RTL patch, the bench run ``mend`` in every revision's bench copy, A0's pin table). Layouts use four
threads; each was built from synthesis on this machine, whose earlier build had been lost with the machine.

Fixes
-----

B0's slew. The six pins lay on one net, a repair inverter's 70 um run to the bypass cells of both reset
synchronizers of the core and to their mode inverters. ``scan_mode`` and ``scan_enable`` are constants of the
functional constraints (``scan_mode`` of the shift constraints too), so the router's repairs see no slew on the
nets behind them: the flow's own timing gave 27.5 ps at ``u_core_reset_ring_sync.u_bypass/B1``. Without the
constants the same timer gives 218.5 ps at the pin where A0's sign-off found its worst slew, 218.7 ps, so the
sign-off judges these nets without the constants. The routed repair now ends with ``flow/eco_test_slew.tcl``:
with the test controls' constants taken off and the limit tightened to 80% of the kit's 320 ps, each driver of
a net that is constant in the functional mode and still over that takes the next size, and the resized cells
are legalized in place and routed. On B0 it resized ``rebuffer7973`` from INVx1 to INVx2; on D0
``u_core_reset_sync.u_mode_inverter`` from INVx1 to INVx2; A0, C0 and E0 have no such net (A0's eco stage,
rebuilt with the new scripts, gives a netlist and DEF equal to those it gave before, byte for byte). B0's
sign-off then passed ``electrical``.

C0's setup. With the mend, C0's latest paths run from a tracker's ``sync_select`` (fanout 31) through a chain of
ten OA332 cells to its ``start_reached``; the global route reads them 20 ps later than the placement did, and
the routed repair and the retune of run 37 ended at -9.2 ps with every cell on the path already SLVT. Two
endpoints missed: tracker 4's ``start_reached[1]`` (-9.2 ps) and tracker 3's (-3.8 ps), each with a capture
clock earlier than its launch, 240 ps or more to spare on the paths that they launch, and 30 ps of hold. Three
ways were tried:

============================================== ===================================================================
Attempt                                        Result
============================================== ===================================================================
the tree spends up to 20 ps of skew on paths   no change: the tree gives no skew on purpose behind clock gates
where it pays (``-useful_skew 20``, also with  (CTS-0925); global route -18.8 ps as before; dropped
a skew limit of 50 ps)
the repair behind the tree aims 15 ps further  global route -30.2 ps, worse than -18.8 ps; stopped and dropped
a later clock for the two registers            routed -1.8 ps after legalizing and routing, +0.3 ps after the
(``flow/eco_skew.tcl``)                        last repair and retune; kept
============================================== ===================================================================

``flow/eco_skew.tcl`` runs after the retune and only while setup at SS is short: a register at a failing endpoint
whose launched paths keep 60 ps and whose hold keeps 15 ps (functional and shift modes) takes a clock buffer
(BUFx4, LVT) of its own beside it, in front of its clock pin. The buffers are legalized with the cells of logic
and their clock nets routed again. A0, A1, B0, D0 and E0 meet setup before this step and are unchanged by it.

D0's clock slew. Run 37 resized the trunk buffer ``clkbuf_2_1__f_core_clk`` after the repairs, which cleared the
60 ps limit but left -3.8 ps. The resize now comes first in the routed repair, so the repairs see the clock it
leaves: -27.1 ps after the resize, +0.8 ps after the repair.

C1's change. The read decode of ``GATE_CONFIG[3]`` is found by its synthesis name in B0's netlist, which the
mended RTL changed (now ``_063864_``, an AND3); the script also checks that the net's inverse meets the enable's
bit 0 in the read multiplexer. The first layout missed setup by 9.8 ps at the tail flops: the five spare loads on
the clock gate's enable (an AO21x1) gave it 268 ps of slew. A spare BUFx2 beside the enable's driver now drives
the tail's gates; C1 then meets setup with +0.3 ps (C0's own worst path).

Bench and checks
----------------

- Timer 1's ``catching`` flag: the bench run ``mend`` gained a case in which a sync moves the counter back
  behind the end of the symbol that a catch-up has shown, while the three grids still catch up (landing symbol
  200, the counter back 40 ticks). The symbol must stay final and read keep, and the marks posted on its ticks
  after the second sync must reach no word. With ``catching`` held at 0 the case fails (6 errors with the fault
  in all grids, 2 with it in grid 1 alone, on A0's and B0's copies); on the sources it passes on A0, A1's second
  step, B0, C1 and D0. The run grew by 3.7% in cycles (81,813).
- The repair bench runs on A1's two steps too (``make mend-a1``), beside A0, B0, C1 and D0; C0 is built from
  B0's sources.
- ``make mend-bench-bad`` runs the bench run ``mend`` on A0's sources as released, with the bench patch: it fails
  with 4,346 errors (4,338 before the new case), as it must.
- The proofs of ``make formal`` read the trackers as built (below).

Layouts
-------

The flow's own timing on the routed layouts, four threads:

============== ============ ============ ========================================================================
Revision       setup, SS    hold, FF     note
============== ============ ============ ========================================================================
A0             +5.2 ps      +5.3 ps      pins from the pin table of release 1.0
A1, change 1   +5.2 ps      +5.3 ps      spares found, as in run 37
A1, change 2   +5.2 ps      +5.4 ps
B0             +7.3 ps      +8.4 ps      one test-control driver resized
C0             +0.3 ps      +2.0 ps      two late clocks
C1             +0.3 ps      +2.0 ps      the change with the enable's buffer
D0             +0.8 ps      +5.1 ps      the trunk buffer resized first, one test-control driver resized
============== ============ ============ ========================================================================

Sign-offs of single revisions on these layouts, with the bench as it stood before the ``catching`` case (so
``mutants`` and ``record`` were expected to fail; ``record`` compares with release 1.5's figures):

- A0: 28 groups passed, the shift audit included; failed only ``record``. Setup +12.7 ps, hold +5.3 ps, 78.46 mW
  (release 1.5 71.16 mW; A0 has no power goal), IR drop 2.27%, 27 of 30 mutants (bar 26).
- B0: 28 groups passed, ``electrical`` included; failed ``mutants`` (25 of 30, bar 26: the ``catching`` mutant,
  which the new case catches, among the survivors) and ``record``. Setup +11.0 ps, hold +5.5 ps, 60.15 mW
  (goal 64.0 mW; release 1.5 61.46 mW), IR drop 2.03%.
- C0: setup +4.3 ps at SS and hold +0.09 ps at FF by the sign-off's timing (the worst hold at a connectivity
  schedule input); the run was stopped when run 39 started.

Not run here: the sign-offs of A1, C1, D0 and E0 on these layouts, which run 39 takes up.
