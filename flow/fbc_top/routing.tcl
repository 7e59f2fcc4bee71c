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
