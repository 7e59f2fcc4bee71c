# Hand-off constraints of one mode ($::env(MODE)) on the routed level
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl

set mode $::env(MODE)
read_kit SS
read_db $out_dir/7_final.odb

# The SPEF is read before the constraints, because each port budget counts
# from the register nearest the mean clock arrival, chosen as they are read.
# The written file names that register as the budget's reference pin, so it
# holds the slow corner's choice.
read_spef $out_dir/7_final.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Every gated register keeps its clock in the written file. The timer passes
# only the falling clock edge through a clock gate whose SE or enable is held
# at 1, so a mode that holds one stops the hand-off. HANDOFF_EXTRA_SDC
# adds a constraint for the self-test.
if {[info exists ::env(HANDOFF_EXTRA_SDC)]} {
  read_sdc $::env(HANDOFF_EXTRA_SDC)
}
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
set held {}
foreach pin_name {SE ENA} {
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $pin_name"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held [get_full_name $pin]
    }
  }
}
if {$held ne ""} {
  stage_error "$mode holds [llength $held] clock gate pins at 1, for example [lindex $held 0]"
}

# Written from the timer, so that the file needs neither the sign-off
# helpers that the mode's SDC sources nor the level's constraints folder.
set views $out_dir/views
file mkdir $views
write_sdc -no_timestamp -digits 4 $views/${level}_$mode.sdc.tmp
file rename -force $views/${level}_$mode.sdc.tmp $views/${level}_$mode.sdc
