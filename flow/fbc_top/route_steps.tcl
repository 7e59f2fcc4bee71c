# Top detailed route in single router steps
#
# The top's route stage runs flow/scripts/route.tcl through this file, which
# puts the procedure below in place of the router's detailed_route command.
# The procedure steps the router by hand (detailed_route -single_step_dr and
# drt::step_dr) through its own schedule up to the pass that route.tcl asks
# for (route_iterations), then through the rip-up-all passes listed here.
#
# Why: below 100 violations the router's own schedule turns from its
# optimization passes to its stubborn tiles and guides tiles passes, and on
# the top its first guides tiles pass (pass 15) sat on one worker for more
# than 20 minutes without progress, twice (runs top_route_11 and
# top_route_12), after passes 5 to 14 had cut 138 violations to 99, 92 of
# them shorts on M2 to M7. Passes in rip-up-all mode stay in the optimization
# flow at any count, and each visits only the workers that hold a violation.
# The router has no option that leaves out the tiles passes. On the top of
# run top_route_13 these steps left 117 violations after pass 14 and 40
# after the last rip-up-all pass, and wrote the routed database.
#
# An ECO session that routes the violations' nets again on the routed
# database was tried on the routed slice, outside the flow: its first
# incremental pass over the whole die took 33 minutes at six threads, about
# as long as a first routing pass, its check of the database as read back
# found 389 metal spacing violations on M1 and M2 where sign-off finds none,
# and its third pass stopped with DRT-1231 (a pin without an access point)
# on a net that it had not rerouted, as the slice's ECO round of run
# slice_route_7 did.

# The router's schedule (FlexDR strategy of OpenROAD 26Q2) for passes 0 to
# 14: worker size in global routing cells, offset, maze iterations, DRC,
# marker and fixed shape costs, marker decay, rip-up mode (0 DRC, 1 all) and
# whether to keep to the guides. Its shape cost is 8 and its marker cost 32.
# The router's own loop also widens the workers of a DRC pass after a pass
# with a congested worker; these steps keep the listed size.
set route_schedule {
  {7  0 3  8  0  8 0.95 1 1}
  {7 -2 3  8  8  8 0.95 1 1}
  {7 -5 3  8  8  8 0.95 1 1}
  {7  0 8  8 32 16 0.95 0 0}
  {7 -1 8  8 32 16 0.95 0 0}
  {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0}
  {7 -4 8  8 32 16 0.95 0 0}
  {7 -5 8  8 32 16 0.95 0 0}
  {7 -6 8  8 32 16 0.95 0 0}
  {7  0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
}

# Rip-up-all passes after the schedule, as the schedule's own later rip-up-all
# passes (its passes 17, 25, 33 and 41): workers of 7, 5 and 3 global routing
# cells, a rising fixed shape cost, and from the seventh pass doubled DRC and
# marker costs. They run until no violation is left or all have run.
set route_cleanup_passes {
  {7 -3 8  8  32  32 0.95 1 0}
  {5 -2 8  8  32  80 0.95 1 0}
  {3 -1 8  8  32 400 0.95 1 0}
  {7 -5 8  8  32  80 0.95 1 0}
  {5  0 8  8  32 400 0.99 1 0}
  {3 -2 8  8  32 800 0.99 1 0}
  {7 -1 8 16  64  80 0.95 1 0}
  {5 -3 8 16  64 400 0.95 1 0}
  {3  0 8 16  64 800 0.99 1 0}
  {7 -6 8 16  64  80 0.95 1 0}
  {5 -4 8 16  64 400 0.99 1 0}
  {3 -1 8 16  64 800 0.99 1 0}
  {7 -2 8 32 128 160 0.99 1 0}
  {5 -1 8 32 128 800 0.99 1 0}
  {3 -2 8 32 128 800 0.99 1 0}
  {7 -4 8 32 128 160 0.99 1 0}
  {5 -3 8 32 128 800 0.99 1 0}
  {3  0 8 32 128 800 0.99 1 0}
}

# The stubborn and guides tiles passes apply to DRC and near-DRC passes at
# 100 violations or fewer: a DRC pass of the schedule that would start there
# gives way to the rip-up-all passes.
set route_tiles_threshold 100

# Via keep-outs at the slices' east and west edges
# The slices obstruct M1 to M6 over their whole outline and leave M7 open, so
# that the top's vertical wires cross them on M7. A wire that runs on M7
# over a slice and ends in the channel beside it must turn onto M6 there,
# and the router turned it at the slice's edge, with the V6 cut and the M6
# wire up to 0.35 um inside the slice's M6 obstruction: 36 of the 40
# violations that the route of run top_route_13 left were such M6 shorts at
# the east edges of u_slice1, u_slice2 and u_slice3 and the west edges of
# u_slice2 and u_slice3, and one more was two nets on one M7 track just
# inside u_slice2's east edge. For the route, each slice gets a V6
# obstruction along its east and west edges, route_edge_via_inside (um)
# inside the outline and route_edge_via_outside outside it, so that no cut
# from M7 to M6 can stand where its M6 pad would reach the slice's
# obstruction (the pad reaches 0.027 um past the cut's centre, and M6
# spacing is 0.032 um). The obstructions are taken out again once the route
# has ended, before the database is written.
# The obstructions are drawn by block_edge_obstructions (routing.tcl).
set route_edge_via_inside 1.0
set route_edge_via_outside 0.08

proc route_edge_via_keepouts {} {
  global route_edge_via_inside route_edge_via_outside
  set obstructions [block_edge_obstructions V6 $route_edge_via_inside $route_edge_via_outside]
  puts "route steps: [llength $obstructions] V6 keep-outs at the blocks' east and west edges"
  return $obstructions
}

rename detailed_route router_detailed_route

# Takes route.tcl's arguments: -droute_end_iter, -output_drc and -verbose.
proc detailed_route {args} {
  global route_schedule route_cleanup_passes route_tiles_threshold
  array set options $args
  foreach name [array names options] {
    if {$name ni {-droute_end_iter -output_drc -verbose}} {
      error "route_steps.tcl: detailed_route option $name is not handled"
    }
  }
  set last $options(-droute_end_iter)
  set keepouts [route_edge_via_keepouts]
  router_detailed_route -single_step_dr -output_drc $options(-output_drc) -verbose $options(-verbose)
  set pass 0
  set count -1
  foreach step [lrange $route_schedule 0 $last] {
    if {[lindex $step 7] == 0 && $count >= 0 && $count <= $route_tiles_threshold} {
      puts "route steps: $count violations after pass [expr {$pass - 1}], at most $route_tiles_threshold: the schedule gives way to the rip-up-all passes"
      break
    }
    set count [route_step $pass $step]
    incr pass
    if {$count == 0} {
      break
    }
  }
  if {$count != 0} {
    foreach step $route_cleanup_passes {
      set count [route_step $pass $step]
      incr pass
      if {$count == 0} {
        break
      }
    }
  }
  puts "route steps: $pass passes, $count violations"
  drt::step_end
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
}

proc route_step {pass step} {
  set start [clock seconds]
  drt::step_dr {*}$step
  set count [drt::detailed_route_num_drvs]
  puts [format "route steps: pass %d (%s) left %d violations in %.1f min" $pass [join $step] $count \
    [expr {([clock seconds] - $start) / 60.0}]]
  return $count
}

source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] .. scripts route.tcl]
