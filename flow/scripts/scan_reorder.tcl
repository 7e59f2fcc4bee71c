# Scan chain reorder by clock arrival, after the clock tree
#
# Chains stitched by location hop between clock groups, and each hop to a
# later clock is a hold path that needs buffers. Each chain segment keeps its
# flops and its ends, and is reordered leaf cluster by leaf cluster from the
# latest clock to the earliest, nearest neighbour first inside a cluster.
# Every hop then runs within one leaf net or towards an earlier clock, which
# is safe for hold. The two stages of a synchronizer move as one unit, and
# flops on another clock keep their place at the segment's end.
#
# A level that sets scan_reorder_band (ps) takes the clusters in bands of
# that width instead, latest band first, and the nearest cluster next inside
# a band. A hop between clusters can then reach a clock up to one band
# later. Cluster by cluster in order of arrival, a chain crosses its strip of
# the die about once for each cluster.

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reorder_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc reorder_is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Loads reached from a net through buffers alone
proc reorder_reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[reorder_is_buffer $inst]} {
      lappend found {*}[reorder_reach [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc reorder_is_bterm {object} {
  string match *dbBTerm* $object
}

# A load where a chain segment ends: a scan_out port, a block's scan_in pin,
# or the gate in front of a scan_out port.
proc reorder_is_end {load} {
  if {[reorder_is_bterm $load]} {
    return [string match scan_out* [$load getName]]
  }
  set inst [$load getInst]
  if {[[$inst getMaster] isBlock]} {
    return [string match scan_in* [[$load getMTerm] getName]]
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    return 0
  }
  foreach reached [reorder_reach $output] {
    if {[reorder_is_bterm $reached] && [string match scan_out* [$reached getName]]} {
      return 1
    }
  }
  return 0
}

# The pin on a net that leads to a load, itself or a buffer's input
proc reorder_attach {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$iterm eq $target} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[reorder_is_buffer $inst] && $target in [reorder_reach [[$inst findITerm Y] getNet]]} {
      return $iterm
    }
  }
  return ""
}

# The segment from a net on: {flops attach_pin}, where the attach pin is the
# pin on the last flop's output net that leads on to the segment's end.
proc reorder_segment {net} {
  set flops {}
  while {1} {
    set next ""
    set end ""
    foreach load [reorder_reach $net] {
      if {[reorder_is_bterm $load]} {
        if {[reorder_is_end $load]} {
          set end $load
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI" && [reorder_is_scan_flop [$load getInst]]} {
        set next [$load getInst]
      } elseif {[reorder_is_end $load]} {
        set end $load
      }
    }
    if {$next eq ""} {
      if {$end eq ""} {
        stage_error "a scan segment after [$net getName] has no end"
      }
      return [list $flops [reorder_attach $net $end]]
    }
    if {$next in $flops} {
      stage_error "a scan segment loops at [$next getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Leaf clock net of a flop, and its early arrival
proc reorder_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc reorder_chain_segment {flops start_net attach} {
  set block [ord::get_db_block]

  # Units: single flops, or a synchronizer's two stages in order
  set units {}
  set skip {}
  foreach flop $flops {
    if {$flop in $skip} continue
    set name [$flop getName]
    if {[regexp {^(.*u_\w*sync\w*)\.(\w+)\[0\](.*)$} $name -> prefix register rest]} {
      set second [$block findInst "$prefix.$register\[1\]$rest"]
      if {$second ne "NULL" && $second in $flops} {
        lappend units [list $flop $second]
        lappend skip $second
        continue
      }
    }
    lappend units [list $flop]
  }

  # Flops on another clock than clk stay at the segment's end in their order,
  # where stitching put them.
  set tail {}
  set main {}
  foreach unit $units {
    if {[dict get $::reorder_clocks [[lindex $unit 0] findITerm CLK]] eq "clk"} {
      lappend main $unit
    } else {
      lappend tail $unit
    }
  }

  # Clusters by leaf net, latest clock first
  set clusters [dict create]
  set arrivals [dict create]
  foreach unit $main {
    set head [lindex $unit 0]
    set leaf [reorder_leaf $head]
    dict lappend clusters $leaf $unit
    dict lappend arrivals $leaf [dict get $::reorder_arrivals [$head findITerm CLK]]
  }
  set ranked {}
  dict for {leaf values} $arrivals {
    lappend ranked [list $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # Bands of clusters, latest first: each cluster alone, or every cluster
  # within scan_reorder_band of the band's start
  set bands {}
  if {[info exists ::scan_reorder_band]} {
    set latest [lindex $ranked 0 1]
    set grouped [dict create]
    foreach item $ranked {
      set band [expr {int(($latest - [lindex $item 1]) / $::scan_reorder_band)}]
      dict lappend grouped $band [dict get $clusters [lindex $item 0]]
    }
    foreach band [lsort -integer [dict keys $grouped]] {
      lappend bands [dict get $grouped $band]
    }
  } else {
    foreach item $ranked {
      lappend bands [list [dict get $clusters [lindex $item 0]]]
    }
  }

  # Nearest cluster inside each band, and nearest neighbour inside each
  # cluster, from the previous unit
  set order {}
  set position [reorder_location [lindex $flops 0]]
  foreach band $bands {
    while {$band ne ""} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach cluster $band {
        set distance [lindex [reorder_nearest $position $cluster] 1]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set left [lindex $band $best]
      set band [lreplace $band $best $best]
      while {$left ne ""} {
        set best [lindex [reorder_nearest $position $left] 0]
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}$unit
        set position [reorder_location [lindex $unit end]]
      }
    }
  }

  foreach unit $tail {
    lappend order {*}$unit
  }

  # Rewire: each SI takes its predecessor's QN net directly, and the end pin
  # the last QN. Buffers left without a load go.
  set source $start_net
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $source
    set source [[$flop findITerm QN] getNet]
  }
  $attach disconnect
  $attach connect $source
  list [llength $order] [reorder_hops $flops] [reorder_hops $order]
}

# Index of the unit whose first flop is nearest to a position, and its distance
proc reorder_nearest {position units} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach unit $units {
    set distance [reorder_distance $position [reorder_location [lindex $unit 0]]]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Manhattan length of the hops between consecutive flops (um)
proc reorder_hops {flops} {
  set length 0
  set previous ""
  foreach flop $flops {
    set position [reorder_location $flop]
    if {$previous ne ""} {
      incr length [reorder_distance $previous $position]
    }
    set previous $position
  }
  expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc reorder_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Buffers that drive nothing any more
proc reorder_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![reorder_is_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Every segment of the level: from each scan_in port, and at the top from each
# block's scan_out pin. Returns the report lines.
proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set ::reorder_arrivals [dict create]
  set ::reorder_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::reorder_arrivals $iterm [get_property $pin arrival_min_rise]
    dict set ::reorder_clocks $iterm [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }
  set starts {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend starts [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend starts [$iterm getNet]
      }
    }
  }
  set lines {}
  set total 0
  set hops_before 0.0
  set hops_after 0.0
  foreach start $starts {
    lassign [reorder_segment $start] flops attach
    if {$flops eq ""} continue
    if {$attach eq ""} {
      stage_error "the scan segment from [$start getName] has no pin to its end"
    }
    lassign [reorder_chain_segment $flops $start $attach] count before after
    incr total $count
    set hops_before [expr {$hops_before + $before}]
    set hops_after [expr {$hops_after + $after}]
    lappend lines [format "segment from %s: %d flops, hops %.0f um before and %.0f um after" \
      [$start getName] $count $before $after]
  }
  set removed [reorder_sweep]
  lappend lines "flops reordered $total, scan buffers removed $removed"
  lappend lines [format "hops between flops %.0f um before, %.0f um after" $hops_before $hops_after]
  return $lines
}
