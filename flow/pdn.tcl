source flow/config.tcl
source flow/lib.tcl

set_thread_count $threads
read_db $build/floorplan/$top.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [dbu_to_um [$core xMin]]
set core_bottom [dbu_to_um [$core yMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# m5 pairs sit midway in the free part of each m7 period, so their via stacks to m8 stay off the reserved tracks
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [dbu_to_um [$m7 getPitch]]
set period [expr {$m7_period_tracks * $m7_pitch}]
set free_middle [expr {($m7_reserved_tracks + $m7_period_tracks - 1) / 2.0}]
set pair_center [expr {[dbu_to_um [lindex $tracks 0]] + $free_middle * $m7_pitch}]
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set m5_offset [expr {fmod($pair_center - $pair_width / 2 - $core_left + 10 * $period, $period)}]

# m8 straps lie in the gaps between m6 pairs, so the stacks from m5 pass m6 clear of the other net
set m6_pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set m8_center [expr {$m6_strap_offset + $m6_pair + ($m6_strap_pitch - $m6_pair) / 2}]
set m8_offset [expr {$m8_center - $mesh_width / 2}]
set m8_spacing [expr {$m8_pitch / 2 - $mesh_width}]
set m9_spacing [expr {$m9_pitch / 2 - $mesh_width}]
set m9_offset [expr {$m5_offset + $pair_width / 2 + $period - $mesh_width / 2}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $period -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stack's pads on M6 and M7 run across those layers, which allow 0.64 um at most that way, so the cut arrays
# stay short of the M8 strap's width
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# srams: their m4 rails join the m5 straps that cross them
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
