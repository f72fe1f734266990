Runs
====

Each run that decided something has a record beside this table. Figures are at the slow corner in the
functional mode unless the record says otherwise.

=== ================================ ============== ========= =========== ========= ======== ===== ===========
Run Record                           Stage reached  WNS (ps)  TNS (ps)    Hold (ps) Overflow DRC   Cells
=== ================================ ============== ========= =========== ========= ======== ===== ===========
1   001_first_synthesis.rst          synthesis      n/a       n/a         n/a       n/a      n/a   49,114
2   002_first_placement.rst          global route   +7.2      0           +10.0     0        n/a   57,631
=== ================================ ============== ========= =========== ========= ======== ===== ===========
