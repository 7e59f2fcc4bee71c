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
# top_cts_2). A tenth held back roughly halved that. Global routing then
# fills M2 to M4 and leaves M5 to M7 nearly empty, but holding back more of
# the lower layers than of the upper ones did not route in time: at 0.30,
# 0.25 and 0.35 on M2 to M4 it still overflowed after 13 extra passes when
# it was stopped (31 min), and at 0.15, 0.15 and 0.20 it took all 30 passes
# (42 min at four threads) to move 4.6% of M4's demand up (run top_grt_5).
set layer_adjustment 0.10

# Setup repair on the global routes keeps every buffer. Removing buffers took
# out hold cells of the clock tree stage, among them the fast corner's, which
# this stage does not load: 1,512 buffers went, and hold at SS then read
# -228.1 ps before its repair (run top_cts_3).
set route_setup_options {-skip_buffer_removal}

# The port budgets count from the register whose clock arrival is nearest the
# mean, chosen as the constraints are read. Read before any parasitics, the
# stage's own report gave -138.4 ps and TNS -1.03 ns at SS where a session
# reading them after the global routes' parasitics, as signoff does, gave
# -208.1 ps and -9.65 ns (run top_grt_5), so that setup repair here saw a
# small part of the miss. The constraints are read again after the slew
# repair, on the global routes' parasitics, ahead of the setup repair.
set route_constraints_after_routes 1

# Each report corner is also timed alone on the global routes, as signoff
# times it: with both loaded, the divided clock cfg_clk takes the slow
# corner's latency at the fast one.
set grt_report_corners {SS FF}

# The slices' clock chain (block_clock_net_1 to _13) runs along the band. On
# the routed top its stages took 42 to 54 ps each at FF against 28 to 34 ps
# estimated, with about half as much load again from neighbouring wires (run
# top_route_4). Its nets keep twice the spacing.
set clock_net_rules {block_clock_net_* 2}

# Slew and load are repaired on the placement's wire estimate. On the global
# routes' parasitics, each buffer of that repair waited on a pass of the
# global router over the whole die, and the repair had not ended its first
# iteration after 30 min with the constraints read after the global route,
# nor after 12 min with them read before it (run top_route_5, both stopped;
# the cause was not traced). The setup and hold repairs that follow, and the
# stage's reports, read the global routes.
set route_slew_repair_on_placement 1
