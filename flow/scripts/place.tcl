# Placement: global placement, electrical repair, detailed placement
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl

read_kit
read_db $out_dir/3_pdn.odb
read_constraints func

# scan_en is left free here. Under the SDC's case value its net is a constant,
# which repair passes over, and its one pin then drives every scan flop.
unset_case_analysis [get_ports scan_en]

set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Port buffers
# Synthesis buffers go, so that repair sizes every net afresh, and every port
# gets a buffer of its own beside its pin. Buffers that the RTL places by name
# stay, because a generated clock is defined on one of them. They are held
# only while the buffers are removed, so that repair can still drive the nets
# around them.
set handle [open $out_dir/1_synth.kept]
set kept_buffers {}
foreach name [split [string trim [read $handle]] "\n"] {
  set cell [get_cells $name]
  if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend kept_buffers $cell
  }
}
close $handle
if {$kept_buffers ne ""} {
  set_dont_touch $kept_buffers
}
remove_buffers
if {$kept_buffers ne ""} {
  unset_dont_touch $kept_buffers
}
buffer_ports

# Global placement
global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

source $flow_dir/scripts/scan_stitch.tcl
stitch_scan_chains

# Port registers that the floorplan placed beside their pins are released for
# repair and legalizing.
set port_group [[ord::get_db_block] findGroup port_registers]
if {$port_group ne "NULL"} {
  foreach inst [$port_group getInsts] {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# Electrical repair
# test_mode is freed for repair alone, for the same reason as scan_en. Timing
# keeps it at the SDC's 0, which the top needs to keep clk off the cfg_clk mux.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Detailed placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring

# Legalizing moves cells enough to leave a few long nets over the slew limit,
# so repair runs once more on the legal placement.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Setup repair
# Timing repair runs on the legal placement with ideal clocks, so that paths
# the clock tree will not change much are mended before it is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
# check_placement stops the session with DPL-0033 on any violation
check_placement -verbose -report_file_name $out_dir/reports/place_violations.rpt
estimate_parasitics -placement

# Supplies of the cells that placement added
global_connect

# Timing is reported in the functional mode as the SDC gives it.
set_case_analysis 0 [get_ports scan_en]

source $flow_dir/scripts/report_place.tcl
write_checkpoint $out_dir/4_place.odb
