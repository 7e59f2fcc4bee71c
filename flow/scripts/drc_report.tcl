# The detailed router's DRC report (detailed_route -output_drc)
#
# Each violation takes three lines:
#
#     violation type: Short
#       srcs: net:_10543_ inst:u_slice3
#       bbox = ( 514.037, 17.664 ) - ( 514.08, 17.696 ) on Layer M6
#
# drc_violations returns one list a violation: type, sources, the box in um
# (x1 y1 x2 y2) and the layer. The router writes the report, empty for a
# clean route, whenever it is named, so a missing report stops the session
# (stage_error), as does a violation that does not parse.
proc drc_violations {report} {
  if {![file exists $report]} {
    stage_error "no DRC report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set expected [regexp -all -line {^\s*violation type:} $text]
  set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}
  set pattern "violation type:\[ \t\]*(\[^\n\]*?)\[ \t\]*\n\[ \t\]*srcs:\[ \t\]*(\[^\n\]*?)\[ \t\]*\n\[ \t\]*bbox = \\(\[ \t\]*($number),\[ \t\]*($number)\[ \t\]*\\) - \\(\[ \t\]*($number),\[ \t\]*($number)\[ \t\]*\\) on Layer (\\S+)"
  set found {}
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    lappend found [list $type $sources [list $x1 $y1 $x2 $y2] $layer]
  }
  if {[llength $found] != $expected} {
    stage_error "$report: [llength $found] of $expected violations parsed"
  }
  return $found
}
