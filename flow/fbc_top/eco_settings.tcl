# Top engineering change settings, read by the ECO stage alone

# One round at SS and TT, and one at FF, each repairing setup by sizes and
# hold with buffers, and routing again the nets that they touch. After the
# top's global route three lookup responses missed setup at SS by up to
# 32.2 ps (run top_route_10): a round's reach. Up to run top_cts_4 the top
# missed by a third of the clock and the rounds were held back.
set eco_rounds 1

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
