# Top outline, slice placement and edge pins
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice outline from its abstract
set slice_master [$db findMaster fbc_slice]
if {$slice_master eq "NULL"} {
  stage_error "no fbc_slice abstract"
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Rows
# The rows stand a whole number of strap pitches apart (R7), the nearest to a
# band of the planned height, and the die is then the smallest 4:3 rectangle
# that holds them with the strip, the margins and the channels.
set bottom_y [expr {ceil($south_strip / $block_y_grid) * $block_y_grid}]
set row_offset [expr {round(($slice_height + $crossbar_band) / $strap_pitch) * $strap_pitch}]
set top_y [expr {$bottom_y + $row_offset}]
set channel [expr {floor($slice_channel / $block_x_grid) * $block_x_grid}]

set height_needed [expr {$top_y + $slice_height + $north_margin}]
set width_needed [expr {4 * $slice_width + 3 * $channel + 2 * $side_margin}]
set die_height [expr {max($height_needed, $width_needed / $die_aspect)}]
set die_height [expr {ceil($die_height / (3 * $row_height) - 1e-9) * 3 * $row_height}]
set die_width [expr {$die_height * $die_aspect}]
puts [format "Top die %.3f x %.3f um, rows %.3f apart, band %.3f um, channels %.3f um" \
  $die_width $die_height $row_offset [expr {$row_offset - $slice_height}] $channel]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slices
set first_x [expr {floor(($die_width - 4 * $slice_width - 3 * $channel) / 2 / $block_x_grid) * $block_x_grid}]
foreach row {bottom top} y [list $bottom_y $top_y] names [list $bottom_row $top_row] {
  set x $first_x
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stage_error "no slice instance $name"
    }
    $inst setOrient [dict get $block_orientation $row]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $channel}]
  }
}

# Channels
# The channels between slices carry wires and repeaters only. Soft blockages
# keep the global placer out of them and still let repair put buffers there.
# Without them, the placer left registers and a clock gate of the tile ports
# in the channels (run top_route_1).
foreach row {bottom top} y [list $bottom_y $top_y] {
  for {set index 1} {$index < 4} {incr index} {
    set left [expr {$first_x + $index * ($slice_width + $channel) - $channel}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($left + $channel) * $dbu)}] [expr {round(($y + $slice_height) * $dbu)}]]
    $blockage setSoft
  }
}

# South edge pins in the committed order
source $flow_dir/scripts/pins.tcl
set south {}
set handle [open $flow_dir/fbc_top/south_pins.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[$block findBTerm $line] eq "NULL"} {
    stage_error "pin order names $line, which is no port"
  }
  lappend south $line
}
close $handle
set edge_gap 2.0
place_pins_along $south south $edge_gap [expr {$die_width - $edge_gap}] $south_pin_layers

# Port registers in the south strip
# The flops that take a south-edge input or drive a south-edge output, through
# at most two buffers or inverters, are placed in the strip right above their
# pins and held there through global placement (the group port_registers),
# so that their pin wires stay short. Placement releases them for legalizing.
# The floorplan stage calls this after the taps are in.
proc port_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin in {D QN}} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other ne $iterm && $other_net ne "NULL" && ([$other isInputSignal] || [$other isOutputSignal])} {
          lappend found {*}[port_flops $other_net [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Taps go in first, because tapcell leaves out any site that a held cell covers.
proc place_port_registers {} {
  global block dbu south site_width row_height bottom_y
  set port_group [odb::dbGroup_create $block port_registers]
  set core_left [[$block getCoreArea] xMin]
  set core_bottom [[$block getCoreArea] yMin]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set strip_rows [expr {(round($bottom_y * $dbu) - $core_bottom) / $row - 1}]
  set row_orient {}
  foreach core_row [$block getRows] {
    dict set row_orient [lindex [$core_row getOrigin] 1] [$core_row getOrient]
  }
  set stacks {}
  foreach name $south {
    set bterm [$block findBTerm $name]
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    foreach inst [port_flops [$bterm getNet] 2] {
      if {[$inst getGroup] ne "NULL"} continue
      set width [[$inst getMaster] getWidth]
      set column [expr {($pin_x - $core_left) / (2 * $width)}]
      set height [expr {[dict exists $stacks $column] ? [dict get $stacks $column] : 0}]
      dict set stacks $column [expr {($height + 1) % $strip_rows}]
      set x [expr {$core_left + ($column * 2 * $width) / $site * $site}]
      set y [expr {$core_bottom + $height * $row}]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $port_group addInst $inst
    }
  }
  puts "Port registers placed in the south strip: [llength [$port_group getInsts]]"
}

# West edge pins at band height
set band_bottom [expr {$bottom_y + $slice_height}]
set band_middle [expr {$band_bottom + ($top_y - $band_bottom) / 2}]
set below {}
foreach name $pins_west_below {
  lappend below {*}[bus_pins $name]
}
set above {}
foreach name $pins_west_above {
  lappend above {*}[bus_pins $name]
}
place_pins_along $below west [expr {$band_bottom + 1.0}] [expr {$band_middle - 0.5}] $west_pin_layers
place_pins_along clk west [expr {$band_middle - 0.1}] [expr {$band_middle + 0.1}] M4
place_pins_along $above west [expr {$band_middle + 0.5}] [expr {$top_y - 1.0}] $west_pin_layers
check_all_pins_placed
