Run 36: the mend with the input hold on A0's sources, checked ahead of adoption
===============================================================================

Run 32's mend of A0 to D0, with the input hold of E0's mask stores added (``repairs/a0_mend.patch``), was
applied to A0's sources in a scratch clone of commit e94446c with B0's patch replaced by its rebased copy
(``repairs/b0_rtl.patch``). Nothing of this is in A0's build. The run asked what adoption would still need
beyond the benches of ``make mend``, which pass.

What passes
-----------

- Sources. A1's two changes, B0's rebased patch, C1's and D0's patches all apply to the mended sources.
- Locked bench. ``signoff run --only design,bench`` on A0's configuration: 15 of 15 bench runs pass on the
  mended RTL, with the LLR latency of 7 cycles and 41.288 G LLR/s at 28 lanes, as released.
- Layout. A0's flow with four threads: routed, setup +9.5 ps and hold +23.3 ps at SS by the flow's own timing,
  with the die of A0.
- Metal changes. ``make a1-test a1-layout a1-equiv`` on that layout: A1's bench passes on both steps' sources,
  both metal changes find their spares by query (change 1 routes 4 nets again and change 2 123, with no router
  violation), and each step is proved equal to its RTL.

What adoption still needs
-------------------------

- Mutants. ``signoff run --only design,mutants`` with the locked bench catches 19 of 30 mutants (bar 26); the
  control mutants pass their bar (16 caught, bar 14). The survivors sit in the mend's logic, which the locked bench does not
  reach: the shared search (``search_up`` stuck at 0), the keep flags' group decode, the pending slots' accept
  and offset, the tracker's drop path and slot flags, and the timer's ``catching`` flag. The locked bench
  cannot change, so A0 needs a bench run of the project's own that reaches them, as E0's ``tick`` run does, and
  a way for A0's sign-off to take it. The file list in ``design.json`` also needs ``rtl/grid_search.sv``
  (the mutant check failed without it).
- Pins. A0's flow places its pins from the netlist, and the mended netlist moves 1,402 of 1,468 pins
  (``blank_gate[0]`` from x = 98.124 to 89.964 um). B0 to E0 take their pins from A0's routed DEF, and the
  released pins must stay, so the mended A0 needs its pins from the released layout, for example a pin table
  written from it by a script.
- The rest of the list in the README: specification rules for A0 to D0, the layouts of B0, C0 and D0, C1's
  metal change, the sign-off of every revision and new release digests.

Not run: B0, C0, C1 and D0 on the mended sources, and any sign-off group beyond function.
