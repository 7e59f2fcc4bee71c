# Top engineering change settings, read by the ECO stage alone

# A round repairs setup by sizes and hold with buffers, and routes again
# the nets that they touch. The rounds are held back: a round's detailed
# route reads the routed database back, and on the slice such a route
# stopped with DRT-1231 (a pin without an access point) on nets that it had
# not been asked to touch (run slice_route_7, flow/fbc_slice/eco_settings.tcl,
# flow/fbc_top/route_steps.tcl). The routed database, with the Vt swaps below,
# goes on to the final stage, and the top's sign-off run reports what it
# misses.
set eco_rounds 0

# Setup by Vt swaps
# After the global route three lookup responses missed setup at SS by up to
# 32.2 ps (run top_route_10, and the same after the rebuild of 79bfeb2). In
# each of up to eco_setup_swap_passes passes, the swap session moves the
# combinational cells on the worst path to each of up to
# eco_setup_swap_endpoints endpoints one flavour faster, with no change to
# placement or wires (flow/scripts/eco.tcl, swap_setup_paths).
# On the routed slice of slice_route_7 with the setup margin raised to 40 ps
# (scratch), two passes took SS setup from +6.7 to +33.7 ps with 233 swaps.
set eco_setup_swap_passes 4
set eco_setup_swap_endpoints 100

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

# Hold by clock Vt swaps
# With the rounds held back, the swap session moves the buffer that drives a
# hold-missing capture register's clock one flavour faster, as in the slice,
# and keeps the swap only where no corner's setup falls below its margin
# (flow/scripts/eco.tcl, swap_hold_capture_clocks). The session loads the
# corners that share one, SS and TT, so that FF is not judged by it.
set eco_hold_clock_swap_passes 2

# Violations that a round's route leaves do not stop the stage: the routed
# database goes on to the final stage, and the top's sign-off run reports
# them.
set eco_keep_violations 1
