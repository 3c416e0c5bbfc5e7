# ==============================================================
#  flat_window_bad.sdc   functional constraints with one port
#                        register clocked outside the window
# ==============================================================

source constraints/knn_engine_func.sdc

# The first register behind in_valid gets 60 ps on the wire to its
# clock pin, which puts it outside the 30 ps window of port registers
set victim [get_cells -of_objects [get_property [lindex [find_timing_paths -from [get_ports in_valid]] 0] endpoint]]
set victim_clock [get_pins -of_objects $victim -filter "name == CLK"]
set victim_driver [get_pins -of_objects [get_nets -of_objects $victim_clock] -filter "direction == output"]
set_assigned_delay -net -from $victim_driver -to $victim_clock 60
