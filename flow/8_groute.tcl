# ==============================================================
#  8_groute.tcl   global route and repair on its wires
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

set clock_tree_built 1
open_stage 7_cts $timing_corners

# ---------------------------------------------------------------
#  Route
# ---------------------------------------------------------------
# Overflow stops the stage. The congestion report is kept to decide
# the fix.
global_route -verbose -congestion_report_file $build_dir/8_groute_congestion.rpt

estimate_parasitics -global_routing
report_placed 8_groute_first

# ---------------------------------------------------------------
#  Repair
# ---------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_groute_congestion.rpt

check_placement -verbose

# New buffers join the supply nets
global_connect

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
estimate_parasitics -global_routing
report_placed 8_groute
report_clock_tree 8_groute $timing_corners
save_stage 8_groute
