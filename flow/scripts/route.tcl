# Detailed route
source [file join [file dirname [info script]] open.tcl]

read_kit
read_db $out_dir/6_grt.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_iterations -output_drc $out_dir/reports/route_drc.rpt -verbose 1

set drc_count 0
if {[file exists $out_dir/reports/route_drc.rpt]} {
  set drc_count [regexp -all -line {^violation type} [exec cat $out_dir/reports/route_drc.rpt]]
}

global_connect
# check_placement stops the session with DPL-0033 on any violation
check_placement -verbose -report_file_name $out_dir/reports/route_violations.rpt

# ASAP7's technology has no antenna rules and the kit no diode cell, so the
# check runs for the record and repair has nothing to insert.
check_antennas -report_file $out_dir/reports/route_antenna.rpt

set handle [open $out_dir/reports/route_summary.txt w]
puts $handle "routing DRC violations $drc_count"
puts $handle "placement violations   0"
close $handle
puts [exec cat $out_dir/reports/route_summary.txt]
write_checkpoint $out_dir/6_route.odb
