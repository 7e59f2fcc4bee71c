# Top global routing settings, read by the global routing stage after the
# level's settings, so that they change that stage and the ones after it only

# Global routing takes M7 as unreachable over the slices, which obstruct M1
# to M6, when M7 is its top layer: the slices' vertical capacity was then 0
# and M7 carried 3% of its tracks (run top_cts_2). M8 is named above it at no
# capacity, so that M7 stays open over the slices; M8 carries no signal, and
# detailed routing keeps to M2 to M7.
set global_route_ceiling M8

# The band between the slice rows carries every horizontal wire of the top,
# and with a quarter of each layer's tracks held back it overflowed on M2, M4
# and M6 before the first congestion pass (about 150,000 overflows, run
# top_cts_2). A tenth held back roughly halved that.
set layer_adjustment 0.10

# M6 and M7 carry no cell pins, and the strap via pads that they meet in
# the band count as blockages apart from this share, so they keep every
# track. That alone took 4.4% off the global routes' wire and 3.7 points off
# the band's M2 usage, in the same 12 passes (run top_grt_7).
set layer_adjustments {M6 0.0 M7 0.0}

# Long wires are moved up by cost, not by capacity. Between x = 120 and
# 200 um in the band's lower half the horizontal wires take 57% of all M2, M4
# and M6 tracks and blockages 14% more, so that a larger share held back on
# M2 and M4 leaves the router no headroom: at 0.20 and 0.25 it still
# overflowed after its 30 passes (run top_grt_7), as at 0.15 to 0.35 before
# (run top_grt_5). Resistance-aware layer assignment of the worst 30% of
# nets by slack moves another 2.4 points of the band's M4 and 2.0 of its M3
# up to M6 and M7 in the same passes. With both, the initial detailed pass
# left 30,124 violations against 31,516: 4,094 fewer on M2 to M4 and their
# vias, and 2,584 more on M6 and the vias to it, at the via stacks down from
# the M8 straps, whose tall M6 pads global routing counts only in the grid
# cell that holds them (run top_grt_7).
set global_route_options {-resistance_aware -critical_nets_percentage 30}

# Setup repair on the global routes keeps every buffer. Removing buffers took
# out hold cells of the clock tree stage, among them the fast corner's, which
# this stage does not load: 1,512 buffers went, and hold at SS then read
# -228.1 ps before its repair (run top_cts_3).
set route_setup_options {-skip_buffer_removal}

# M7 keep-outs along the slices' east and west edges
# A wire that crosses a slice on M7 and ends in the channel beside it turns
# onto M6 there. Global routing counts capacity by grid cell, and the grid
# cell that holds a slice's east or west edge has M6 tracks in its channel
# part and M7 tracks over its whole width, so that its guides turn from M7 to
# M6 in that cell. The detailed router then put some of those M7 wires on
# tracks over the slice and their V6 cuts and M6 wires inside the slice's M6
# obstruction: 37 of the 40 violations of run top_route_13, and with V6
# keep-outs in the detailed route alone the guide-following passes kept
# every one of those shorts (run top_route_14). An M7 obstruction over the
# slice's side of each such grid cell leaves global routing only the
# channel's M7 tracks in it, so that every M7 track that can turn onto M6
# there lies in the channel. The obstructions reach route_edge_strip_width
# (um) in from each east and west edge, over the slice's whole height; the
# stage checks after its first global route that each strip covers the
# slice's side of the grid cell on its edge. They stay in the database, for
# the ECO stage's routes too.
set route_edge_strip_width 1.62

# Obstructions on one layer along each block's east and west edges, over the
# block's whole height, from outside (um) outside its outline to inside (um)
# inside it. Returns the obstructions.
proc block_edge_obstructions {layer_name inside outside} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set inside [expr {round($inside * $dbu)}]
  set outside [expr {round($outside * $dbu)}]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    foreach {x1 x2} [list [expr {[$box xMin] - $outside}] [expr {[$box xMin] + $inside}] \
                        [expr {[$box xMax] - $inside}] [expr {[$box xMax] + $outside}]] {
      lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
  }
  return $obstructions
}

proc level_route_obstructions {} {
  global route_edge_strip_width
  set obstructions [block_edge_obstructions M7 $route_edge_strip_width 0]
  puts "routing: [llength $obstructions] M7 keep-outs of $route_edge_strip_width um inside the blocks' east and west edges"
}

# Each block edge against the global routing grid: the grid line at or
# inside the edge that bounds the edge's grid cell must lie within the strip.
# Returns one line for each edge whose cell reaches past its strip.
proc route_edge_strip_misses {strip_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines [[$block getGCellGrid] getGridX]
  if {[llength $lines] < 2} {
    stage_error "routing: no global routing grid to check the edge keep-outs against"
  }
  set width [expr {round($strip_width * $dbu)}]
  set misses {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [$box xMin]
    set east [$box xMax]
    # the first grid line at or east of the west edge, the last at or west of
    # the east edge
    set inner_west ""
    set inner_east ""
    foreach x $lines {
      if {$x >= $west && $inner_west eq ""} {
        set inner_west $x
      }
      if {$x <= $east} {
        set inner_east $x
      }
    }
    if {$inner_west eq "" || $inner_west - $west > $width} {
      lappend misses "[$inst getName] west edge [expr {$west / double($dbu)}]: grid line at [expr {$inner_west eq "" ? "none" : $inner_west / double($dbu)}]"
    }
    if {$inner_east eq "" || $east - $inner_east > $width} {
      lappend misses "[$inst getName] east edge [expr {$east / double($dbu)}]: grid line at [expr {$inner_east eq "" ? "none" : $inner_east / double($dbu)}]"
    }
  }
  return $misses
}

proc level_route_check {} {
  global route_edge_strip_width
  set misses [route_edge_strip_misses $route_edge_strip_width]
  set grid [[ord::get_db_block] getGCellGrid]
  set lines [$grid getGridX]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "routing: global routing grid columns from [expr {[lindex $lines 0] / double($dbu)}] um, first step [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}] um"
  if {$misses ne ""} {
    stage_error "routing: [llength $misses] block edges whose grid cell reaches past the M7 keep-out, for example [lindex $misses 0]"
  }
  puts "routing: every block edge's grid cell lies within its M7 keep-out"
}
