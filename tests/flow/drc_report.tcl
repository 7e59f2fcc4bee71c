# Test of flow/scripts/drc_report.tcl: a router's report parses into its
# violations, and one with a line that does not parse stops the session.
#   tclsh tests/flow/drc_report.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
proc stage_error {message} {
  error "stage_error: $message"
}
source $root/flow/scripts/drc_report.tcl
set cases $root/tests/cases/drc_report
set failures 0
proc expect {name got want} {
  global failures
  if {$got ne $want} {
    puts "FAIL $name: got {$got}, want {$want}"
    incr failures
  } else {
    puts "ok   $name"
  }
}

set found [drc_violations $cases/good.rpt]
expect "good: count" [llength $found] 4
expect "good: first" [lindex $found 0] {Short {net:_10543_ inst:u_slice3} {514.037 17.664 514.08 17.696} M6}
expect "good: type with a space" [lindex $found 1 0] {Metal Spacing}
expect "good: no sources" [lindex $found 2] {{Cut Short} {} {0 1e-03 12.5 13} V3}
expect "good: obstruction source" [lindex $found 3 1] {net:a obstruction:}
set failed [catch {drc_violations $cases/none.rpt} message]
expect "missing report stops" [list $failed $message] [list 1 "stage_error: no DRC report $cases/none.rpt"]
expect "empty report" [drc_violations $cases/empty.rpt] {}
set failed [catch {drc_violations $cases/bad_box.rpt} message]
expect "bad box stops" [list $failed $message] \
  [list 1 "stage_error: $cases/bad_box.rpt: 3 of 4 violations parsed"]

if {$failures} {
  puts "drc_report: $failures failed"
  exit 1
}
puts "drc_report: all passed"
