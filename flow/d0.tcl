# revision D0: C1's function with the timelines in two-port register files, laid out in C0's slot

# C0's outline and die, frozen in C0's abstract
set core_height 118.80
set die_height 123.12
set aspect 1.8
set utilization 0.639

# timelines in register files; the mask and scale SRAMs keep their macros
set timeline_master fakeregfile_128x64
set sram_masters [list $timeline_master $mask_master $scale_master]
set sram_lefs [lmap master $sram_masters { file join $platform lef $master.lef }]

# Each pair of register files (26.72 um) is centred under C0's pair of 128x64 SRAMs (43.44 um), so under the
# same schedule ports. That leaves about 8.4 um of rows at both ends of the north row, and no register file
# lies beside a west or east pin although the row reaches down to 87.36 um.
set timeline_pair_centres {23.885 80.693 137.501 194.292}

# every pin where C0's routed layout has it, none spread again
if {[info exists ::env(D0_PIN_SOURCE)]} {
  set pin_source $::env(D0_PIN_SOURCE)
} else {
  set pin_source build/c0/final/mudanjiang_idc.def
}
set pin_respace_sides {}

# no metal-change logic; the tree options are B0's
set end_carry_ties 0
set cts_options {-clone_clock_gates}

# With the mend the final extraction found 60.5 ps of slew at the input of clkbuf_3_1__f_core_clk, on the trunk
# net of clkbuf_2_1__f_core_clk, against the 60 ps limit (run 37); the routed repair gives that driver the
# next size.
set eco_clock_resize {clkbuf_2_1__f_core_clk BUFx16f_ASAP7_75t_L}

# gates whose registers lie more than 30 um away are moved to them or copied ahead of the tree, as in C0
set gate_reach 30
