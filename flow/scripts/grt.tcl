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

# Hold at the corners apart
# A level that sets corners_apart loads only its repair corners here, so
# the fast corner's hold was last repaired at the clock tree stage. The top
# of run top_route_15 missed hold by 33.0 ps at FF once routed, against
# 19.9 ps at SS, after this stage's 1,904 slew buffers and setup repair.
# Hold at each corner of corners_apart, and in shift at FF and SS, is
# repaired on the global routes in a session of its own
# (flow/scripts/corner_session.tcl), and the last session places the decap
# and filler. Each session routes its changed nets again. The functional
# sessions load the repair corners beside their own, so that their hold
# buffers keep the repair corners' setup: an FF session alone added 991 hold
# buffers on the top of run top_route_16 and took SS setup from -28.8 to
# -179.8 ps. With SS loaded, FF reads clk to cfg_clk hold paths against the
# slow latency up to the divider (flow/scripts/corners.tcl), so those paths
# may take hold cells that FF alone does not need. A level with corners
# apart turns the sessions on with route_hold_apart 1.
if {[info exists corners_apart] && [info exists route_hold_apart] && $route_hold_apart} {
  source $flow_dir/scripts/corners.tcl
  write_checkpoint $out_dir/6_grt.session.odb
  set db $out_dir/6_grt.session.odb
  set sessions {}
  foreach corner $corners_apart {
    lappend sessions [list $corner func]
  }
  foreach corner {FF SS} {
    lappend sessions [list $corner shift]
  }
  set index 0
  foreach session $sessions {
    lassign $session corner mode
    incr index
    set ::env(SESSION_FILL) [expr {$index == [llength $sessions]}]
    set ::env(SESSION_WITH) [expr {$mode eq "func" ? $repair_corners : ""}]
    set next $out_dir/6_grt.${mode}_$corner.odb
    run_corner_session $corner $db $next grt $mode
    file delete $db
    set db $next
  }
  unset ::env(SESSION_FILL) ::env(SESSION_WITH)
  foreach corner $stage_report_corners {
    run_corner_session $corner $db "" grt
  }
  file rename -force $db $out_dir/6_grt.odb
  exit 0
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
