# Global route, repair on its parasitics, and decap ahead of detailed routing
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl
# A level may keep settings for this stage alone in flow/LEVEL/routing.tcl.
if {[file exists $flow_dir/$level/routing.tcl]} {
  source $flow_dir/$level/routing.tcl
}

read_kit $repair_corners
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_layer_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
source $flow_dir/scripts/grt_layers.tcl
global_routing_layers
set_dont_use $dont_use_cells
set_placement_padding -global -left $repair_padding -right $repair_padding
# A level may add routing obstructions of its own before the first global
# route (level_route_obstructions in flow/LEVEL/routing.tcl), and check them
# against the global routing grid once it stands (level_route_check).
if {[info procs level_route_obstructions] ne ""} {
  level_route_obstructions
}

# Global route
# A level may pass options of its own to every global route of the stage
# (global_route_options).
if {![info exists global_route_options]} {
  set global_route_options {}
}
pin_access
global_route {*}$global_route_options -congestion_iterations 30 -congestion_report_file $out_dir/reports/grt_congestion.rpt -verbose
if {[info procs level_route_check] ne ""} {
  level_route_check
}
estimate_parasitics -global_routing

# Repair
# Each repair moves cells, and only the nets that moved are routed again.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 [get_ports test_mode]
global_route {*}$global_route_options -start_incremental
detailed_placement -max_displacement $max_displacement
global_route {*}$global_route_options -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_repair.rpt

estimate_parasitics -global_routing
# A level may repair setup with scan_en held at 0: chains reordered by clock
# arrival hop far, and their setup at the core clock is no functional path.
# A level may also pass options of its own to this setup repair
# (route_setup_options).
if {![info exists route_setup_options]} {
  set route_setup_options {}
}
if {[info exists setup_repair_scan_en] && $setup_repair_scan_en eq "0"} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin {*}$route_setup_options
  unset_case_analysis [get_ports scan_en]
} else {
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin {*}$route_setup_options
}
# A level may repair hold here to a margin of its own (route_hold_margin).
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}
source $flow_dir/scripts/port_branches.tcl
hold_port_nets 1
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
hold_port_nets 0
global_route {*}$global_route_options -start_incremental
detailed_placement -max_displacement $max_displacement
global_route {*}$global_route_options -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_timing.rpt
# check_placement stops the session with DPL-0033 on any violation
check_placement -verbose -report_file_name $out_dir/reports/grt_violations.rpt

# Decap and filler
# The gaps between cells take decap cells now, before detailed routing, and
# filler closes the gaps that no decap cell fits.
filler_placement [concat $decap_cells $fill_cells]
global_connect

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set stage grt
source $flow_dir/scripts/report_stage.tcl
write_checkpoint $out_dir/6_grt.odb
