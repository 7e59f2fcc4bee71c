# fbc_top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
# test_mode selects clk for the cfg_clk registers, so one clock reaches every flop.
create_clock -name clk -period 10000 [get_ports clk]

# Forwarded clock
# In shift the port carries clk through the bypass, and the cfg_ ports count from it as in function.
create_generated_clock -name cfg_clk_out -source [get_ports clk] -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
# Every clock pin keeps its edge within 75 ps at every corner. Typical must
# stay within 60 ps, and the slow corner's tree runs about a third slower.
set_max_transition 75 -clock_path [all_clocks]

# Mode
# Shift mode: the divider is bypassed and clk drives cfg_clk and cfg_clk_out.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the scan flops take their scan input. The value goes on their SE
# pins and not on scan_en, whose net also drives the clock gates' SE: the timer
# passes only the falling clock edge through a gate whose SE or enable is a
# constant, which would leave every gated register without a clock, the
# cfg_clk registers behind the test-mode select among them.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == SE}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The slices' own arcs take a derate of their own (slice_routed.sdc or
# slice_estimate.sdc), read after this file.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Core-clock ports
source [file join [file dirname [info script]] interfaces.tcl]

# AXI4-Lite port
set forwarded [at_mean_arrival cfg_clk_out]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$forwarded -max 850 $cfg_inputs
set_input_delay {*}$forwarded -min 0 $cfg_inputs
set_output_delay {*}$forwarded -max 850 $cfg_outputs
set_output_delay {*}$forwarded -min 0 $cfg_outputs

# Resets
# Both pins are asynchronous and reach only the first stages of the two-flop
# synchronizers in u_reset_ctrl. The bound keeps each within one core cycle,
# and hold is not checked because a synchronizer takes either value.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan ports
# scan_en keeps the chain ports' budget, because in this mode it reaches the
# clock gates' SE pins as timed data.
set_input_delay {*}$outside -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
