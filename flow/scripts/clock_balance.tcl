# Clock group balancing after the tree
#
# The tree builder balances the clock gates against the free registers only
# roughly: gated groups arrive up to 130 ps apart, while the registers behind
# one gate or one leaf buffer lie within 20 ps. Each group's head (the clock
# gate, or the leaf buffer of free registers) gets a chain of buffers ahead of
# its clock pin until the group's mean arrival is within the tolerance of the
# latest group of its clock. A hardened block is a group of its own, at its
# clock pin's arrival plus its insertion delay (::block_insertion, by master).
# Free registers on a leaf net that also clocks a gate or a block count
# towards the target but are not delayed. The buffer's delay is taken on the high side, so that a chain
# falls short rather than past the target, and a later pass adds the rest.
# Hold repair then has only the residue to mend.

# Head of a register's group and the head's clock input
proc clock_group_head {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {$leaf eq ""} {
      set leaf [$inst findITerm A]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $leaf
}

# A leaf buffer whose net also clocks a clock gate or a block can't be
# delayed for its own registers alone, since the delay would reach the other
# groups too.
proc clock_head_shared {head} {
  set inst [$head getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# A leaf buffer that also drives other clock buffers sits on the trunk. A
# register that the tree builder hung there is far earlier than the leaves
# below, so with trunk set it is a group of its own at its clock pin.
proc clock_head_on_trunk {head} {
  set inst [$head getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Mean arrival of each group, in ps: {head_iterm mean}. Groups of each clock
# are kept apart in ::clock_group_clock, since a divided clock's arrivals
# count from its own edges.
proc clock_group_means {{exclude {}} {trunk 0}} {
  set sums [dict create]
  set counts [dict create]
  set ::clock_group_clock [dict create]
  set ::clock_group_shared [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $exclude} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set arrival [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
      # A hardened block counts with its own insertion delay, and its
      # clock pin is the head. SRAMs stay out.
      if {![dict exists $::block_insertion [$master getName]]} continue
      set head $iterm
      set arrival [expr {$arrival + [dict get $::block_insertion [$master getName]]}]
    } else {
      set head [clock_group_head $iterm]
      if {$head eq ""} continue
      if {$trunk && [clock_head_on_trunk $head]} {
        set head $iterm
      } elseif {[clock_head_shared $head]} {
        dict set ::clock_group_shared $head 1
      }
    }
    dict set ::clock_group_clock $head [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict incr counts $head
    if {[dict exists $sums $head]} {
      dict set sums $head [expr {[dict get $sums $head] + $arrival}]
    } else {
      dict set sums $head $arrival
    }
  }
  set means [dict create]
  dict for {head sum} $sums {
    dict set means $head [expr {$sum / [dict get $counts $head]}]
  }
  return $means
}

# Insert count buffers of the given master ahead of the head pin.
proc clock_delay_chain {head count master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [$head getInst]
  # A block's chain starts at its clock pin, not at the block's origin,
  # which may lie a whole block away.
  if {[[$inst getMaster] isBlock]} {
    set box [$head getBBox]
  } else {
    set box [$inst getBBox]
  }
  set net [$head getNet]
  set base [string map {/ _ . _ \[ _ \] _ \\ {}} [$inst getName]]_clock_delay
  $head disconnect
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::clock_delay_index]
    set net [clock_net_buffer $net [list [$box xMin] [$box yMin]] $master ${base}_$index ${base}_net_$index]
  }
  $head connect $net
}

# A buffer of the master at the point, driven from net; returns its output
# net, a clock net.
proc clock_net_buffer {net point master inst_name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $inst_name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Insertion delay of a hardened block at the slow corner in ps, from its
# timing view's clock tree path arc
proc block_insertion_from_view {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  # The arc's first value follows its timing_type line. The search starts
  # there, because a Tcl expression takes the greed of its first quantifier.
  set start [string first max_clock_tree_path $text]
  if {$start < 0 || ![regexp {values\("([-0-9.eE+]+)} [string range $text $start end] -> value]} {
    stage_error "no clock tree path arc in $lib_file"
  }
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    stage_error "no time unit in $lib_file"
  }
  return [expr {$unit eq "ns" ? 1000.0 * $value : $value}]
}

# A leaf buffer whose net clocks registers and also a clock gate or a block
# is split: the gate or block moves to the leaf buffer's input net, so that
# the leaf's registers can be delayed alone and the gate or block is a group
# of its own. Returns the number of pins moved.
proc split_shared_leaves {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        lappend others $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || $others eq ""} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set parent [[$inst findITerm A] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $parent
      incr moved
    }
  }
  return $moved
}

# Heads up the tree from a head: the clock gates' clock pins and the
# buffers' inputs between it and the root
proc clock_heads_above {head} {
  set above {}
  set net [$head getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    lappend above $input
    set net [$input getNet]
  }
  return $above
}

# options: split (move gates and blocks off shared leaves first), nested (a
# head takes no more than the groups below it need), trunk (registers on
# trunk nets are delayed at their own clock pins) and exclude (clock pins of
# registers left out, such as a divider's)
proc balance_clock_groups {tolerance unit_delay master_name passes {options {}}} {
  set ::clock_delay_index 0
  set inserted 0
  set exclude [expr {[dict exists $options exclude] ? [dict get $options exclude] : {}}]
  set nested [expr {[dict exists $options nested] && [dict get $options nested]}]
  set trunk [expr {[dict exists $options trunk] && [dict get $options trunk]}]
  if {[dict exists $options split] && [dict get $options split]} {
    puts "clock balance: [split_shared_leaves] gate and block clock pins moved off shared leaves"
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set means [clock_group_means $exclude $trunk]
    if {$pass == 1} {
      set latest [dict create]
      dict for {head mean} $means {
        set clock [dict get $::clock_group_clock $head]
        if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
          dict set latest $clock $mean
        }
      }
    }
    # A delay at a head reaches every group below it, so a head takes no
    # more than the least that a group below it needs, and a group below
    # another group that is delayed in this pass waits for the next pass.
    set need [dict create]
    dict for {head mean} $means {
      dict set need $head [expr {[dict get $latest [dict get $::clock_group_clock $head]] - $mean}]
    }
    set below_need [dict create]
    dict for {head mean} $means {
      if {!$nested} break
      foreach above [clock_heads_above $head] {
        if {![dict exists $need $above]} continue
        set value [dict get $need $head]
        if {![dict exists $below_need $above] || $value < [dict get $below_need $above]} {
          dict set below_need $above $value
        }
      }
    }
    set chains [dict create]
    dict for {head mean} $means {
      set gap [dict get $need $head]
      if {[dict exists $below_need $head]} {
        set gap [expr {min($gap, [dict get $below_need $head])}]
      }
      set count [expr {int(($gap - $tolerance / 2.0) / $unit_delay)}]
      if {$gap > $tolerance && $count > 0 && ![dict exists $::clock_group_shared $head]} {
        dict set chains $head $count
      }
    }
    set moved 0
    set waiting 0
    dict for {head count} $chains {
      set below 0
      foreach above [clock_heads_above $head] {
        if {[dict exists $chains $above]} {
          set below 1
          break
        }
      }
      if {$below && $nested} {
        incr waiting
        continue
      }
      clock_delay_chain $head $count $master_name
      incr inserted $count
      incr moved
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $means]
    set latest_names {}
    foreach {head mean} [lrange $order 0 9] {
      lappend latest_names [format "%s %.1f" [[$head getInst] getName] $mean]
    }
    puts "clock balance latest groups: [join $latest_names {, }]"
    puts "clock balance targets: $latest"
    if {$waiting > 0} {
      puts "clock balance: $waiting groups wait below a delayed group"
    }
    puts [format "clock balance pass %d: %d groups from %.1f to %.1f ps, %d groups delayed" \
      $pass [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $moved]
    if {$moved == 0 && $waiting == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set means [clock_group_means $exclude $trunk]
  set spans {}
  foreach clock [lsort -unique [dict values $::clock_group_clock]] {
    set values {}
    dict for {head mean} $means {
      if {[dict get $::clock_group_clock $head] eq $clock} {
        lappend values $mean
      }
    }
    lappend spans [format "%s: %d groups, mean arrivals %.1f to %.1f ps" $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [list $inserted $spans]
}

# Divided clock alignment
#
# A divided clock's tree starts at its divider register, which the tree
# builder hangs on a leaf of the fast clock's tree. The divided registers then
# arrive that leaf's latency, plus the divider and their own tree, after the
# fast clock's registers (about 400 ps at the top, run top_cts_1). The
# divider's clock pin is therefore moved to a net of the fast clock's tree
# near it that is early enough, and a chain of buffers makes up the rest, so
# that the divided registers' mean arrival meets the fast clock's. The
# select's fast-clock input, which clocks the same registers in test mode, is
# moved to arrive with the divided clock at the select.

# Mean clock arrival at a clock's registers, hardened blocks left out
proc clock_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    stage_error "no registers on clock $clock"
  }
  return [expr {$sum / $count}]
}

proc db_iterm {name} {
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    stage_error "no pin $name"
  }
  return [sta::sta_to_db_pin $pins]
}

# Buffer-driven nets of a clock's tree: {net arrival_ps x y}, with the
# arrival and location of each net's driver
proc clock_tree_nets {clock} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clocks ne [list $clock]} continue
    lassign [$inst getLocation] x y
    lappend nets [list $net [get_property $pin arrival_max_rise] $x $y]
  }
  return $nets
}

# Move a clock pin to the latest net of the clock's tree within reach that
# arrives before the target, then delay it by whole buffers towards the
# target. The reach starts at 40 um and doubles until a net qualifies.
# Returns a line for the report.
proc clock_pin_to_arrival {name target clock unit_delay master_name} {
  set iterm [db_iterm $name]
  set before [get_property [get_pins $name] arrival_max_rise]
  lassign [[$iterm getInst] getLocation] px py
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [clock_tree_nets $clock]
  # The new wire and load add some delay: the net's driver should lead by it.
  set lead 10.0
  set chosen ""
  for {set reach 40} {$chosen eq "" && $reach < 100000} {set reach [expr {2 * $reach}]} {
    set best -inf
    foreach entry $nets {
      lassign $entry net arrival x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$distance <= $reach && $arrival <= $target - $lead && $arrival > $best} {
        set best $arrival
        set chosen $net
      }
    }
  }
  if {$chosen eq ""} {
    stage_error "no net of the $clock tree arrives by [format %.1f $target] ps"
  }
  if {$chosen ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $chosen
  }
  estimate_parasitics -placement
  set moved [get_property [get_pins $name] arrival_max_rise]
  set count [expr {int(round(($target - $moved) / $unit_delay))}]
  if {$count > 0} {
    clock_delay_chain $iterm $count $master_name
    estimate_parasitics -placement
  }
  set after [get_property [get_pins $name] arrival_max_rise]
  return [format "%s: %.1f ps, target %.1f ps, moved to %s (%.0f um reach) at %.1f ps, %d delay buffers, now %.1f ps" \
    $name $before $target [$chosen getName] [expr {$reach / 2}] $moved [expr {max($count, 0)}] $after]
}

# spec: dict with register (the divider's clock pin), select_fast and
# select_divided (the select's two clock inputs), clock (the divided clock)
# and reference (the fast clock)
proc align_divided_clock {spec unit_delay master_name} {
  set lines {}
  estimate_parasitics -placement
  set reference [dict get $spec reference]
  set divided [dict get $spec clock]
  set fast_mean [clock_register_mean $reference]
  set divided_mean [clock_register_mean $divided]
  lappend lines [format "before: %s registers %.1f ps, %s registers %.1f ps" $reference $fast_mean $divided $divided_mean]
  set register [dict get $spec register]
  set target [expr {[get_property [get_pins $register] arrival_max_rise] - ($divided_mean - $fast_mean)}]
  lappend lines [clock_pin_to_arrival $register $target $reference $unit_delay $master_name]
  set select_target [get_property [get_pins [dict get $spec select_divided]] arrival_max_rise]
  lappend lines [clock_pin_to_arrival [dict get $spec select_fast] $select_target $reference $unit_delay $master_name]
  set fast_mean [clock_register_mean $reference]
  set divided_mean [clock_register_mean $divided]
  lappend lines [format "after: %s registers %.1f ps, %s registers %.1f ps" $reference $fast_mean $divided $divided_mean]
  return $lines
}

# Hardened blocks' own tree
#
# Given a block's insertion delay, the tree builder delays every other branch
# to match it with chains of delay buffers below the branch points, about
# twenty BUFx12f cells on each gate and on the register root at the top (run
# top_cts_4). Those chains are not shared between launch and capture, so the
# derates count on all of them, and their delay scales differently between
# corners than the blocks' own trees. The blocks' clock pins are therefore
# taken off the clock net before the tree is built and get a tree of their
# own from the clock port, split at the median of the pins along the longer
# side, with a buffer at least every spacing um.

proc detach_block_clock_pins {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

proc clock_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer at the point, driven from net; returns its output net.
proc block_tree_buffer {net point master} {
  set index [incr ::block_tree_index]
  clock_net_buffer $net $point [[ord::get_db] findMaster $master] block_clock_$index block_clock_net_$index
}

# Buffers on the straight line between two points, none further apart than
# the spacing; returns the net at the far end.
proc block_tree_wire {net from to master spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set steps [expr {int(ceil($length / $spacing))}]
  for {set k 1} {$k < $steps} {incr k} {
    set f [expr {double($k) / $steps}]
    set point [list [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]]
    set net [block_tree_buffer $net $point $master]
  }
  return $net
}

proc block_tree_node {net from pins master spacing} {
  set xs [lmap pin $pins {lindex [clock_pin_center $pin] 0}]
  set ys [lmap pin $pins {lindex [clock_pin_center $pin] 1}]
  set at [list [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]]
  set net [block_tree_wire $net $from $at $master $spacing]
  set net [block_tree_buffer $net $at $master]
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      $pin connect $net
    }
    return
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [clock_pin_center $a] $axis] - [lindex [clock_pin_center $b] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  block_tree_node $net $at [lrange $sorted 0 [expr {$half - 1}]] $master $spacing
  block_tree_node $net $at [lrange $sorted $half end] $master $spacing
}

# Returns the input pin of the tree's first buffer.
proc build_block_clock_tree {port_name pins master spacing} {
  set ::block_tree_index 0
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set from [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set first [block_tree_buffer $net $from $master]
  block_tree_node $first $from $pins $master $spacing
  return [[[ord::get_db_block] findInst block_clock_1] findITerm A]
}

# The blocks' tree starts earlier than the top's registers by about the
# blocks' insertion delay less the top's own tree. A chain ahead of its first
# buffer, shared by every block, brings the blocks' mean to the latest group
# of the top's registers plus the offset, and the group balancing trims what
# is left.
proc align_block_tree {tree_input clock offset unit_delay master_name {exclude {}}} {
  estimate_parasitics -placement
  set means [clock_group_means $exclude]
  set block_sum 0.0
  set blocks 0
  set latest -inf
  dict for {head mean} $means {
    if {[dict get $::clock_group_clock $head] ne $clock} continue
    if {[[[$head getInst] getMaster] isBlock]} {
      set block_sum [expr {$block_sum + $mean}]
      incr blocks
    } else {
      set latest [expr {max($latest, $mean)}]
    }
  }
  if {$blocks == 0} {
    stage_error "no block on the $clock tree"
  }
  set block_mean [expr {$block_sum / $blocks}]
  set count [expr {int(round(($latest + $offset - $block_mean) / $unit_delay))}]
  if {$count > 0} {
    clock_delay_chain $tree_input $count $master_name
  }
  estimate_parasitics -placement
  set after [clock_group_means $exclude]
  set block_sum 0.0
  dict for {head mean} $after {
    if {[[[$head getInst] getMaster] isBlock]} {
      set block_sum [expr {$block_sum + $mean}]
    }
  }
  return [format "blocks at %.1f ps with insertion, latest register group %.1f ps, offset %.1f ps, %d delay buffers, blocks now %.1f ps" \
    $block_mean $latest $offset [expr {max($count, 0)}] [expr {$block_sum / $blocks}]]
}

# Port registers
#
# The slice's port budgets count from the mean clock arrival at its port
# registers, and sign-off holds each of them to 5% of the period from that
# mean. Group balancing sets whole leaves, so a port register that the tree
# hung on a leaf of core registers follows that leaf (u_reader.phase[0]_reg
# came 52 ps after the port registers' mean at SS, run slice_route_4). Such a
# register moves to the leaf of the nearest port register that arrives close
# to the mean, behind the same clock gate if it has one. A leaf takes at most
# two such registers, and none further than the reach (um), since the added
# load and wire would move the leaf itself: 77 registers piled onto one leaf
# moved it 79 ps from the mean.

# Registers that an input port reaches or that reach an output port, the
# chains' first and last registers included, since scan_in and scan_out keep
# their port budgets in functional mode. scan_en and test_mode reach every
# register and are left out.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {scan_en test_mode}} continue
    lappend inputs $port
  }
  set outputs [all_outputs]
  set pins [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set pin [$cell find_pin CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    dict set pins $iterm $pin
  }
  return $pins
}

# Clock gate above a register, or "" for a free one
proc clock_pin_gate {iterm} {
  set head [clock_group_head $iterm]
  if {$head ne "" && [string match ICG* [[[$head getInst] getMaster] getName]]} {
    return [[$head getInst] getName]
  }
  return ""
}

proc gather_port_registers {tolerance reach {exclude {}}} {
  estimate_parasitics -placement
  set pins [port_register_clock_pins]
  # Clock pins named in exclude (instance/pin) stay where they are.
  foreach iterm [dict keys $pins] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$name in $exclude || [string map {\\ {}} $name] in $exclude} {
      dict unset pins $iterm
    }
  }
  # Port registers are judged against the mean of the registers of their own
  # clocks: at the top the divided cfg_clk's port registers have a mean of
  # their own.
  set arrivals [dict create]
  set keys [dict create]
  set sums [dict create]
  set counts [dict create]
  dict for {iterm pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    set key [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set arrivals $iterm $arrival
    dict set keys $iterm $key
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $arrival}]
    dict incr counts $key
  }
  set means [dict create]
  set lines {}
  dict for {key count} $counts {
    dict set means $key [expr {[dict get $sums $key] / $count}]
    lappend lines [format "%d port registers of %s, mean arrival %.1f ps" $count [join $key ,] [dict get $means $key]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set joined [dict create]
  set moved 0
  dict for {iterm arrival} $arrivals {
    set key [dict get $keys $iterm]
    set mean [dict get $means $key]
    if {abs($arrival - $mean) <= $tolerance} continue
    set gate [clock_pin_gate $iterm]
    set box [[$iterm getInst] getBBox]
    set best ""
    set best_distance [expr {$reach * $dbu}]
    dict for {peer peer_arrival} $arrivals {
      # A register joins a leaf of its own clocks only: at the top, free
      # registers of clk and of the divided cfg_clk share no gate either.
      if {[dict get $keys $peer] ne $key} continue
      if {abs($peer_arrival - $mean) > $tolerance / 2.0} continue
      set net [$peer getNet]
      if {$net eq [$iterm getNet] || ([dict exists $joined $net] && [dict get $joined $net] >= 2)} continue
      if {[clock_pin_gate $peer] ne $gate} continue
      set peer_box [[$peer getInst] getBBox]
      set distance [expr {abs([$peer_box xMin] - [$box xMin]) + abs([$peer_box yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $peer
        set best_distance $distance
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq ""} {
      lappend lines [format "%s at %.1f ps: no leaf near the mean within %g um" $name $arrival $reach]
      continue
    }
    set net [$best getNet]
    $iterm disconnect
    $iterm connect $net
    dict incr joined $net
    incr moved
    lappend lines [format "%s at %.1f ps joins %s (%s, %.1f um away)" $name $arrival [$net getName] \
      [[$best getInst] getName] [expr {$best_distance / double($dbu)}]]
  }
  estimate_parasitics -placement
  set worst [dict create]
  dict for {iterm pin} $pins {
    set key [dict get $keys $iterm]
    set away [expr {abs([get_property $pin arrival_max_rise] - [dict get $means $key])}]
    dict set worst $key [expr {max($away, [dict exists $worst $key] ? [dict get $worst $key] : 0.0)}]
  }
  dict for {key away} $worst {
    lappend lines [format "%d moved; %s now at most %.1f ps from its mean" $moved [join $key ,] $away]
  }
  return $lines
}

# Clock nets over the clock-path slew limit
# The tree builder buffers its tree to the Liberty's slew limit, not to the
# constraints' clock-path limit: on the placed slice, the root buffer of each
# large gated tree drove its 16 level-4 buffers through unbuffered upper
# levels, at up to 89.5 ps on their inputs at SS, and the clk port drove the
# root buffer 81 um away at 97.2 ps (estimated wires). A net of the clock
# network with a pin over the target at the session's slow corner has its
# loads cut in two halves across the longer side of their box. A half with a
# load beyond the reach of the driver moves behind a new buffer, and so does
# every half where the driver's own output is over. The buffer stands at the
# centre of the half's box, or halfway to a lone load, and is of the
# driver's master where that is one of the tree's buffers, else of the root
# buffer's. Passes repeat on wires estimated afresh until no pin is over the
# target. Returns a line for each new buffer and for each net still over.

# Nets of the clock network with a pin over the target: net name, worst slew
# and whether the driver's own output is over
proc clock_pin_nets_over {target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $target} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {[dict exists $nets $net]} {
      lassign [dict get $nets $net] worst driver_over
      dict set nets $net [list [expr {max($worst, $slew)}] [expr {$driver_over || $output}]]
    } else {
      dict set nets $net [list $slew $output]
    }
  }
  return $nets
}

proc clock_net_driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [list $driver [clock_pin_center $driver]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list "" [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return ""
}

# The database's net of a timer's net name. The database keeps the
# backslashes before a bus index in a name that is not a bus, such as
# clknet_leaf_9_u_tile1.g_entry\[2\].entry_clk, and the timer's name has
# none, so a name is looked up as it is, with its backslashes removed, with
# its brackets escaped, and last by a walk over the nets.
proc clock_db_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  foreach net [$block getNets] {
    if {[string map {\\ {}} [$net getName]] eq $name} {
      return $net
    }
  }
  return NULL
}

proc split_slow_clock_nets {target reach passes tree_masters root_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set over [clock_pin_nets_over $target]
    if {[dict size $over] == 0} {
      break
    }
    set added 0
    dict for {name found} $over {
      lassign $found slew driver_over
      set net [clock_db_net $block $name]
      set found [expr {$net eq "NULL" ? "" : [clock_net_driver_point $net]}]
      if {$found eq ""} {
        lappend lines [format "  pass %d: %s at %.1f ps: no net or driver found" $pass $name $slew]
        continue
      }
      lassign $found driver from
      lassign $from x0 y0
      set master [[ord::get_db] findMaster $root_master]
      if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $tree_masters} {
        set master [[$driver getInst] getMaster]
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set halves [list $loads]
      if {[llength $loads] > 1} {
        set xs [lmap pin $loads {lindex [clock_pin_center $pin] 0}]
        set ys [lmap pin $loads {lindex [clock_pin_center $pin] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
          expr {[lindex [clock_pin_center $a] $axis] - [lindex [clock_pin_center $b] $axis]}
        }} $axis] $loads]
        set half [expr {[llength $sorted] / 2}]
        set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      }
      set moved 0
      foreach group $halves {
        set far 0
        foreach pin $group {
          lassign [clock_pin_center $pin] x y
          set far [expr {max($far, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
        }
        if {$far <= $reach && !$driver_over} continue
        set xs [lmap pin $group {lindex [clock_pin_center $pin] 0}]
        set ys [lmap pin $group {lindex [clock_pin_center $pin] 1}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {[llength $group] == 1} {
          set cx [expr {($cx + $x0) / 2}]
          set cy [expr {($cy + $y0) / 2}]
        }
        foreach pin $group {
          $pin disconnect
        }
        set index [incr ::clock_split_index]
        set output [clock_net_buffer $net [list $cx $cy] $master clock_split_$index clock_split_net_$index]
        foreach pin $group {
          $pin connect $output
        }
        lappend lines [format "  pass %d: %s at %.1f ps: clock_split_%d (%s) at (%.1f, %.1f) takes %d of %d loads, %.1f um away at most" \
          $pass $name $slew $index [$master getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
          [llength $group] [llength $loads] $far]
        incr moved
      }
      if {$moved == 0} {
        lappend lines [format "  pass %d: %s at %.1f ps: every load within %.1f um of the driver, whose output is within the target" \
          $pass $name $slew $reach]
      }
      incr added $moved
    }
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  dict for {name found} [clock_pin_nets_over $target] {
    lappend lines [format "  still over: %s at %.1f ps" $name [lindex $found 0]]
  }
  return $lines
}
