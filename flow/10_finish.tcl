# ==============================================================
#  10_finish.tcl   fill, final checks and hand-off files
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

set clock_tree_built 1
open_stage eco $timing_corners

# ---------------------------------------------------------------
#  Fill
# ---------------------------------------------------------------
# Plain fillers of both flavours around the taps
filler_placement $fill_cells
global_connect

# ---------------------------------------------------------------
#  Checks
# ---------------------------------------------------------------
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $build_dir/10_finish_antenna.rpt]
drt::check_drc -output_file $build_dir/10_finish_drc.rpt
set markers 0
if {[file exists $build_dir/10_finish_drc.rpt]} {
  set handle [open $build_dir/10_finish_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "finish: $antennas antenna violations, $markers routing violations"

# ---------------------------------------------------------------
#  Hand-off files
# ---------------------------------------------------------------
# Written before the extraction, which drops the router's patches
save_stage 10_finish
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Parasitics
set rcx_rules [dict get [tech_files] rcx_rules]
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
report_placed 10_finish
set handle [open $build_dir/10_finish.rpt a]
puts $handle [format "%-22s %10d" routing_violations $markers]
puts $handle [format "%-22s %10d" antenna_violations $antennas]
close $handle
foreach corner $timing_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 \
    >> $build_dir/10_finish.rpt
}
report_clock_tree 10_finish $timing_corners
