# Clock tree: build, balance, then repair setup and hold on the propagated clocks
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl
source $flow_dir/scripts/corners.tcl

read_kit $repair_corners
read_db $out_dir/4_place.odb
read_constraints func
unset_case_analysis [get_ports scan_en]

set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -global -left $repair_padding -right $repair_padding

source $flow_dir/scripts/clock_balance.tcl
set ::block_insertion [dict create]
foreach {lef lib} $block_views {
  set view [string map {CORNER SS} $lib]
  dict set ::block_insertion [file rootname [file tail $lef]] [block_insertion_from_view $view]
}

# A level that sets block_tree_buffer clocks its blocks by a tree of their own.
if {[info exists block_tree_buffer]} {
  set block_clock_pins [detach_block_clock_pins $block_tree_port]
}

# A level that sets clock_structure_buffer builds its trunk, the blocks'
# branch and the register taps itself, and the tree builder builds below the
# taps only.
if {[info exists clock_structure_buffer]} {
  source $flow_dir/scripts/clock_structure.tcl
  set taps [build_clock_structure $clock_structure_port]
  set roots {}
  if {[info exists divided_clock]} {
    set select [[db_iterm [dict get $divided_clock select_fast]] getInst]
    foreach iterm [$select getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend roots [$iterm getNet]
      }
    }
  }
  set tree_nets [structure_clock_nets $taps $roots]
}

# Tree
# Clock wires are estimated on M5, where the tree is mostly routed; the
# platform's single clock figure is that of the thinner layers.
set_wire_rc -clock -layer $clock_estimate_layer
set cts_options {}
if {[info exists cts_gate_cluster_size]} {
  lappend cts_options -macro_clustering_size $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter
}
if {[info exists tree_nets]} {
  lappend cts_options -clk_nets [join [lmap net $tree_nets {$net getName}]]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets {*}$cts_options
set_propagated_clock [all_clocks]

if {[info exists clock_structure_buffer]} {
  # The tree builder clones clock gates whose registers lie far apart, and
  # the clones' nets, not being listed, get no tree. A second call on them
  # crashed (signal 11, or CTS-0065 in the same session), so they get a
  # binary tree of the structure's buffer.
  set cloned [structure_clone_nets $tree_nets]
  set clone_buffers 0
  foreach net $cloned {
    incr clone_buffers [structure_sink_tree $net $cts_cluster_size]
  }
  set handle [open $out_dir/reports/cts_structure.txt w]
  puts $handle [join $::clock_structure_report "\n"]
  puts $handle "[llength $tree_nets] nets built by the tree builder, [llength $cloned] of cloned gates by $clone_buffers buffers"
  puts $handle [join [align_structure clk $clock_structure_offset $clock_structure_unit_delay] "\n"]
  close $handle
}

# Clock nets with a load pin over the level's target at the slow corner are
# split behind new buffers, before the groups are balanced and before the
# blocks' own tree is set 75 ps after the latest group: on the top of run
# top_route_16 the split came after that tree, and the split and the
# balance brought the register groups up to the slices' arrival. The
# blocks' clock pins are off the tree while it is split.
if {[info exists clock_split_target]} {
  set handle [open $out_dir/reports/cts_split.txt w]
  puts $handle [join [split_slow_clock_nets $clock_split_target $clock_split_reach $clock_split_passes \
    $cts_buffers $cts_root_buffer] "\n"]
  close $handle
}

if {[info exists block_tree_buffer]} {
  set tree_input [build_block_clock_tree $block_tree_port $block_clock_pins $block_tree_buffer \
    $block_tree_spacing]
  set exclude [expr {[info exists divided_clock] ? [list [dict get $divided_clock register]] : {}}]
  set handle [open $out_dir/reports/cts_block_tree.txt w]
  puts $handle "[llength $block_clock_pins] block clock pins, $::block_tree_index buffers"
  puts $handle [align_block_tree $tree_input $block_tree_port $block_tree_offset $balance_unit_delay \
    $balance_buffer $exclude]
  close $handle
}

# Gated and free groups of registers are brought to one arrival, and a
# divided clock's registers to the fast clock's.
# A level that names no passes or options balances in four passes, with
# neither split leaves nor nested limits.
if {![info exists balance_passes]} {
  set balance_passes 4
}
if {![info exists balance_options]} {
  set balance_options {}
}
if {[info exists divided_clock]} {
  dict lappend balance_options exclude [dict get $divided_clock register]
}
# Blocks on a tree of their own were set by it and are left out.
if {[info exists block_tree_buffer] || [info exists clock_structure_buffer]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict lappend balance_options exclude [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
# On the structure, groups are trimmed about the mean rather than delayed
# to the latest.
if {[info exists clock_structure_buffer]} {
  set exclude [expr {[dict exists $balance_options exclude] ? [dict get $balance_options exclude] : {}}]
  set handle [open $out_dir/reports/cts_balance.txt w]
  puts $handle [join [trim_clock_groups clk $clock_trim_tolerance $balance_unit_delay $balance_buffer $exclude] "\n"]
  close $handle
} else {
  lassign [balance_clock_groups $balance_tolerance $balance_unit_delay $balance_buffer $balance_passes \
    $balance_options] balance_buffers balance_spans
  set handle [open $out_dir/reports/cts_balance.txt w]
  puts $handle "delay buffers $balance_buffers"
  puts $handle [join $balance_spans "\n"]
  close $handle
}
if {[info exists divided_clock]} {
  set handle [open $out_dir/reports/cts_divided.txt w]
  puts $handle [join [align_divided_clock $divided_clock $balance_unit_delay $balance_buffer] "\n"]
  close $handle
}

# Port registers
# A level that sets port_skew_tolerance moves port registers that stand
# further than that from the port registers' mean onto a leaf near it. The
# divided clock's register stays where its alignment put it: on the top's
# first such run it stood at 473.8 ps, early by design, and joined a clk
# leaf at the mean, which left the cfg_clk registers 459.2 ps late.
if {[info exists port_skew_tolerance]} {
  set exclude [expr {[info exists divided_clock] ? [list [dict get $divided_clock register]] : {}}]
  set handle [open $out_dir/reports/cts_port_registers.txt w]
  puts $handle [join [gather_port_registers $port_skew_tolerance $port_gather_reach $exclude] "\n"]
  close $handle
}
detailed_placement -max_displacement $max_displacement

# Scan chains are reordered by clock arrival, so that no hop needs hold buffers.
source $flow_dir/scripts/scan_reorder.tcl
estimate_parasitics -placement
set handle [open $out_dir/reports/cts_scan_reorder.txt w]
puts $handle [join [reorder_scan_chains] "\n"]
close $handle

# Port budgets count from the tree's mean arrival once it exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/reports/cts_skew_before_repair.rpt

# Group arrivals before repair, each corner in a session of its own
if {[info exists clock_group_corners]} {
  write_checkpoint $out_dir/5_cts_tree.odb
  foreach corner $clock_group_corners {
    run_group_session $corner $out_dir/5_cts_tree.odb
  }
}

# Repair
# test_mode is freed for repair as at placement. Hold is repaired with both
# corners loaded, with a margin for the flat context and the extracted wires.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
# A level may repair setup with scan_en held at 0: chains reordered by clock
# arrival hop far, and their setup at the core clock is no functional path.
if {[info exists setup_repair_scan_en] && $setup_repair_scan_en eq "0"} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100
  unset_case_analysis [get_ports scan_en]
} else {
  repair_timing -setup -repair_tns 100
}

# Port input branches
source $flow_dir/scripts/port_branches.tcl
split_port_branches

# A level may free delay cells for hold repair alone (hold_cells).
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
hold_port_nets 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
hold_port_nets 0
set hold_cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr hold_cell_count
  }
}
puts "hold cells after repair: $hold_cell_count"
detailed_placement -max_displacement $max_displacement
# check_placement stops the session with DPL-0033 on any violation
check_placement -verbose -report_file_name $out_dir/reports/cts_violations.rpt
estimate_parasitics -placement
global_connect

# Shift hold
# In shift the scan flops take SI, the cfg_clk registers take clk through the
# test-mode select, and scan_en reaches the clock gates' SE as data, so none
# of these hold paths is timed in func. Hold is repaired in the shift mode too,
# at each corner in a session of its own, after the functional repair.
set shift_hold_corners {FF SS}

set_case_analysis 0 [get_ports scan_en]
if {[info exists corners_apart]} {
  # Hold at each corner of corners_apart is repaired in a session of that
  # corner alone, and every report corner is timed alone.
  write_checkpoint $out_dir/5_cts.session.odb
  set db $out_dir/5_cts.session.odb
  foreach corner $corners_apart {
    run_corner_session $corner $db $out_dir/5_cts.$corner.odb cts
    file delete $db
    set db $out_dir/5_cts.$corner.odb
  }
  foreach corner $shift_hold_corners {
    run_corner_session $corner $db $out_dir/5_cts.shift_$corner.odb cts shift
    file delete $db
    set db $out_dir/5_cts.shift_$corner.odb
  }
  foreach corner $stage_report_corners {
    run_corner_session $corner $db "" cts
  }
  file rename -force $db $out_dir/5_cts.odb
} else {
  # The stage's reports come before the shift repair, whose sessions report
  # the shift mode at their own corner.
  set stage cts
  source $flow_dir/scripts/report_stage.tcl
  write_checkpoint $out_dir/5_cts.session.odb
  set db $out_dir/5_cts.session.odb
  foreach corner $shift_hold_corners {
    run_corner_session $corner $db $out_dir/5_cts.shift_$corner.odb cts shift
    file delete $db
    set db $out_dir/5_cts.shift_$corner.odb
  }
  file rename -force $db $out_dir/5_cts.odb
}
