# ==============================================================
#  6_dplace.tcl   repair and detailed placement
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 5_scan_stitch

# ---------------------------------------------------------------
#  Placement with the chains
# ---------------------------------------------------------------
# The chains and the scan_en tree are new wires, so the placement is
# taken up again from where the cells stand
global_placement -timing_driven -incremental -density $place_density

# ---------------------------------------------------------------
#  Repair
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------
#  Legalize
# ---------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
report_placed 6_dplace
set routable [check_routability -report_file $build_dir/6_dplace_congestion.rpt]
set handle [open $build_dir/6_dplace.rpt a]
puts $handle [format "%-22s %10s" routability [expr {$routable ? "clean" : "overflow"}]]
close $handle

# New buffers join the supply nets
global_connect

save_stage 6_dplace
