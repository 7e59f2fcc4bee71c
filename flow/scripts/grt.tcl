# Global route, repair on its parasitics, and decap ahead of detailed routing
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl
# A level may keep settings for this stage alone in flow/LEVEL/routing.tcl.
if {[file exists $flow_dir/$level/routing.tcl]} {
  source $flow_dir/$level/routing.tcl
}

read_kit $repair_corners
read_db $out_dir/5_cts.odb
proc read_route_constraints {} {
  set ::clock_tree_built 1
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
read_route_constraints

set_layer_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
source $flow_dir/scripts/grt_layers.tcl
global_routing_layers
set_dont_use $dont_use_cells
set_placement_padding -global -left $repair_padding -right $repair_padding

# A level may give named clock nets a wider spacing (clock_net_rules, pairs of
# net pattern and spacing factor), to keep coupling off long clock wires.
if {[info exists clock_net_rules]} {
  foreach {pattern factor} $clock_net_rules {
    set rule [string map {* ""} $pattern]_rule
    create_ndr -name $rule -spacing "*$factor"
    set nets [get_nets $pattern]
    if {[llength $nets] == 0} {
      stage_error "no net matches the clock net rule's $pattern"
    }
    foreach net $nets {
      assign_ndr -ndr $rule -net [get_full_name $net]
    }
  }
}

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair
# Each repair moves cells, and only the nets that moved are routed again.
unset_case_analysis [get_ports test_mode]
# A level that sets route_slew_repair_on_placement repairs slew and load on
# the placement's wire estimate, so that no buffer waits on a reroute, inside
# the incremental global route: the global router then learns of the
# repair's new nets as they are made. Begun after that repair, detailed
# placement stopped with a segment fault in the global router's record of
# changed nets (run top_route_5).
if {[info exists route_slew_repair_on_placement]} {
  estimate_parasitics -placement
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
} else {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  global_route -start_incremental
}
set_case_analysis 0 [get_ports test_mode]
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_repair.rpt

estimate_parasitics -global_routing
# A level that sets route_constraints_after_routes reads the constraints
# again here, on the global routes' parasitics: the port budgets count from
# the register whose clock arrival is nearest the mean, chosen as the
# constraints are read, and without wires that choice is nearly arbitrary.
# The parasitics are estimated once more after them.
if {[info exists route_constraints_after_routes]} {
  read_route_constraints
  estimate_parasitics -global_routing
}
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_timing.rpt
set violations [check_placement -verbose -report_file_name $out_dir/reports/grt_violations.rpt]
if {$violations > 0} {
  stage_error "$violations placement violations"
}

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

# A level that sets grt_report_corners also times each of those corners in a
# session of its own on the global routes.
if {[info exists grt_report_corners]} {
  source $flow_dir/scripts/corners.tcl
  foreach corner $grt_report_corners {
    run_corner_session $corner $out_dir/6_grt.odb "" grt
  }
}
