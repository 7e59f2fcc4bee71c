# One corner in a session of its own: hold repair and the stage's reports
#
# SESSION_CORNER, SESSION_IN, SESSION_OUT, SESSION_STAGE and SESSION_MODE
# name the corner, the database read and written (none for reports only), the
# stage and the mode whose constraints are read (func unless named). At
# cts the session times on placement parasitics, and with a database to write
# it repairs hold and legalizes; at grt it times on the global routes kept in
# the database, and with a database to write it repairs hold, legalizes,
# routes the changed nets again and, where SESSION_FILL is 1, places decap
# and filler; at final it reads the level's SPEF and only reports. The
# reports carry the stage and corner in their names. SESSION_WITH names
# corners loaded beside the session's own, so that its hold repair keeps
# their setup.
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl
source $flow_dir/scripts/corners.tcl

set corner $::env(SESSION_CORNER)
set stage_name $::env(SESSION_STAGE)
set mode [expr {[info exists ::env(SESSION_MODE)] ? $::env(SESSION_MODE) : "func"}]
if {[info exists ::env(SESSION_WITH)] && $::env(SESSION_WITH) ne ""} {
  read_kit [concat $::env(SESSION_WITH) $corner]
} else {
  read_kit_corner $corner
}
read_db $::env(SESSION_IN)
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Parasitics come before the constraints: the port budgets count from the
# register whose clock arrival is nearest the mean, chosen as the constraints
# are read, and without wires that choice is nearly arbitrary.
switch -- $stage_name {
  cts {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
  }
  grt {
    # The level's global routing settings, as the global routing stage reads
    # them
    if {[file exists $flow_dir/$level/routing.tcl]} {
      source $flow_dir/$level/routing.tcl
    }
    if {![info exists global_route_options]} {
      set global_route_options {}
    }
    if {![info exists route_hold_margin]} {
      set route_hold_margin $hold_margin
    }
    set_wire_rc -clock -layer $clock_estimate_layer
    source $flow_dir/scripts/grt_layers.tcl
    global_routing_layers
    estimate_parasitics -global_routing
  }
  final {
    read_spef $out_dir/7_final.spef
  }
  default {
    stage_error "no corner session for stage $stage_name"
  }
}
set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Hold repair to a margin, with the delay cells freed and the port nets left
# to their branches (flow/scripts/port_branches.tcl)
proc repair_session_hold {margin} {
  global repair_padding hold_cells hold_buffer_percent flow_dir
  set_placement_padding -global -left $repair_padding -right $repair_padding
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  source $flow_dir/scripts/port_branches.tcl
  hold_port_nets 1
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
  hold_port_nets 0
}

if {$stage_name eq "cts" && $::env(SESSION_OUT) ne ""} {
  repair_session_hold $hold_margin
  detailed_placement -max_displacement $max_displacement
  # check_placement stops the session with DPL-0033 on any violation
  check_placement -verbose -report_file_name $out_dir/reports/cts_violations_$corner.rpt
  estimate_parasitics -placement
  global_connect
}

if {$stage_name eq "grt" && $::env(SESSION_OUT) ne ""} {
  repair_session_hold $route_hold_margin
  global_route {*}$global_route_options -start_incremental
  detailed_placement -max_displacement $max_displacement
  global_route {*}$global_route_options -end_incremental \
    -congestion_report_file $out_dir/reports/grt_congestion_${mode}_$corner.rpt
  # check_placement stops the session with DPL-0033 on any violation
  check_placement -verbose -report_file_name $out_dir/reports/grt_violations_${mode}_$corner.rpt
  if {[info exists ::env(SESSION_FILL)] && $::env(SESSION_FILL)} {
    filler_placement [concat $decap_cells $fill_cells]
  }
  global_connect
  estimate_parasitics -global_routing
}

if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set stage ${stage_name}_$corner
} else {
  set stage ${stage_name}_${mode}_$corner
}
source $flow_dir/scripts/report_stage.tcl
if {$::env(SESSION_OUT) ne ""} {
  write_checkpoint $::env(SESSION_OUT)
}
