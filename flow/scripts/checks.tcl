# Placement checks that stop CI: constraints, macros and supplies
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/supply_grids.tcl
source $flow_dir/scripts/sdc.tcl

set mode $::env(MODE)
set results {}
proc result {name passed detail} {
  global results
  lappend results [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

read_kit
read_db $out_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# read_constraints stops on any object not found, which counts as a failure
# of this check because the stage then exits non-zero.
read_constraints $mode
result "$mode sdc objects" 1 "every object the SDC names exists"

# The self-test adds a damaged constraint after the mode's own and writes its
# own report.
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$out_dir/reports/checks_$mode.txt"}]
set_layer_parasitics
estimate_parasitics -placement

# check_setup findings
# An unconstrained endpoint, an unclocked register or a loop fails. A register
# behind a clock gate whose SE or enable is held at a constant fails too: the
# timer then passes only the falling clock edge through the gate, so the
# register's pins are listed as unconstrained, and the failure names the gate.
# Some endpoints are set apart, each with its reason: a port that carries a
# forwarded clock; a port tied to a constant until the scan chains are
# stitched, or fed by no timed startpoint; and a pin whose path is timed by an
# exception such as the set_max_delay on an asynchronous reset. Missing port
# delays, where a port is bounded that way, and registers with more than one
# clock are listed as notes.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The clock gate before a register's clock pin whose SE or enable is a
# constant, or nothing
proc held_gate {pin_name} {
  # The database keeps the brackets of flattened names escaped.
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
  if {$inst eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL"} { return "" }
  set net [$clock getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      foreach pin {SE ENA} {
        set value [sta::pin_sim_logic_value [get_pins [$driver getName]/$pin]]
        if {$value in {0 1}} { return "[$driver getName] with $pin at $value" }
      }
      return ""
    }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc tied_port {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc endpoint_reason {endpoint} {
  global clock_sources
  set port [get_ports -quiet $endpoint]
  if {$port ne ""} {
    if {$endpoint in $clock_sources} { return "forwarded clock" }
    if {[tied_port $endpoint]} { return "tied until the chains are stitched" }
    set starts [get_fanin -to $port -startpoints_only -flat]
    set from_blocks [expr {$starts ne ""}]
    foreach start $starts {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname [get_full_name $start]]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { set from_blocks 0 }
    }
    if {$starts eq "" || $from_blocks} {
      return "with no timed startpoint (a tie, or a slice output without an arc in its model)"
    }
    return ""
  }
  set slack [get_property [get_pins $endpoint] slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return "timed by an exception"
  }
  return ""
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose
set findings [split [string trim [utl::teeStringEnd]] "\n"]
set failures {}
set notes {}
set apart {}
set unclocked 0
set section ""
foreach line $findings {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![regexp {unconstrained endpoints|unclocked|loop} $section]} {
      lappend notes $section
    }
    continue
  }
  if {[regexp {unconstrained endpoints} $section]} {
    set gate [expr {[get_ports -quiet $line] eq "" ? [held_gate $line] : ""}]
    set reason [expr {$gate eq "" ? [endpoint_reason $line] : ""}]
    if {$gate ne ""} {
      lappend failures "unclocked $line (behind $gate)"
      incr unclocked
    } elseif {$reason eq ""} {
      lappend failures "unconstrained $line"
    } else {
      dict lappend apart $reason $line
    }
  } elseif {[regexp {unclocked|loop} $section]} {
    lappend failures "$section $line"
  }
}
result "$mode check_setup" [expr {$failures eq ""}] \
  [expr {$failures eq "" ? "no unconstrained endpoint, unclocked register or loop" : "[llength $failures] findings, $unclocked of them behind a held clock gate, for example [lrange $failures 0 2]"}]
dict for {reason endpoints} $apart {
  lappend results [format "NOTE %-24s %d endpoints %s, for example %s" "$mode apart" [llength $endpoints] $reason [lindex $endpoints 0]]
}
foreach note $notes {
  lappend results [format "NOTE %-24s %s" "$mode check_setup" $note]
}

if {$mode eq "func"} {
  # Macros
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {$orient ni $allowed} {
      lappend problems "$name in $orient, which its LEF does not allow"
    }
    set site [expr {round($site_width * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      lappend problems "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  result "macros legal" [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "[llength $macros] macros fixed, on the grid, inside the core, apart" : [join $problems "; "]}]

  # Supplies
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  result "supply pins" [expr {$open_pins eq ""}] \
    [expr {$open_pins eq "" ? "every supply pin on a net of its kind" : "[llength $open_pins] open, for example [lrange $open_pins 0 3]"}]
  dict for {net failure} [check_supply_grids $out_dir/4_place.odb $out_dir/reports/checks_grid] {
    result "grid $net" [expr {$failure eq ""}] [expr {$failure ne "" ? $failure : "every shape and pin connected"}]
  }
}

set handle [open $report w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
if {[lsearch -glob $results "FAIL*"] >= 0} {
  exit 1
}
