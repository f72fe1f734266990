Run 33: E0's catch-up cases in the bench, and its sign-off again
================================================================

Run 31's sign-off of E0 left four of 30 mutants and one of 20 control mutants alive. Two had been proved to
change nothing (the reset synchronizer's bypass pin and bit 6 of the scale minimum); the other three sat in
the mask store's new logic and no bench run reached them: victim 2's bank 1 taking every accepted word into a
slot (``bank_accept`` stuck at 1 in ``slot_accept``), victim 1's keep flags missing ``range_all``, and, among
the control mutants, a pending slot whose mask is loaded by every accepted word.

Bench
-----

E0's bench gains ``test_catchup`` (``e0/bench.patch``), written from the interface specification: for
victims 1 and 2 in turn, after a core reset and on a grid of L = 256, a bank of the store is held by one beat a
cycle from before symbol 5 ends, a catch-up leaves symbol 7 and lands 12 ticks before the end of symbol 107, so
that three words of one parity wait at once and are read as each becomes final, and the bank is then freed one
cycle at a time; a catch-up over 300 symbols; a group of two syncs 30 cycles apart over 531 symbols; and a
single catch-up over 520. Catch-ups are 16,384 or more cycles apart and the held bank gets a free cycle within
every 4,096. Every beat is checked against the bench's store model.

- First form: its own run, ``+test=catchup``. The sign-off takes at most twelve bench runs and failed on the
  thirteenth (``bench/runs: 13 runs (at most 12)``), so the cases now run in the ``tick`` run after the tick's
  own; ``+test=catchup`` still runs them alone.
- The sign-off's ``range_all`` mutant turned out to reach one address of the 512 (address 236 of victim 1), and
  that address was still flagged from the earlier catch-up, so reading it proved nothing. Before the group
  and before the catch-up over 520, the cases now fill every address with a marked word of its own (512 short
  symbols, each cut by a sync inside it, which is no catch-up), and after each they read all 512 symbol
  numbers as keep with unity scales, the landing symbol with its marks once final. About 19 addresses of
  victim 1 (near 418 to 436) are flagged by the group's own ranges as well, so a fault there would not show.
- Hand-made copies of E0's RTL fail the ``tick`` run with the sign-off's arguments: victim 2's bank 1 taking
  every word (241 errors), victim 1's flags without ``range_all`` at every address (984) and at address 236
  alone (2), and victim 1's slot mask always loaded (63). Every other E0 run passes unchanged. The ``tick`` run
  is 301,189 cycles (watchdog 400,000), about 6 s in the simulator.

Sign-off
--------

``make signoff-e0`` with ``--record`` and four threads, on E0's layout of run 31 (sources and layout
unchanged; the stage files' dates were brought past their inputs' by hand, since only the bench changed):
SIGNOFF PASS, 29 checks, at commit dd60fed. Mutants 28 of 30 (the two proved survivors) and 20 of 20
control mutants. The record wrote its 22 figures to ``runs/signoff.csv``, each equal to run 31's, so the file
is unchanged: setup +3.3 ps, hold +2.6 ps, 71.31 mW.
