# Clock structure: trunk, slice branches and register taps
#
# The clock port's sinks are taken off its net, and a tree of one buffer
# cell is built from the port instead: a trunk to the middle of the band,
# a branch to the slices' clock pins, and a register root that feeds one
# tree of taps along the band and, through a spine down the middle channel,
# one along the south strip. Every branch of a tree has the same number of
# stages and the same wire per stage. Each sink goes to its nearest tap, and
# the tree builder then builds the taps' trees and those behind the clock
# gates. The registers and the slices scale alike between corners only if
# they pass the same cells, so balance is made of stages, not of delay cells.

proc structure_point {x y} {
  list [expr {int(round($x))}] [expr {int(round($y))}]
}

# A buffer at the point, driven from net; returns its output net.
proc structure_buffer {net point} {
  global clock_structure_buffer
  set index [incr ::clock_structure_index]
  clock_net_buffer $net $point [[ord::get_db] findMaster $clock_structure_buffer] clock_trunk_$index \
    clock_trunk_net_$index
}

# Buffers spread evenly on the straight line from one point to the next, none
# further apart than the stage length, and one at the far end; returns the
# far end's net and the number of buffers.
proc structure_wire {net from to} {
  global clock_structure_stage
  lassign $from x0 y0
  lassign $to x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set steps [expr {max(1, int(ceil($length / $clock_structure_stage)))}]
  for {set k 1} {$k <= $steps} {incr k} {
    set f [expr {double($k) / $steps}]
    set net [structure_buffer $net [structure_point [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]]
  }
  return [list $net $steps]
}

# Binary tree over points, split at the median along the longer side, with a
# buffer at the middle of each node's points; returns {point net} for every
# point, its net being the leaf buffer's output at the point.
proc structure_tree {net from points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set at [structure_point \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  set net [lindex [structure_wire $net $from $at] 0]
  if {[llength $points] == 1} {
    return [list [list [lindex $points 0] $net]]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [structure_tree $net $at [lrange $sorted 0 [expr {$half - 1}]]] \
    [structure_tree $net $at [lrange $sorted $half end]]
}

proc structure_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  stage_error "no driver on [$net getName]"
}

proc structure_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Tap points evenly spaced across the core at height y
proc structure_taps {count y} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    lappend points [structure_point [expr {[$core xMin] + ($k + 0.5) * $width / $count}] $y]
  }
  return $points
}

# Taps along the band and, through a spine down the middle channel, along
# the strip. The band's taps take as many stages at the root as the spine
# has, so that both rows sit at the same depth. Returns {point net} of each tap.
proc structure_register_tree {root centre channel_x band_y strip_y} {
  global clock_band_taps clock_strip_taps
  set spine_top [structure_point $channel_x $band_y]
  set spine_bottom [structure_point $channel_x $strip_y]
  set net [lindex [structure_wire $root $centre $spine_top] 0]
  lassign [structure_wire $net $spine_top $spine_bottom] strip_root ::clock_spine_stages
  set band_root $root
  for {set k 0} {$k < $::clock_spine_stages} {incr k} {
    set band_root [structure_buffer $band_root $centre]
  }
  concat \
    [structure_tree $band_root $centre [structure_taps $clock_band_taps [expr {int($band_y)}]]] \
    [structure_tree $strip_root $spine_bottom [structure_taps $clock_strip_taps [expr {int($strip_y)}]]]
}

# Builds the structure from the clock port and hangs every sink on it.
# Returns the tap nets.
proc build_clock_structure {port_name} {
  global bottom_row top_row clock_band_taps clock_strip_taps
  set ::clock_structure_index 0
  set block [ord::get_db_block]

  # Sinks off the port's net
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set slice_pins {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend slice_pins $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm [concat $slice_pins $sinks] {
    $iterm disconnect
  }

  # Band, strip and middle channel from the slice rows
  set bottom [lsort -integer -index 0 [lmap name $bottom_row {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }]]
  set top [lmap name $top_row {[[$block findInst $name] getBBox] yMin}]
  set band_low [tcl::mathfunc::max {*}[lmap box $bottom {lindex $box 3}]]
  set band_y [expr {($band_low + [tcl::mathfunc::min {*}$top]) / 2.0}]
  set core [$block getCoreArea]
  set strip_high [tcl::mathfunc::min {*}[lmap box $bottom {lindex $box 2}]]
  set strip_y [expr {([$core yMin] + $strip_high) / 2.0}]
  set middle [expr {[llength $bottom] / 2}]
  set channel_x [expr {([lindex $bottom [expr {$middle - 1}] 1] + [lindex $bottom $middle 0]) / 2.0}]
  set centre [structure_point [expr {([$core xMin] + [$core xMax]) / 2.0}] $band_y]

  # Trunk from the port to the middle of the band
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set from [structure_point [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set net [structure_buffer $port_net $from]
  lassign [structure_wire $net $from $centre] split trunk_stages

  # Slices
  set ::clock_slice_root [structure_buffer $split $centre]
  set points [lmap iterm $slice_pins {
    set box [$iterm getBBox]
    structure_point [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }]
  foreach leaf [structure_tree $::clock_slice_root $centre [lsort -unique $points]] {
    lassign $leaf point net
    foreach iterm $slice_pins at $points {
      if {$at eq $point} {
        $iterm connect $net
      }
    }
  }

  # Clock gates and free registers have trees of their own, alike from
  # the root to the taps, so that stages ahead of the free registers' root
  # can stand for the gates and the gates' own trees.
  set ::clock_gate_root [structure_buffer $split $centre]
  set ::clock_free_root [structure_buffer $split $centre]
  set gate_leaves [structure_register_tree $::clock_gate_root $centre $channel_x $band_y $strip_y]
  set free_leaves [structure_register_tree $::clock_free_root $centre $channel_x $band_y $strip_y]
  set leaves [concat $gate_leaves $free_leaves]

  # Every sink to its nearest tap of its kind
  set loads [dict create]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $gate_leaves : $free_leaves}]
    set best ""
    set distance inf
    foreach leaf $kind {
      lassign $leaf point net
      set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
    $iterm connect $best
    dict incr loads [$best getName]
  }

  # Taps without a load are removed.
  set taps {}
  set removed 0
  foreach leaf $leaves {
    set net [lindex $leaf 1]
    if {[dict exists $loads [$net getName]]} {
      lappend taps $net
      continue
    }
    odb::dbInst_destroy [structure_driver $net]
    odb::dbNet_destroy $net
    incr removed
  }
  set ::clock_structure_report [list \
    [format "trunk of %d stages to (%.1f, %.1f) um, spine of %d stages at x = %.1f um down to y = %.1f um" \
      $trunk_stages {*}[lmap v $centre {structure_um $v}] $::clock_spine_stages [structure_um $channel_x] \
      [structure_um $strip_y]] \
    [format "%d slice clock pins, %d of %d taps with loads, %d sinks, %d buffers" \
      [llength $slice_pins] [llength $taps] [llength $leaves] [llength $sinks] \
      [expr {$::clock_structure_index - $removed}]]]
  return $taps
}

# Nets that the tree builder must build: the taps, and every net behind a
# clock gate below them or below the extra roots (a divided clock's select)
proc structure_clock_nets {taps {roots {}}} {
  set nets {}
  set queue [concat $taps $roots]
  while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# A tree of the structure's buffer over the sinks of a net that the tree
# builder left unbuilt, split at the median until a leaf has at most size
# sinks; returns the number of buffers.
proc structure_sink_tree {net size} {
  set driver [structure_driver $net]

  # The tree builder's long-wire repair has already strung buffers along
  # such a net, fanout by fanout. They are taken out first.
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {$queue ne ""} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set before $::clock_structure_index
  structure_sink_node $net [[$driver getBBox] xMin] [[$driver getBBox] yMin] $sinks $size
  return [expr {$::clock_structure_index - $before}]
}

proc structure_sink_node {net x y sinks size} {
  set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set at [structure_point \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  set net [lindex [structure_wire $net [list $x $y] $at] 0]
  if {[llength $sinks] <= $size} {
    foreach iterm $sinks {
      $iterm connect $net
    }
    return
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set sorted [lmap k $order {lindex $sinks $k}]
  set half [expr {[llength $sorted] / 2}]
  structure_sink_node $net {*}$at [lrange $sorted 0 [expr {$half - 1}]] $size
  structure_sink_node $net {*}$at [lrange $sorted $half end] $size
}

# Clock gates' nets that the first call did not build: those of its clones
proc structure_clone_nets {built} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && $net ni $built} {
      lappend nets $net
    }
  }
  return $nets
}

# Mean arrival in ps of the slices' flops (clock pin plus the view's
# insertion delay), of the registers behind clock gates, and of the free
# registers, each midway between early and late as the port budgets take it
proc structure_means {clock} {
  set sums {slices 0.0 gated 0.0 free 0.0}
  set counts {slices 0 gated 0 free 0}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {[$master isBlock]} {
      if {![dict exists $::block_insertion [$master getName]]} continue
      set kind slices
      set arrival [expr {$arrival + [dict get $::block_insertion [$master getName]]}]
    } elseif {[string match ICG* [$master getName]]} {
      continue
    } else {
      set head [clock_group_head $iterm]
      set kind [expr {$head ne "" && [string match ICG* [[[$head getInst] getMaster] getName]] ? "gated" : "free"}]
    }
    dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
    dict incr counts $kind
  }
  set means {}
  foreach kind {slices gated free} {
    lappend means [expr {[dict get $sums $kind] / max(1, [dict get $counts $kind])}]
  }
  return $means
}

# Stages of the structure's buffer ahead of the three roots bring the free
# registers to the gated ones, and the slices' flops to the gated registers
# plus the offset. Each round adds whole stages to whichever is early.
proc align_structure {clock offset unit_delay} {
  global clock_structure_buffer
  set lines {}
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [structure_means $clock] slices gated free
    lappend lines [format "slices %.1f ps with insertion, gated registers %.1f ps, free registers %.1f ps" \
      $slices $gated $free]
    set reference [tcl::mathfunc::max $gated $free [expr {$slices + $offset}]]
    set moves [list $::clock_gate_root [expr {$reference - $gated}] \
      $::clock_free_root [expr {$reference - $free}] \
      $::clock_slice_root [expr {$reference - $offset - $slices}]]
    set moved 0
    foreach {root gap} $moves {
      set count [expr {int(round($gap / $unit_delay))}]
      if {$count <= 0} continue
      clock_delay_chain [[structure_driver $root] findITerm A] $count $clock_structure_buffer
      incr added $count
      incr moved
      lappend lines [format "%d stages ahead of %s" $count [[structure_driver $root] getName]]
    }
    if {$moved == 0} break
  }
  lappend lines "$added alignment stages"

  # The slice root's cell is then chosen from the sizes given for the last
  # few ps, since a stage is about 22 ps at SS.
  set root [structure_driver $::clock_slice_root]
  set best ""
  foreach master_name $::clock_slice_root_cells {
    $root swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    lassign [structure_means $clock] slices gated free
    set error [expr {abs($slices + $offset - $gated)}]
    lappend lines [format "slice root %s: slices %.1f ps, gated registers %.1f ps" $master_name $slices $gated]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master_name $error]
    }
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend lines "slice root [lindex $best 0]"
  return $lines
}

# Groups (one clock gate, or one leaf buffer of free registers) more than the
# tolerance from the clock's register mean are trimmed: a late group's head
# moves to the latest net of the tree within 40 um (80 um if none) that
# arrives early enough, and takes delay buffers for the rest, and an early
# group gets a chain of delay buffers. Each pass is timed once, so a pass
# works from the arrivals before it. Slices and the excluded pins stay.
# Returns report lines.
proc trim_clock_groups {clock tolerance unit_delay master_name {exclude {}}} {
  set lines {}
  set chains 0
  set moves 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # A moved pin adds wire and load to its new net, whose driver must lead
  # by about this much.
  set lead 10.0
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set target [clock_register_mean $clock]
    set means [clock_group_means $exclude 1]
    # A head moves only to a net that no trimmed group changes: one not
    # driven by a group's head and not behind a clock gate.
    set heads [dict create]
    dict for {head mean} $means {
      dict set heads [[$head getInst] getName] 1
    }
    set nets {}
    foreach entry [clock_tree_nets $clock] {
      set driver [structure_driver [lindex $entry 0]]
      if {[dict exists $heads [$driver getName]]} continue
      set gated 0
      foreach above [clock_heads_above [$driver findITerm A]] {
        if {[string match ICG* [[[$above getInst] getMaster] getName]]} {
          set gated 1
          break
        }
      }
      if {!$gated} {
        lappend nets $entry
      }
    }
    set changed 0
    dict for {head mean} $means {
      if {[dict get $::clock_group_clock $head] ne $clock} continue
      set inst [$head getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $::clock_group_shared $head]} continue
      set gap [expr {$target - $mean}]
      if {abs($gap) <= $tolerance} continue
      if {$gap < 0} {
        set arrival [get_property [get_pins [$inst getName]/[[$head getMTerm] getName]] arrival_max_rise]
        set wanted [expr {$arrival + $gap}]
        lassign [$inst getLocation] px py
        set chosen ""
        foreach reach {40 80} {
          set best -inf
          foreach entry $nets {
            lassign $entry net net_arrival x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$distance <= $reach && $net_arrival <= $wanted - $lead && $net_arrival > $best} {
              set best $net_arrival
              set chosen $net
            }
          }
          if {$chosen ne ""} break
        }
        if {$chosen eq "" || $chosen eq [$head getNet]} continue
        $head disconnect
        $head connect $chosen
        incr moves
        set gap [expr {$wanted - $best - $lead}]
      }
      set count [expr {int(round($gap / $unit_delay))}]
      if {$count > 0} {
        clock_delay_chain $head $count $master_name
        incr chains $count
      }
      incr changed
    }
    estimate_parasitics -placement
    set values {}
    dict for {head mean} [clock_group_means $exclude 1] {
      if {[dict get $::clock_group_clock $head] eq $clock && ![[[$head getInst] getMaster] isBlock]} {
        lappend values $mean
      }
    }
    lappend lines [format "pass %d: target %.1f ps, %d groups trimmed, groups now %.1f to %.1f ps" $pass $target \
      $changed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$changed == 0} break
  }
  lappend lines "$chains delay buffers, $moves heads moved"
  return $lines
}
