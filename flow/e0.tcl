# revision E0: D0's function and memories at the faster core clock, laid out in A0's slot with A0's outline

# both modes' constraints with E0's core clock and crossing bounds
dict set modes func constraints/func_e0.sdc
dict set modes shift constraints/shift_e0.sdc

# timelines in register files; the mask and scale SRAMs keep their macros
set timeline_master fakeregfile_128x64
set sram_masters [list $timeline_master $mask_master $scale_master]
set sram_lefs [lmap master $sram_masters { file join $platform lef $master.lef }]

# D0's register-file pairs, centred under A0's pairs of 128x64 SRAMs and so under the schedule ports. About
# 8.4 um of rows stay at both ends of the north row, and no register file lies beside a west or east pin.
set timeline_pair_centres {23.885 80.693 137.501 194.292}

# every pin where A0's routed layout has it, none spread again
if {[info exists ::env(E0_PIN_SOURCE)]} {
  set pin_source $::env(E0_PIN_SOURCE)
} else {
  set pin_source build/flow/final/mudanjiang_idc.def
}
set pin_respace_sides {}

# no metal-change logic; the tree options are B0's
set end_carry_ties 0
set cts_options {-clone_clock_gates}

# gates whose registers lie more than 30 um away are moved to them or copied ahead of the tree
set gate_reach 30

# Sign-off read a cellular port input 0.9 ps below the router's hold figure on the routed layout, so the
# last repair keeps 3 ps of hold where the router's own figure would stop at zero.
set eco_hold_margin 3

# At 76% of its rows E0's spares settle up to about 3.3 um from where they were put, against the 3 um that the
# spread allows, so they are placed for a reach of 20 um in place of 22.
set spare_spread 5.0

# E0 carries the repairs' catch-up search, keep flags and pending slots in A0's outline, which was frozen for
# 60% at A0's floorplan: with its spare cells the placed cells fill 78.7% of the core (run 31), and the
# floorplan check holds E0 to 79%, as A0 to D0 since their mend.
set utilization_growth 0.19

# The repair after the clock tree may place every cell again, and in run 31 it carried E0's spare clusters up to
# 48 um from their places, leaving a point of the core 50 um from a spare; the spares are held where placement
# put them.
set spare_hold 1

# Sign-off read a cellular input 2.9 ps below the router's setup figure on the routed layout, so the retune keeps
# 4 ps of setup at the port inputs where the router's own figure would stop at zero.
set eco_port_setup_margin 4
