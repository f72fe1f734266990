Run 7: what the equivalence check found on the way to A1
========================================================

Three faults showed only in the proofs of the layout against the RTL. Each proof runs on the netlist of a stage
with the scan controls held off and the scan outputs taken away.

Folded end carry
----------------

A1's first change reconnects the four tie-high cells that feed the connectivity trackers' end incrementers. On
the layout of run 5 the proof of that change against its RTL ran for 11 minutes without a verdict. A trace of
the netlists showed why: after synthesis all 16 sampled end and wrap registers of tracker 4 read the carry net,
after placement only 2 of them did. Placement repair had folded the constant into the incrementer, so the
metal change alone would not have made the end exclusive.

Placement now marks the four ties and their nets dont_touch before the first repair (``flow/place.tcl``). On
the next layout all 66 end and wrap registers of each tracker read the carry, and the proof of change 1 shows
the netlist equal in about a minute.

Chain end behind a shared buffer
--------------------------------

The first version of the scan re-stitch after the clock tree walked back from each ``scan_out`` port through
buffers to find the chain's end. On some chains repair had put a slew buffer on the last flop's output that
also drives functional logic, and the re-stitch moved that buffer's input to the new last flop. The proof of
the clock-tree netlist then searched without a verdict. With every scan input tied to 0 in a copy (scan is held
off, so this changes nothing that should matter) it failed at once, with a difference at the output
``ring_out_flit[12]``.

A chain's end now stops at the first net that carries anything else, and the proof of the clock-tree netlist shows it
equal in about a minute. The layouts built with the faulty re-stitch (two trial builds) were dropped.

Spare flop without a name
-------------------------

Change 2 gives the register ``late_schedule`` to a spare scan flop, which keeps its spare's name. The proof
paired registers by behaviour and searched for over 10 minutes. Renaming the flop in the database made it pass
in a minute, but sign-off's frozen check then counts a cell removed and one added. The flop keeps its name, the
change's record maps it to the register, and the proof reads a copy of the netlist with that name; it shows the
netlist equal in about a minute.
