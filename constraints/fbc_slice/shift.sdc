# fbc_slice, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock slew
# Every clock pin keeps its edge within 75 ps at every corner. Typical must
# stay within 60 ps, and the slow corner's tree runs about a third slower.
set_max_transition 75 -clock_path [all_clocks]

# Mode
# Shift mode: test_mode is 1, which opens the scan outputs.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the scan flops take their scan input. The value goes on their SE
# pins and not on scan_en, whose net also drives the clock gates' SE: the timer
# passes only the falling clock edge through a gate whose SE or enable is a
# constant, which would leave every gated register without a clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == SE}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs' SS and FF views are estimates, scaled from the kit's typical
# view by the spread of the kit's own cells, so their delays keep 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x28}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets
source [file join [file dirname [info script]] interfaces.tcl]

# Scan ports
# scan_en keeps the chain ports' budget, because in this mode it reaches the
# clock gates' SE pins as timed data.
set_input_delay {*}$outside -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
