# ==============================================================
#  9_droute.tcl   detailed route
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

set clock_tree_built 1
open_stage 8_groute $timing_corners

# ---------------------------------------------------------------
#  Route
# ---------------------------------------------------------------
detailed_route -output_drc $build_dir/9_droute_drc.rpt -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file $build_dir/9_droute_antenna.rpt]
puts "droute: $antennas antenna violations"

# The extraction drops the router's patches, so the database is written
# before it
save_stage 9_droute

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file [dict get [tech_files] rcx_rules]
report_placed 9_droute
report_clock_tree 9_droute $timing_corners
