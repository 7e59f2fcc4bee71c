# Slice engineering change settings, read by the ECO stage alone

# Rounds aim hold at the 10 ps that the routed slice keeps for flat timing,
# not at the clock tree's 15 ps: at 15 ps a round on the routed slice of run
# slice_route_4 took 446 hold buffers for a 0.2 ps miss.
set eco_repair_hold_margin 10

# One round repairs setup at SS by sizing. On the routed slice of run
# slice_route_6 it resized 36 cells and added 4, rerouted 535 nets in 52
# minutes at six threads (20 GB) and took SS setup from -21.7 to +29.7 ps,
# with hold +23.9, +17.0 and +11.3 ps at SS, TT and FF and no routing
# violation left.
# On the routed slice of run slice_route_7 the round's detailed route stopped
# twice in its third pass with DRT-1231 (a flop's D pin without an access
# point, in u_quadtree and u_link_rx, pins that the round had not touched),
# and each retry routed the whole slice again from its first pass. The third
# attempt was stopped for memory beside the top's route, 3 h 13 min after
# the stage began. The rounds are held back until the round routes without
# that stop: the routed database goes on as it is, and the stage's summary
# and the slice's sign-off run report what it misses.
set eco_rounds 0

# Clock sinks
# Detailed routing stretched the leaf of u_link_rx.g_level[4].g_node[10]:
# three of its port registers stood 58 to 60 ps after the port registers'
# mean at SS, where the next was 17 ps after it, and one register on the
# branch above the leaf had a 77.5 ps clock edge at SS (63.4 ps at TT), on
# the routed slice of run slice_route_6.
set eco_port_register_late 40
set eco_clock_pin_slew 65
set eco_clock_sink_buffer BUFx4_ASAP7_75t_R

# Hold by clock Vt swaps
# The routed slice of run slice_route_10 missed hold by 1.0 ps at FF on one
# scan hop, slice_number[1]_reg to u_link_rx.g_level[4].g_node[12].
# value[20]_reg/SI, whose capture clock stands 47 ps after the launch clock;
# the path held +18.7 ps or more after global routing. The rounds being held
# back, the capture register's leaf buffer moves one flavour faster: in a
# scratch session on that database, clkbuf_leaf_1__14265_ to LVT took the hop
# to +5.4 ps at FF, with SS setup unchanged (+2.5 ps).
set eco_hold_clock_swap_passes 2
