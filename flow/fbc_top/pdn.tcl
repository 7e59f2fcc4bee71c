# Top grid: M1 and M2 rails and M5 straps for the top's own cells, an M8 and
# M9 mesh over the whole die, and the slices joined from M8 to their M6 pins
# through M7 straps over each slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

source $flow_dir/fbc_top/grid_alignment.tcl

# M8 offset from the lowest VDD pin of the first slice
set reference [$block findInst [lindex $bottom_row 0]]
set lowest [lindex [lsort -integer -index 1 [slice_pin_boxes $reference VDD]] 0]
if {$lowest eq ""} {
  stage_error "the slice abstract has no VDD pin on M6"
}
set vdd_centre [expr {([lindex $lowest 1] + [lindex $lowest 3]) / 2.0 / $dbu}]
set m8_offset [expr {fmod($vdd_centre - $core_bottom, $strap_pitch)}]
set half_pitch [expr {$strap_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$half_pitch - $m8_strap_width}] \
  -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches above M5 keep the via arrays inside the kit's spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps over each slice join its M6 pins to the M8 straps above.
# M8 and M6 run the same way, so a direct V6 and V7 stack along each pair
# would lay an M7 bar across the whole slice every 2.7 um, and no vertical
# wire of the top could then cross a slice (global routing overflowed so,
# run top_cts_2). The M7 straps take 10% of the M7 tracks over a slice, and
# the rest carry the top's signals across the slices.
# The slices' grid has no halo of its own, for the reason given in the
# slice's grid script: a halo there took out the via stacks of the rail on
# the halo edge, and VSS dropped 19.9% on the band's lower edge (run
# top_route_1).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fbc_slice
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch \
  -offset $m7_strap_offset -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen

# Alignment check (R7)
lassign [grid_alignment] joined misses
set handle [open $out_dir/reports/grid_alignment.txt w]
puts $handle "Slice M6 supply pins joined to M8: $joined"
puts $handle "Pins missed: [llength $misses]"
foreach miss $misses {
  puts $handle $miss
}
close $handle
if {$misses ne ""} {
  stage_error "[llength $misses] slice supply pins miss the M8 straps, for example [lindex $misses 0]"
}
puts "Slice M6 supply pins joined to M8: $joined"
