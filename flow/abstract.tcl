# ==============================================================
#  abstract.tcl   partition LEF and timing views
# ==============================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level.tcl

set abstract_dir $build_dir/abstract
set stage_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : [stage_file 10_finish]}]
set views_sdc $repo_dir/constraints/${level}_views.sdc
file mkdir $abstract_dir

# ---------------------------------------------------------------
#  One session a corner
# ---------------------------------------------------------------
# A view written with several corners loaded takes the slow corner's
# clock-to-output, which would hide hold at the engine. Without a
# corner given, this script runs itself once for each.
if {![info exists ::env(CORNER)]} {
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    exec [info nameofexecutable] -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
  }
  unset ::env(CORNER)

} else {
  set corner $::env(CORNER)
  read_libraries $corner
  read_db $stage_db

  # The LEF comes with the slow corner. Every layer that the partition
  # uses is closed over its whole area, which leaves M6 and up free.
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  }

  # The views' constraints leave out the input drivers, because the
  # model would add the clock port's driver to every arc. Behind the
  # tree the port budgets count from the registers' mean arrival.
  set clock_tree_built [routed]
  read_sdc $views_sdc
  source [dict get [tech_files] rc_script]
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file [dict get [tech_files] rcx_rules]
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
  puts "abstract: $corner view written"
}
