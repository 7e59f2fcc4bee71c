# Clock network slew at every corner and mode against the SDC's clock-path limit
#
# Run without MODE, the script starts itself once for each mode and corner,
# each with one set of constraints and one corner's Liberty, as sign-off
# times them, and then judges what the sessions wrote.
source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/config.tcl

set corners {SS TT FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set modes {func shift}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# A mode's constraints, or those that SDC names in place of every mode's
# (a self-test's input)
proc mode_sdc {level mode} {
  if {[info exists ::env(SDC)]} {
    return $::env(SDC)
  }
  return constraints/$level/$mode.sdc
}

# One mode at one corner
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set part [open $::env(PART).tmp w]
  proc record {args} {
    puts $::part [join $args " "]
  }

  # Libraries
  source $platform_dir/liberty_suppressions.tcl
  set libs [sram_libs $corner]
  foreach vt $vt_flavours {
    lappend libs {*}[vt_libs $vt $corner]
  }
  if {$level eq "fbc_top"} {
    set views build/fbc_slice/views
    if {[info exists ::env(SLICE_VIEWS_DIR)]} {
      set views $::env(SLICE_VIEWS_DIR)
    }
    lappend libs $views/fbc_slice_$corner.lib
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      record error "no Liberty file $lib"
      record end
      close $part
      file rename -force $::env(PART).tmp $::env(PART)
      exit 0
    }
    read_liberty $lib
  }
  read_db $database
  set_cmd_units -time ps

  read_sdc [mode_sdc $level $mode]
  if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
    record note "also read $::env(EXTRA_SDC)"
  }
  set_propagated_clock [all_clocks]

  # Parasitics
  set spef [file rootname $database].spef
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
  }
  if {[file exists $spef]} {
    if {[file mtime $spef] < [file mtime $database]} {
      record error "$spef is older than $database"
    }
    read_spef $spef
    record parasitics "read from $spef"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    record parasitics "estimated from placement, since there is no $spef"
  }

  # Limits
  # The SDC as the timer holds it is written back and its slew limits are
  # read from there, so that variables and loops in the source don't matter.
  set written $::env(PART).sdc
  write_sdc $written
  set limits {}
  set handle [open $written]
  foreach line [split [read $handle] "\n"] {
    if {![string match "set_max_transition *" $line]} continue
    if {[regexp {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([0-9.eE+-]+) \[get_clocks \{([^\}]*)\}\]$} \
          $line -> flags value names]} {
      if {[string match "*-data_path*" $flags] && ![string match "*-clock_path*" $flags]} continue
      foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
          dict set limits $name $value
        }
      }
    } elseif {[regexp {^set_max_transition ([0-9.eE+-]+) \[(current_design|get_ports .*|get_cells .*)\]$} $line -> value target]} {
      record note "set_max_transition $value on $target is not a clock-path limit"
    } else {
      record error "unread SDC line: $line"
    }
  }
  close $handle
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $limits $name]} {
      record limit $name [dict get $limits $name]
    } else {
      record nolimit $name
    }
  }

  # Clock network
  # Every pin that a clock reaches: the clocks' source ports, the tree's
  # buffer inputs and outputs, the clock gates' pins on the clock side and
  # the clock pins of registers and memories. The timer's clock network
  # gives each of them its clocks; a pin outside it has none. (A pin's
  # is_clock property marks only the pins that the Liberty calls clock pins,
  # and so leaves out the inputs of the tree's buffers.)
  set pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set pins [get_full_name $source] $source
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $pins] == 0} {
    record error "no clock network pin found"
  }

  set worst -1
  set worst_pin ""
  set over 0
  set unlimited 0
  set flat 0
  dict for {name pin} $pins {
    set slew -1
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [sta::cmd_scene] max 0 3]
        if {![string is double -strict $text]} {
          record error "slew of $name reads '$text'"
          continue
        }
        set slew [expr {max($slew, $text)}]
      }
    }
    if {$slew <= 0} {
      incr flat
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {![dict exists $limits $clock_name]} {
        set limit ""
        break
      }
      set value [dict get $limits $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
    if {$limit eq ""} {
      incr unlimited
    } elseif {$slew > $limit} {
      incr over
      if {$over <= 20} {
        record over $name [format %.1f $slew] $limit
      }
    }
  }
  # A pin without slew was not reached by a propagated edge, so nothing can
  # be said about it.
  if {$flat > 0} {
    record error "$flat clock pins show no slew at $corner"
  }
  record result pins [dict size $pins] worst [format %.1f $worst] pin $worst_pin over $over unlimited $unlimited
  record end
  close $part
  file rename -force $::env(PART).tmp $::env(PART)
  exit 0
}

# All modes and corners
require_file $database "database"
set failures {}
set no_limit {}
set worst {-1}
set notes {}
set over_lines {}
detail [format "%-6s %-6s %7s %9s %-10s %6s  %s" Mode Corner Pins "Worst ps" "Limit ps" Over "Worst pin"]
foreach mode $modes {
  require_file [mode_sdc $level $mode] "$mode constraints"
  foreach corner $corners {
    set part_file [file rootname $result_file]_${mode}_$corner.txt
    file delete -force $part_file
    if {[catch {exec env MODE=$mode CORNER=$corner PART=$part_file [info nameofexecutable] -no_init -threads $threads \
          -exit [info script] >@ stdout 2>@ stderr} message]} {
      finish 0 "the $mode $corner session stopped: [lindex [split $message \n] 0]"
    }
    require_file $part_file "result of the $mode $corner session"

    set limits {}
    set missing {}
    set ended 0
    set handle [open $part_file]
    foreach line [split [read $handle] "\n"] {
      if {$line eq ""} continue
      if {[regexp {^(?:note|parasitics) (.*)$} $line -> text]} {
        if {$text ni $notes} {
          lappend notes $text
        }
      } elseif {[regexp {^error (.*)$} $line -> text]} {
        lappend failures "$mode $corner: $text"
      } elseif {[regexp {^limit (\S+) (\S+)$} $line -> clock value]} {
        dict set limits $clock $value
      } elseif {[regexp {^nolimit (\S+)$} $line -> clock]} {
        lappend missing $clock
      } elseif {[regexp {^over (\S+) (\S+) (\S+)$} $line -> pin slew limit]} {
        lappend over_lines "over: $mode $corner $pin $slew ps, limit $limit ps"
      } elseif {[regexp {^result pins (\d+) worst (\S+) pin (\S*) over (\d+) unlimited (\d+)$} \
                  $line -> count slew pin over unlimited]} {
        set shown [expr {[dict size $limits] ? [join [lsort -unique [dict values $limits]] /] : "none"}]
        detail [format "%-6s %-6s %7d %9.1f %-10s %6d  %s" $mode $corner $count $slew $shown $over $pin]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew $mode $corner $pin]
        }
        if {$over > 0} {
          lappend failures "$mode $corner: $over pins over the limit"
        }
      } elseif {$line eq "end"} {
        set ended 1
      } else {
        finish 0 "unread line in $part_file: $line"
      }
    }
    close $handle
    if {!$ended} {
      finish 0 "$part_file has no end line"
    }
    if {$missing ne "" && $corner eq [lindex $corners 0]} {
      lappend no_limit "$mode: $missing"
    }
  }
}
foreach line $over_lines {
  detail $line
}
foreach note $notes {
  detail "note: $note"
}

if {[lindex $worst 0] < 0} {
  finish 0 [join [concat $failures [list "no slew measured"]] "; "]
}
lassign $worst slew mode corner pin
set figure [format "worst %.1f ps at %s %s on %s" $slew $corner $mode $pin]
if {[lsearch -glob $notes "estimated*"] >= 0} {
  append figure ", parasitics estimated from placement"
}
if {$no_limit ne ""} {
  set failures [linsert $failures 0 "no limit set: the SDC sets no clock-path slew limit ([join $no_limit {; }])"]
}
if {$failures ne ""} {
  finish 0 "[join $failures {; }]; $figure"
}
finish 1 $figure
