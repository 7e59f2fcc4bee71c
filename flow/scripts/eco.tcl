# Engineering change on the routed database: the last setup and hold repairs
#
# The stage extracts and times 6_route.odb and, where no corner misses,
# copies it unchanged to 6_eco.odb. Otherwise it repairs in rounds, each a
# session of its own: one with the corners that can share a session, then one
# for each corner that the level times apart. A round legalizes only the new
# and resized cells, routes again the nets that they touch, and hands its
# database and SPEF to the next.
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scripts/sdc.tcl
source $flow_dir/scripts/corners.tcl
if {[file exists $flow_dir/$level/routing.tcl]} {
  source $flow_dir/$level/routing.tcl
}
# A level may keep settings for this stage alone in flow/LEVEL/eco_settings.tcl.
if {[file exists $flow_dir/$level/eco_settings.tcl]} {
  source $flow_dir/$level/eco_settings.tcl
}
source $flow_dir/scripts/grt_layers.tcl
source $flow_dir/scripts/clock_balance.tcl
source $flow_dir/scripts/drc_report.tcl

set eco_dir $out_dir/eco
file mkdir $eco_dir $out_dir/logs

# Margins
# A miss is a slack below these margins. Repair aims at them or at the
# level's own repair margins, whichever is larger. ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps) raise them, so that the repair path can be tried on a
# block that meets timing. They are meant for scratch runs outside the
# stamped build folders, and the stage stamp does not follow them.
set eco_setup_margin 0.0
set eco_hold_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set repair_setup_margin [expr {max($eco_setup_margin, $route_setup_margin)}]
# A level may aim its rounds' hold repair at a margin of its own
# (eco_repair_hold_margin) rather than that of the clock tree.
if {![info exists eco_repair_hold_margin]} {
  set eco_repair_hold_margin $hold_margin
}
set repair_hold_margin [expr {max($eco_hold_margin, $eco_repair_hold_margin)}]

# Cells within this reach (um) of a changed cell count as its neighbours.
set neighbour_reach 0.5

# Corners
set apart_corners {}
if {[info exists corners_apart]} {
  set apart_corners $corners_apart
}
set main_corners {}
foreach corner $report_corners {
  if {$corner ni $apart_corners} {
    lappend main_corners $corner
  }
}

proc read_corners {corners} {
  if {[llength $corners] == 1} {
    read_kit_corner [lindex $corners 0]
  } else {
    read_kit $corners
  }
}

proc read_parasitics {corners spef} {
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

# The constraints come after the parasitics, since the port budgets count
# from the register nearest the mean clock arrival.
proc read_func_constraints {} {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
}

# Worst and total slack of each corner in ps, with scan_en at 0 as in the
# final reports
proc corner_figures {corners} {
  set figures {}
  foreach corner $corners {
    lappend figures [list $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  return $figures
}

proc corner_misses {figures} {
  global eco_setup_margin eco_hold_margin
  set misses {}
  foreach figure $figures {
    lassign $figure corner setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < $eco_setup_margin} {
      lappend misses "setup at $corner"
    }
    if {$hold_wns < $eco_hold_margin} {
      lappend misses "hold at $corner"
    }
  }
  return $misses
}

proc figure_lines {title figures} {
  set lines [list $title]
  foreach figure $figures {
    lassign $figure corner setup_wns setup_tns hold_wns hold_tns
    lappend lines [format "  %-3s setup WNS %7.1f ps  TNS %10.1f ps   hold WNS %7.1f ps  TNS %10.1f ps" \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path.tmp w]
  puts $handle [join $lines "\n"]
  close $handle
  file rename -force $path.tmp $path
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  return $lines
}

proc write_spef_file {path} {
  write_spef $path.tmp
  file rename -force $path.tmp $path
}

# A child session's database, parasitics and constraints at the corners of
# ECO_CORNERS, which it returns
proc open_timed_session {} {
  set corners $::env(ECO_CORNERS)
  read_corners $corners
  read_db $::env(ECO_DB)
  read_parasitics $corners $::env(ECO_SPEF)
  read_func_constraints
  return $corners
}

# Child sessions
# Each reads its database, corners and files from ECO_* variables and writes
# its figures to ECO_RESULT. A failed child fails the stage.
proc run_session {role tag settings} {
  global flow_dir out_dir
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set ::env(ECO_SESSION) $role
  set log $out_dir/logs/eco_${role}_$tag.log
  puts "eco $role $tag in a session of its own: log in $log"
  set failed [catch {exec openroad -no_init -exit $flow_dir/scripts/eco.tcl > $log 2>@1} message]
  unset ::env(ECO_SESSION)
  foreach {name value} $settings {
    unset ::env($name)
  }
  if {$failed} {
    return "eco $role session $tag failed: [lindex [split $message \n] end]"
  }
  return ""
}

proc cell_record {inst} {
  lassign [$inst getOrigin] x y
  list [[$inst getMaster] getName] $x $y [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Cells within reach (um) of any of the named cells, in their rows and the
# rows next to them
proc neighbour_cells {block names reach} {
  global row_height
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {2 * $dbu}]
  set row_step [expr {round($row_height * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $pitch}]} {$column <= [$box xMax] / $pitch} {incr column} {
      dict lappend buckets "$column [$box yMin]" $inst
    }
  }
  set found [dict create]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    foreach y [list [expr {[$box yMin] - $row_step}] [$box yMin] [expr {[$box yMin] + $row_step}]] {
      for {set column [expr {$low / $pitch}]} {$column <= $high / $pitch} {incr column} {
        if {![dict exists $buckets "$column $y"]} continue
        foreach inst [dict get $buckets "$column $y"] {
          set other [$inst getBBox]
          if {[$other xMax] >= $low && [$other xMin] <= $high} {
            dict set found [$inst getName] 1
          }
        }
      }
    }
  }
  return $found
}

# Removes the wires of every signal net whose pins changed or that reaches
# a cell in one of the given sets, and returns how many nets that was
proc destroy_wires {block nets changed neighbours} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} break
      set inst [[$iterm getInst] getName]
      set touched [expr {[dict exists $changed $inst] || [dict exists $neighbours $inst]}]
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  return $count
}

# Clock sinks
# Detailed routing can stretch a leaf of the tree, so that a few port
# registers stand late against the others or a clock pin's edge slows past
# the limit. A level may set eco_port_register_late and eco_clock_pin_slew
# (ps, read at the slowest corner of the round). Late port registers move
# to a buffer of their own driven from the net ahead of their leaf buffer,
# which takes the leaf's load off their path, and a slow clock pin to a
# buffer of its own on the same net. Each group gets one buffer
# (eco_clock_sink_buffer) at the centre of its pins.
proc clock_sink_groups {} {
  global eco_port_register_late eco_clock_pin_slew
  set groups [dict create]
  set moved [dict create]
  if {[info exists eco_port_register_late]} {
    set pins [port_register_clock_pins]
    set sum 0.0
    dict for {iterm pin} $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / max(1, [dict size $pins])}]
    dict for {iterm pin} $pins {
      if {[get_property $pin arrival_max_rise] - $mean <= $eco_port_register_late} continue
      set driver [clock_sink_driver [$iterm getNet]]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set source [[[$driver getInst] findITerm A] getNet]
      dict lappend groups "late [$source getName] [[$driver getInst] getName]" $iterm
      dict set moved $iterm 1
    }
  }
  if {[info exists eco_clock_pin_slew]} {
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $eco_clock_pin_slew} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $moved $iterm]} continue
      dict lappend groups "slew [[$iterm getNet] getName]" $iterm
    }
  }
  return $groups
}

proc clock_sink_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc move_clock_sinks {groups} {
  global eco_clock_sink_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_clock_sink_buffer]
  set lines {}
  set index 0
  dict for {key iterms} $groups {
    set source [$block findNet [lindex $key 1]]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $iterms]
    while {[$block findInst eco_clock_sink_$index] ne "NULL"} {
      incr index
    }
    set name eco_clock_sink_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend lines "  $name: [lindex $key 0] on [$source getName], $count clock pins"
  }
  return $lines
}

# Route violations at block edges
# A level may set eco_block_edge_keepout (um). The detailed route can leave
# a wire end or a via within spacing of a hardened block's blockage, where
# the global route gave a net only the tracks at the block's edge. Each such
# violation of the route's DRC report (one that names a block among its
# sources) gets a routing obstruction on its layer, outside the block's
# nearest edge, eco_block_edge_keepout wide and reaching eco_block_edge_reach
# (um) past the violation along the edge. Its nets lose their wires, with
# every net whose wires reach into an obstruction, and are routed again
# around it. The obstructions are taken out again once the round's detailed
# route has ended, so that the database keeps none.
proc block_edge_violations {report} {
  set block [ord::get_db_block]
  set edge_violations {}
  foreach violation [drc_violations $report] {
    lassign $violation type sources box layer
    set insts {}
    set nets {}
    foreach source $sources {
      if {[regexp {^inst:(.+)$} $source match name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          lappend insts $inst
        }
      } elseif {[regexp {^net:(.+)$} $source match name]} {
        lappend nets $name
      }
    }
    foreach inst $insts {
      lappend edge_violations [list $type $inst $nets $box $layer]
    }
  }
  return $edge_violations
}

# The routing layers that a violation on a layer asks to keep clear: the
# layer itself, or for a cut layer the metal on each side of it
proc keepout_layers {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stage_error "no layer $name in the technology"
  }
  if {[$layer getType] eq "ROUTING"} {
    return [list $layer]
  }
  set layers {}
  foreach neighbour [list [$layer getLowerLayer] [$layer getUpperLayer]] {
    if {$neighbour ne "NULL" && [$neighbour getType] eq "ROUTING"} {
      lappend layers $neighbour
    }
  }
  return $layers
}

# Obstructions outside each block edge that a violation touches; returns
# the lines that describe them and the names of the nets to route again
proc block_edge_keepouts {edge_violations} {
  global eco_block_edge_keepout eco_block_edge_reach
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($eco_block_edge_keepout * $dbu)}]
  set reach [expr {round($eco_block_edge_reach * $dbu)}]
  set lines {}
  set strips {}
  set obstructions {}
  set names [dict create]
  foreach violation $edge_violations {
    lassign $violation type inst nets box layer_name
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set outline [$inst getBBox]
    set distances [list \
      west [expr {abs(($x1 + $x2) / 2 - [$outline xMin])}] \
      east [expr {abs(($x1 + $x2) / 2 - [$outline xMax])}] \
      south [expr {abs(($y1 + $y2) / 2 - [$outline yMin])}] \
      north [expr {abs(($y1 + $y2) / 2 - [$outline yMax])}]]
    set edge ""
    set nearest ""
    foreach {side distance} $distances {
      if {$nearest eq "" || $distance < $nearest} {
        set edge $side
        set nearest $distance
      }
    }
    switch -- $edge {
      west {set strip [list [expr {[$outline xMin] - $width}] [expr {$y1 - $reach}] [$outline xMin] [expr {$y2 + $reach}]]}
      east {set strip [list [$outline xMax] [expr {$y1 - $reach}] [expr {[$outline xMax] + $width}] [expr {$y2 + $reach}]]}
      south {set strip [list [expr {$x1 - $reach}] [expr {[$outline yMin] - $width}] [expr {$x2 + $reach}] [$outline yMin]]}
      north {set strip [list [expr {$x1 - $reach}] [$outline yMax] [expr {$x2 + $reach}] [expr {[$outline yMax] + $width}]]}
    }
    foreach layer [keepout_layers $tech $layer_name] {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$strip]
      lappend strips [list [$layer getName] {*}$strip]
    }
    foreach name $nets {
      dict set names $name 1
    }
    lappend lines [format "  %s on %s at the %s edge of %s, (%.3f, %.3f): obstruction %.3f x %.3f um, nets %s" \
      $type $layer_name $edge [$inst getName] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double([lindex $strip 2] - [lindex $strip 0]) / $dbu}] \
      [expr {double([lindex $strip 3] - [lindex $strip 1]) / $dbu}] [join $nets ", "]]
  }
  # Nets whose wires reach into an obstruction, read from each wire's
  # shapes; a via counts on the metal layers on each side of its cut
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $names [$net getName]]} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        foreach strip $strips {
          lassign $strip layer sx1 sy1 sx2 sy2
          if {$layer ni $shape_layers} continue
          if {[$shape xMax] <= $sx1 || [$shape xMin] >= $sx2 || [$shape yMax] <= $sy1 || [$shape yMin] >= $sy2} continue
          dict set names [$net getName] 1
        }
      }
    }
  }
  return [list $lines [dict keys $names] $obstructions]
}

# Slew by threshold voltage
# A pin over its slew limit on the routed database has its net's driver
# swapped to the next faster Vt flavour of the same cell (R, then L, then
# SL), which keeps the cell's outline and pins, so that no wire moves. The
# swap repeats while the pin is over its limit and a faster flavour is left.
# Returns a line for each swap, and a line for each pin still over.
#
# The timer's check holds each pin of a propagated clock's network to the
# data limit alone (320 ps), not to the constraints' clock-path limit. Every
# pin that a clock reaches (the timer gives it its clocks: tree buffers'
# inputs and outputs, clock gates, the clock pins of registers and memories)
# is therefore held to the clock-path limit here.
proc clock_path_slew_limit {} {
  global constraints_dir level
  set sdc $constraints_dir/$level/func.sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $text match limit]} {
    stage_error "no clock-path slew limit in $sdc"
  }
  return $limit
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line match pin slack]} {
      dict set pins $pin 1
    }
  }
  set limit [clock_path_slew_limit]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] ne "" && [get_property $pin slew_max] > $limit} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

# The dont-use list bars a flavour only where it does not also match the
# cell in place: scan flops, barred from repair, still change flavour.
proc faster_flavour {master_name} {
  global vt_flavours dont_use_cells
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name match stem vt]} {
    return ""
  }
  set index [lsearch -exact $vt_flavours $vt]
  if {$index < 0 || $index == [llength $vt_flavours] - 1} {
    return ""
  }
  set name $stem[lindex $vt_flavours [expr {$index + 1}]]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && ![string match $pattern $master_name]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The violators' names are read as the database spells them (a bracket is a
# bracket, not a pattern), and the swap is the database's, which the timer
# follows.
proc swap_slew_drivers {} {
  set lines {}
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set swapped 0
    set done [dict create]
    foreach name [slew_violators] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      }
      if {$iterm eq "NULL"} {
        stage_error "no pin $name of a slew violation in the database"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $done [$inst getName]]} continue
      dict set done [$inst getName] 1
      set old [[$inst getMaster] getName]
      set new [faster_flavour $old]
      if {$new eq ""} continue
      $inst swapMaster [[ord::get_db] findMaster $new]
      lappend lines "  [string map {\\ ""} [$inst getName]]: $old to $new (pin $name over its slew limit)"
      incr swapped
    }
    if {!$swapped} break
  }
  foreach name [slew_violators] {
    lappend lines "  $name still over its slew limit"
  }
  return $lines
}

# Setup misses at the slow corner are mended by Vt swaps along the failing
# paths, where the level sets eco_setup_swap_passes: each pass takes the
# worst path to each of up to eco_setup_swap_endpoints endpoints below the
# setup margin and moves each combinational cell on it one flavour faster.
# Cells with a clock pin (flops and clock gates), hold buffers (hold*) and
# blocks keep theirs, and the launch clock's network is left out. The flavours share one footprint and pin layout, so
# every wire stays as routed and the route's parasitics serve; the stage then
# times the result at every corner, hold at FF too.
proc swap_setup_paths {corner} {
  global eco_setup_margin eco_setup_swap_passes eco_setup_swap_endpoints
  set lines {}
  set block [ord::get_db_block]
  set clock_pins [dict create]
  set clock_cells [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    dict set clock_pins [get_full_name $pin] 1
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  for {set pass 1} {$pass <= $eco_setup_swap_passes} {incr pass} {
    set wns [worst_slack -max -scene $corner]
    if {$wns >= $eco_setup_margin} break
    set swapped 0
    set done [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count $eco_setup_swap_endpoints \
                        -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack] {
      # The path's pins run from the endpoint back to the clock source: the
      # data path ends at the launch register's clock pin.
      set pins [[$path_end path] pins]
      set last [expr {[llength $pins] - 1}]
      for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[dict exists $clock_pins [get_full_name [lindex $pins $index]]]} {
          set last [expr {$index - 1}]
          break
        }
      }
      foreach pin [lrange $pins 0 $last] {
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
        }
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $done $inst_name] || [$master isBlock]} continue
        dict set done $inst_name 1
        set sta_name [string map {\\ ""} $inst_name]
        if {[dict exists $clock_cells $sta_name] || [string match hold* $sta_name]} continue
        set old [$master getName]
        set new [faster_flavour $old]
        if {$new eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $new]
        incr swapped
      }
    }
    lappend lines [format "  setup pass %d at %s: worst slack %.1f ps, %d cells one flavour faster" $pass $corner $wns $swapped]
    if {!$swapped} break
  }
  lappend lines [format "  setup at %s after the swaps: worst slack %.1f ps" $corner [worst_slack -max -scene $corner]]
  return $lines
}

# Hold misses on the routed database are mended by Vt swaps on the capture
# side's clock, where the level sets eco_hold_clock_swap_passes: each pass
# takes the worst path to each endpoint below the hold margin at any corner
# of the session, and moves the buffer that drives the capture register's
# clock pin one flavour faster, so that its registers are clocked earlier.
# A swap stays only if every corner's worst setup slack stays at the setup
# margin or above (or, where it was below, does not fall) and the worst hold
# slack of the session rises; else the buffer takes its old flavour again.
# As with the other swaps, every wire stays as routed.
proc session_worst {corners kind} {
  set worst ""
  foreach corner $corners {
    set slack [worst_slack -$kind -scene $corner]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_hold_capture_clocks {corners} {
  global eco_setup_margin eco_hold_margin eco_hold_clock_swap_passes
  set lines {}
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $eco_hold_clock_swap_passes} {incr pass} {
    set hold [session_worst $corners min]
    if {$hold >= $eco_hold_margin} break
    set drivers [dict create]
    foreach corner $corners {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max $eco_hold_margin -sort_by_slack] {
        set endpoint [lindex [[$path_end path] pins] 0]
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"] {
          foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $endpoint]
          }
        }
      }
    }
    set swapped 0
    dict for {name endpoint} $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set old [[$inst getMaster] getName]
      if {![string match BUF* $old]} {
        lappend lines "  $name drives the clock of $endpoint and is no buffer: kept"
        continue
      }
      set new [faster_flavour $old]
      if {$new eq ""} {
        lappend lines "  $name: no faster flavour of $old"
        continue
      }
      set setup_before {}
      foreach corner $corners {
        lappend setup_before [worst_slack -max -scene $corner]
      }
      set hold_before [session_worst $corners min]
      $inst swapMaster [[ord::get_db] findMaster $new]
      set kept 1
      foreach corner $corners before $setup_before {
        set after [worst_slack -max -scene $corner]
        if {$after < $eco_setup_margin && $after < $before} {
          set kept 0
        }
      }
      set hold_after [session_worst $corners min]
      if {$hold_after <= $hold_before} {
        set kept 0
      }
      if {$kept} {
        lappend lines [format "  %s: %s to %s (clock of %s; worst hold %.1f to %.1f ps)" \
          $name $old $new $endpoint $hold_before $hold_after]
        incr swapped
      } else {
        $inst swapMaster [[ord::get_db] findMaster $old]
        lappend lines "  $name: $old to $new undone (setup or hold worse)"
      }
    }
    if {!$swapped} break
  }
  lappend lines [format "  hold after the clock swaps: worst slack %.1f ps" [session_worst $corners min]]
  return $lines
}

# One round of repair, placement and routing
# The cells and nets are recorded first. Cells that the repair left alone
# are LOCKED while the new and resized cells are legalized around them, and
# are PLACED again afterwards. Every net whose pins changed, or one of whose
# cells moved or changed master, loses its wires and is routed again.
proc repair_round {} {
  global out_dir eco_dir signal_layers clock_layers platform_dir dont_use_cells hold_cells
  global clock_estimate_layer repair_setup_margin repair_hold_margin hold_buffer_percent
  global repair_padding max_displacement route_iterations decap_cells fill_cells
  global setup_repair_scan_en neighbour_reach eco_block_edge_keepout eco_keep_violations
  set tag $::env(ECO_TAG)
  set corners [open_timed_session]
  set block [ord::get_db_block]

  set figures [corner_figures $corners]
  set misses [corner_misses $figures]
  set sink_groups [clock_sink_groups]
  if {[dict size $sink_groups]} {
    lappend misses "clock sinks"
  }
  set edge_violations {}
  if {[info exists eco_block_edge_keepout]} {
    set edge_violations [block_edge_violations $::env(ECO_DRC)]
  }
  if {[llength $edge_violations]} {
    lappend misses "route violations at block edges"
  }
  if {$misses eq ""} {
    write_lines $::env(ECO_RESULT) [list "round $tag: no miss at [join $corners {, }]"]
    return
  }

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_record $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }

  # Repair
  # Global routing is opened first, so that the resized and new cells' nets
  # are estimated from it. Setup comes first and keeps every buffer, since
  # buffer removal takes out the hold cells of earlier stages. Hold follows
  # with scan_en free, and keeps the setup of every corner of the round.
  set_layer_parasitics
  set_wire_rc -clock -layer $clock_estimate_layer
  global_routing_layers
  set_dont_use $dont_use_cells
  remove_fillers
  set edge_lines {}
  set edge_nets {}
  set edge_obstructions {}
  if {[llength $edge_violations]} {
    lassign [block_edge_keepouts $edge_violations] edge_lines edge_nets edge_obstructions
  }
  global_route -start_incremental
  set sink_lines [move_clock_sinks $sink_groups]
  # A round repairs only the kind of miss that it has, and setup only by
  # sizes, Vt and pin swaps. Rebuffering on the routed slice builds its trees
  # from the global routes and stopped on a net whose routes reached one pin
  # of four (RSZ-0074 on _00260_, runs slice_route_4 and slice_route_5).
  set setup_missed [expr {[lsearch -glob $misses "setup at *"] >= 0}]
  if {$setup_missed && [info exists setup_repair_scan_en] && $setup_repair_scan_en eq "0"} {
    repair_timing -setup -skip_buffering -skip_buffer_removal -repair_tns 100 -setup_margin $repair_setup_margin
    unset_case_analysis [get_ports scan_en]
  } elseif {$setup_missed} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -setup -skip_buffering -skip_buffer_removal -repair_tns 100 -setup_margin $repair_setup_margin
  } else {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_percent

  # Legalize the new and resized cells alone
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $repair_padding -right $repair_padding
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets to route again
  # The nets of the cells beside a changed cell, in its row and the rows
  # next to it, lose their wires as well: a new neighbour can take the access
  # point that a pin's old wire used, and detailed routing then stops on that
  # pin (DRT-1231).
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_record $inst]} {
      dict set changed $name 1
    }
  }
  set neighbours [neighbour_cells $block [dict keys $changed] $neighbour_reach]
  set rerouted [destroy_wires $block $nets $changed $neighbours]
  foreach name $edge_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stage_error "round $tag: no net $name of a violation at a block edge"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  # Incremental global routing stops with GRT-0116 where the routed wires
  # already fill a region, although the detailed router clears it: the round
  # on the slice of run slice_route_6 overflowed there and then routed clean.
  # The round still stops on any violation that detailed routing leaves.
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/eco_congestion_$tag.rpt

  # Detailed routing, filler and supplies
  # A pin that still has no access point stops detailed routing with
  # DRT-1231. Its net loses its wires, and routing starts again, at most
  # three times.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set drc_report $out_dir/reports/eco_drc_$tag.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || $pins eq ""} {
      stage_error "round $tag: detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stage_error "round $tag: no net at pin $pin without access"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "Pin $pin has no access point: its net is routed again"
    }
  }
  # The report's lines begin with spaces: counted from its violations, not
  # by a pattern anchored at the line's start, which never matched.
  set drc_count [llength [drc_violations $drc_report]]
  foreach obstruction $edge_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  # check_placement returns nothing and stops the session on a violation
  check_placement -verbose -report_file_name $out_dir/reports/eco_violations_$tag.rpt
  set violations 0

  write_lines $::env(ECO_RESULT) [list \
    "round $tag at [join $corners {, }]: [join $misses {, }]" \
    "  cells added      $added" \
    "  cells resized    $resized" \
    "  clock sink buffers [dict size $sink_groups]" {*}$sink_lines \
    "  route violations at block edges [llength $edge_violations]" {*}$edge_lines \
    "  nets rerouted    $rerouted" \
    "  routing DRC violations $drc_count" \
    "  placement violations   $violations"]
  # A level that sets eco_keep_violations 1 goes on with the violations that
  # the round's route leaves, which the stage's summary and the level's
  # sign-off then report; otherwise the round stops on them.
  set keep [expr {[info exists eco_keep_violations] && $eco_keep_violations}]
  if {$violations > 0 || ($drc_count > 0 && !$keep)} {
    write_checkpoint $eco_dir/failed_$tag.odb
    stage_error "round $tag: $drc_count routing and $violations placement violations (database in $eco_dir/failed_$tag.odb)"
  }
  write_checkpoint $::env(ECO_OUT)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef_file $::env(ECO_OUT_SPEF)
}

set session ""
if {[info exists ::env(ECO_SESSION)]} {
  set session $::env(ECO_SESSION)
}
switch -- $session {
  "" {
  }
  time {
    # One corner alone, or the level's corners together
    set corners [open_timed_session]
    set figures [corner_figures $corners]
    if {[info exists ::env(ECO_REPORT)]} {
      set stage $::env(ECO_REPORT)
      source $flow_dir/scripts/report_stage.tcl
    }
    write_lines $::env(ECO_RESULT) $figures
    exit 0
  }
  round {
    repair_round
    exit 0
  }
  swap {
    # Vt swaps for slew, and for setup at SS where the level asks, on a
    # database read without extraction
    set corners [open_timed_session]
    set lines [swap_slew_drivers]
    if {[info exists eco_setup_swap_passes] && "SS" in $corners} {
      lappend lines {*}[swap_setup_paths SS]
    }
    if {[info exists eco_hold_clock_swap_passes]} {
      lappend lines {*}[swap_hold_capture_clocks $corners]
    }
    if {[lsearch -regexp $lines {: \S+ to \S+ \((pin|clock of) }] >= 0 || [lsearch -regexp $lines {, [1-9][0-9]* cells one flavour faster$}] >= 0} {
      write_checkpoint $::env(ECO_OUT)
    }
    write_lines $::env(ECO_RESULT) $lines
    exit 0
  }
  default {
    stage_error "no eco session $session"
  }
}

# Extraction and timing of the routed database
read_corners $main_corners
read_db $out_dir/6_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef_file $eco_dir/route.spef

proc time_corners {db spef tag {report ""}} {
  global apart_corners main_corners report_corners eco_dir
  if {$apart_corners eq ""} {
    set sessions [list $main_corners]
  } else {
    set sessions $report_corners
  }
  set figures {}
  foreach corners $sessions {
    set name ${tag}_[join $corners _]
    set settings [list ECO_CORNERS $corners ECO_DB $db ECO_SPEF $spef ECO_RESULT $eco_dir/$name.txt]
    if {$report ne ""} {
      lappend settings ECO_REPORT $report[expr {$apart_corners eq "" ? "" : "_$corners"}]
    }
    file delete $eco_dir/$name.txt
    set failure [run_session time $name $settings]
    if {$failure ne ""} {
      stage_error $failure
    }
    lappend figures {*}[read_lines $eco_dir/$name.txt]
  }
  return $figures
}

# Slew misses are mended first, by Vt swaps on the routed database, which
# then stands in for it, and setup misses at SS too where the level sets
# eco_setup_swap_passes (swap_setup_paths). The swaps keep every wire, so the route's SPEF
# serves. They are made in a session of their own that reads the routed
# database without extracting it, as the final stage writes its files ahead
# of extraction, which drops the router's patches: the slice's database
# written after extraction (run slice_route_7) gave a GDS that sign-off
# found 7 M2 shapes of the database short of.
set db $out_dir/6_route.odb
set swap_result $eco_dir/vt_swap.txt
file delete $swap_result $eco_dir/vt_swap.odb
set failure [run_session swap vt [list ECO_CORNERS $main_corners ECO_DB $db ECO_SPEF $eco_dir/route.spef \
  ECO_RESULT $swap_result ECO_OUT $eco_dir/vt_swap.odb]]
if {$failure ne ""} {
  stage_error $failure
}
set swap_lines [read_lines $swap_result]
if {[file exists $eco_dir/vt_swap.odb]} {
  set db $eco_dir/vt_swap.odb
}
if {$apart_corners eq "" && $db eq "$out_dir/6_route.odb"} {
  read_parasitics $main_corners $eco_dir/route.spef
  read_func_constraints
  set before [corner_figures $main_corners]
  set sink_groups [clock_sink_groups]
} elseif {$apart_corners eq ""} {
  set before [time_corners $db $eco_dir/route.spef before]
  read_parasitics $main_corners $eco_dir/route.spef
  read_func_constraints
  set sink_groups [clock_sink_groups]
} else {
  set before [time_corners $db $eco_dir/route.spef before]
  set sink_groups {}
}
set misses [corner_misses $before]
if {[dict size $sink_groups]} {
  lappend misses "clock sinks ([dict size $sink_groups] groups)"
}
if {[info exists eco_block_edge_keepout]} {
  set edge_count [llength [block_edge_violations $out_dir/reports/route_drc.rpt]]
  if {$edge_count} {
    lappend misses "route violations at block edges ($edge_count)"
  }
}

set summary [list \
  [format "margins  setup %.1f ps, hold %.1f ps (a miss is a slack below them)" $eco_setup_margin $eco_hold_margin]]
if {$swap_lines ne ""} {
  lappend summary "slew limits on the routed database ([join $main_corners {, }]):" {*}$swap_lines
}
lappend summary {*}[figure_lines "routed database ([file tail $db])" $before]

# No miss: the routed database, with any Vt swaps, goes on as it is. The copy
# takes the time of the copy, not the source's, so that make finds it newer
# than the stage's stamp.
if {$misses eq ""} {
  lappend summary "no setup or hold miss at any corner: 6_eco.odb is a copy of [file tail $db]"
  file copy -force $db $out_dir/6_eco.odb.tmp
  file mtime $out_dir/6_eco.odb.tmp [clock seconds]
  file rename -force $out_dir/6_eco.odb.tmp $out_dir/6_eco.odb
  write_lines $out_dir/reports/eco_summary.txt $summary
  puts [join $summary "\n"]
  exit 0
}
lappend summary "misses   [join $misses {, }]"

# A level whose misses are too large for an engineering change holds its
# rounds back (eco_rounds 0): the routed database goes on unchanged, and the
# misses stand in the summary and in the final reports.
if {[info exists eco_rounds] && !$eco_rounds} {
  lappend summary "repair rounds held back (eco_rounds 0): 6_eco.odb is a copy of [file tail $db]"
  file copy -force $db $out_dir/6_eco.odb.tmp
  file mtime $out_dir/6_eco.odb.tmp [clock seconds]
  file rename -force $out_dir/6_eco.odb.tmp $out_dir/6_eco.odb
  write_lines $out_dir/reports/eco_summary.txt $summary
  puts [join $summary "\n"]
  exit 0
}

# Rounds of repair
set rounds [list $main_corners]
foreach corner $apart_corners {
  lappend rounds $corner
}
set spef $eco_dir/route.spef
set drc $out_dir/reports/route_drc.rpt
set index 0
foreach corners $rounds {
  incr index
  set tag $index
  set result $eco_dir/round_$tag.txt
  file delete $result $eco_dir/round_$tag.odb
  set failure [run_session round $tag [list ECO_CORNERS $corners ECO_TAG $tag ECO_DB $db ECO_SPEF $spef \
    ECO_DRC $drc ECO_RESULT $result ECO_OUT $eco_dir/round_$tag.odb ECO_OUT_SPEF $eco_dir/round_$tag.spef]]
  if {[file exists $result]} {
    lappend summary {*}[read_lines $result]
  }
  if {$failure ne ""} {
    lappend summary "stage failed: $failure"
    write_lines $out_dir/reports/eco_summary.txt $summary
    stage_error $failure
  }
  if {[file exists $eco_dir/round_$tag.odb]} {
    set db $eco_dir/round_$tag.odb
    set spef $eco_dir/round_$tag.spef
    set drc $out_dir/reports/eco_drc_$tag.rpt
  }
}

# Timing of the result
file copy -force $db $out_dir/6_eco.odb.tmp
file mtime $out_dir/6_eco.odb.tmp [clock seconds]
set after [time_corners $out_dir/6_eco.odb.tmp $spef after eco_after]
lappend summary {*}[figure_lines "after the change (6_eco.odb)" $after]
write_lines $out_dir/reports/eco_summary.txt $summary
file rename -force $out_dir/6_eco.odb.tmp $out_dir/6_eco.odb
puts [join $summary "\n"]
