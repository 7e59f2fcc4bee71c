# Top engineering change settings, read by the ECO stage alone

# A round repairs setup by sizes and hold with buffers, and routes again
# the nets that they touch. After the top's global route three lookup
# responses missed setup at SS by up to 32.2 ps (run top_route_10): a
# round's reach. The rounds are held back: a round's detailed route starts
# near the 99 violations that the route leaves, below the 100 at which the
# router turns to the guides tiles passes that stalled the top's route (runs
# top_route_10 and top_route_11, flow/fbc_top/settings.tcl). The routed
# database, with the Vt swaps for slew, goes on to the final stage, and the
# top's sign-off run reports what it misses.
set eco_rounds 0

# Route violations at the slices' edges
# The router's whole schedule left 15 violations from its 36th pass on, each
# a wire end or a via in a channel within spacing of a slice's blockage, on
# M6 at the east edges of u_slice2 and u_slice3 and on M2 at the west edge of
# u_slice2 (run top_grid_9). A round puts a routing obstruction of 0.15 um,
# more than two M6 or M7 pitches, outside the slice's edge on the
# violation's layer, reaching 1 um past it along the edge, and routes the
# nets there again around it (flow/scripts/eco.tcl).
set eco_block_edge_keepout 0.15
set eco_block_edge_reach 1.0

# Violations that a round's route leaves do not stop the stage: the routed
# database goes on to the final stage, and the top's sign-off run reports
# them.
set eco_keep_violations 1
