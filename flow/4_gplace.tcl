# ==============================================================
#  4_gplace.tcl   first global placement
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

open_stage 3_pdn

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_placed 4_gplace
save_stage 4_gplace
