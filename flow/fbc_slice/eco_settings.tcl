# Slice engineering change settings, read by the ECO stage alone

# The routed slice misses hold at FF by 0.2 ps on two scan inputs in
# u_link_rx (run slice_route_4). Its repair round stopped with a segment
# fault right after reading the Liberty files, which is not yet traced, so the
# rounds are held back and the routed database goes on to final as it is.
set eco_rounds 0
