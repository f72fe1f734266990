Runs
====

Each run that decided something has a record beside this table. ``signoff.csv`` is written by the sign-off
command in run 5 and holds its figures. Figures are at the slow corner in the
functional mode unless the record says otherwise. Hold is the worst over both modes and every corner.

=== ============================== ============= ======== ======== ======== ======== ===== ======
Run Record                         Stage reached WNS (ps) TNS (ps) Hold(ps) Overflow DRC   Cells
=== ============================== ============= ======== ======== ======== ======== ===== ======
1   001_first_synthesis.rst        synthesis     n/a      n/a      n/a      n/a      n/a   49,114
2   002_first_placement.rst        global route  +7.2     0        +10.0    0        n/a   57,631
3   003_first_signoff.rst          sign-off      +8.4     0        +5.5     0        258   58,062
4   004_signoff_after_fixes.rst    sign-off      +13.1    0        +8.4     0        0     58,616
5   005_signoff_record.rst         SIGNOFF PASS  +13.1    0        +8.4     0        0     58,616
=== ============================== ============= ======== ======== ======== ======== ===== ======

Run 2's WNS before the clock tree was -85.0 ps (TNS -2,274.6 ps). Cells are synthesized cells for run 1 and
placed standard cells, fill and taps aside, for the others. The DRC column counts the sign-off deck's markers
outside the rules that stock blocks break too.
