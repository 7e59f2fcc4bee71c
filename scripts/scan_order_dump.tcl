# Scan chain flops with location, leaf net and SS clock arrival, from a clock tree database (openroad)
# env: TREE_DB (5_cts_tree.odb), SLICE_VIEWS_DIR, LEVEL=fbc_top, OUT_DIR; writes scan_dump.txt in OUT_DIR
source flow/scripts/open.tcl
source flow/scripts/sdc.tcl
read_kit SS
read_db $::env(TREE_DB)
source flow/scripts/scan_reorder.tcl

set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_min_rise]
}

# Segments start at the slices' scan_out pins
set block [ord::get_db_block]
set starts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend starts [$iterm getNet]
    }
  }
}

set out [open $out_dir/scan_dump.txt w]
foreach start $starts {
  lassign [reorder_segment $start] flops attach
  if {$flops eq ""} continue
  puts $out "segment [$start getName] [llength $flops]"
  foreach flop $flops {
    lassign [reorder_location $flop] x y
    set clock_pin [$flop findITerm CLK]
    set arrival [expr {[dict exists $arrivals $clock_pin] ? [dict get $arrivals $clock_pin] : "NA"}]
    puts $out "[$flop getName] $x $y [[$clock_pin getNet] getName] $arrival"
  }
}
close $out
