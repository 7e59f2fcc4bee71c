# Shift as it was once constrained, read after the mode's own file
# scan_en at 1 holds every clock gate's SE, which stops the rising clock edge at the gates.
set_case_analysis 1 [get_ports scan_en]
