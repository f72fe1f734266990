# design and kit
set top mudanjiang_idc
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set threads $::env(THREADS)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set sram_lefs [lmap master $sram_masters { file join $platform lef $master.lef }]

set lib_dir $platform/lib/NLDM
set lib_groups {SEQ INVBUF SIMPLE AO OA}
set vts {LVT SLVT RVT}
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set modes {func constraints/func.sdc shift constraints/shift.sdc}

# floorplan
set utilization 0.60
set aspect 1.6
set core_margin 2.16

# The outline was frozen for 60% at A0's first floorplan. The mend of the readys, the tracker, the catch-up and
# the mask stores fills 77.9% of the core with the spare cells (run 37), so the floorplan check allows 79%.
set utilization_growth 0.19

# outline, frozen with the RTL
# The synthesis at 28 lanes gave 7,850 um2 of cells, flops counted as their scan twins, and 9,209 um2 of SRAMs.
# At 60% utilization that asks for 28,432 um2 of core, which at 1.6:1 in whole steps of 2.16 um (eight rows)
# is 213.84 x 133.92 um (1.597:1, 59.6%). The die adds the core margin on each side.
set core_width 213.84
set core_height 133.92
set die_width 218.16
set die_height 138.24

set macro_halo_x 1.0
set macro_halo_y 1.08
set timeline_master fakeram7_128x64
set mask_master fakeram_256x64
set scale_master fakeram7_256x32
set timeline_channel 10.0
set timeline_pair_centres {}
set mask_channel 10.0
set mouth_depth 5.0
set least_gap 5.0

# pins where release 1.0 placed them by side, from its pin table; a revision that keeps another layout's slot
# takes the pins from that layout's DEF instead
set pin_source flow/a0_pins.def
set pin_respace_sides {}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  left   0.0  1.0  {llr_in_*}
  right  0.0  1.0  {llr_out_*}
  top    0.01 0.46 {cellular_schedule_*}
  top    0.46 0.54 {time_sync_*}
  top    0.54 0.90 {connectivity_schedule_*}
  top    0.90 0.99 {connectivity_clk connectivity_reset_n}
  bottom 0.02 0.28 {scan_*}
  bottom 0.30 0.45 {blank_gate*}
  bottom 0.47 0.53 {core_clk core_reset_n}
  bottom 0.55 0.60 {ring_clk ring_reset_n}
  bottom 0.60 0.95 {ring_in_* ring_out_*}
}

# m7 reservation: a third of the tracks in north-south stripes, the power via stacks between them
set m7_period_tracks 90
set m7_reserved_tracks 30

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set mesh_width 1.6
set m8_pitch 10.8
set m9_pitch 11.52
set m8_m9_cut_pitch 0.114
set stack_cut_pitch 0.078
set stack_cut_rows 7
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# bumps for the drop analysis: pads of 16 um on M9, each rail on a pitch of at most 50 um
set bump_layer M9
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_step 2.0

# placement
# the end carries of the connectivity trackers, tie cells that revision A1 changes in metal
set end_carry_ties 4
set place_density 0.68
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_domains {core_clk 16 connectivity_clk 2 ring_clk 1}
set scan_band_rows 10
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage_names {*u_sync*first* *sync_cell*first*}

# spare cells
set spare_share 0.02
set spare_allowance 1.1
set spare_pitch 35.0
set spare_reach 25.0

# At 78% of the core the mended sources' spares settle further than 3 um from where they were put, so, as in E0,
# they are placed for a reach of 20 um in place of 22.
set spare_spread 5.0

# The mended sources fill the core more densely, and the repair after the clock tree, which may place every cell
# again, carried spare clusters away from their places; the spares are held where placement put them.
set spare_hold 1
set spare_vt L
set spare_kinds {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AOI22x1 OAI22x1 TIEHIx1 TIELOx1 SDFHx1}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 30
set cts_max_slew 50
set cts_options {}

# clock buffers to resize on the routed database, name and cell in pairs
set eco_clock_resize {}
set gate_reach ""
# The trunks take double spacing on every layer against coupling, and double width on M6 and M7, where
# the long runs between levels lie, against resistance and slew.
set trunk_spacing *2
set trunk_width {M1:M5 *1 M6:M7 *2 M8:M9 *1}

# Sign-off reads hold at the fast corner about 2 ps below the router's figure, and a flat top about 5 ps
# below the block alone, so repair aims 5 ps over the constraints' own 8 ps uncertainty and no further.
set hold_margin 5

# the routed layout is repaired only where the router's own timing misses
set eco_hold_margin 0
set eco_port_setup_margin 0

# routing and fill
set extraction_rules $platform/rcx_patterns.rules
# decaps and fillers of every threshold voltage, since each filler must match the implant beside it
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set final_corners {SS TT FF}
set slvt_share 0.35

# a revision's own settings replace the values above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
