# The slice's core clock alone, with no clock-path slew limit, read in place
# of the mode's own constraints
create_clock -name clk -period 943 [get_ports clk]
