# Worst paths out of and into each SRAM: setup at SS, hold at FF (DATABASE, MODE)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts open.tcl]
source $flow_dir/scripts/sdc.tcl

set database $::env(DATABASE)
set mode $::env(MODE)
read_kit {SS FF}
read_db $database
set_layer_parasitics
set_cmd_units -time ps

# A database with a clock tree is timed on propagated clocks, as the flow's
# stages after the tree do.
set built_tree [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$built_tree} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer $clock_estimate_layer
}
# Global routing's guides are kept in its database.
if {[file tail $database] eq "6_grt.odb"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_constraints $mode
if {$built_tree} {
  set_propagated_clock [all_clocks]
}

# Data path pins, from the endpoint back to the launching clock pin. The
# path's pins run back through the clock tree to the port, which is left out.
proc data_pins {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins $pin
    if {[llength $pins] > 1 && [get_property $pin is_register_clock]} {
      break
    }
  }
  return $pins
}

# Cells between the launching and the capturing register
proc path_depth {pins} {
  set cells {}
  foreach pin $pins {
    set cell [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return [expr {[llength $cells] - 2}]
}

proc worst {side scene args} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {$ends eq ""} {
    return [list none - - -]
  }
  set end [lindex $ends 0]
  set pins [data_pins $end]
  list [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [lindex $pins 0]] \
    [get_full_name [lindex $pins end]] [path_depth $pins]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != [llength $sram_masters]} {
  stage_error "found [llength $srams] SRAMs in $database, not [llength $sram_masters]"
}

set report [open $out_dir/sram_paths_$mode.txt w]
puts $report "Database $database, mode $mode, clocks [expr {$built_tree ? "propagated" : "ideal"}]"
puts $report [format "%-28s %-8s %-10s %9s %6s  %s" instance check side slack depth "start -> end"]
foreach sram $srams {
  set name [get_full_name $sram]
  foreach {check side scene} {setup max SS hold min FF} {
    foreach {direction option} {launched -from captured -to} {
      lassign [worst $side $scene $option $sram] slack end start depth
      puts $report [format "%-28s %-8s %-10s %9s %6s  %s -> %s" $name "$check $scene" $direction $slack $depth $start $end]
    }
  }
}

# The worst paths in full
report_checks -from $srams -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out_dir/sram_launched_setup_SS_$mode.rpt
report_checks -to $srams -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out_dir/sram_captured_setup_SS_$mode.rpt
report_checks -from $srams -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out_dir/sram_launched_hold_FF_$mode.rpt
report_checks -to $srams -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out_dir/sram_captured_hold_FF_$mode.rpt
close $report
