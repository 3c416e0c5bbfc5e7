# ==============================================================
#  engine_views.tcl   engine LEF and timing views for hand-off
# ==============================================================

set corner   $::env(CORNER)
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set top_dir  [expr {[info exists ::env(ENGINE_DIR)] ? $::env(ENGINE_DIR) : "build/knn_engine"}]
set out_dir  [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$top_dir/abstract"}]
set level    knn_engine
file mkdir $out_dir

# ---------------------------------------------------------------
#  Libraries and layout
# ---------------------------------------------------------------
# One corner a session, because a view written with several corners
# loaded takes the slow corner's clock-to-output
set manifest [apply {{file} {
  source $file
  dict create liberty $liberty macro_libs $macro_libs
}} $tech_dir/manifest.tcl]

foreach lib [concat [dict get $manifest liberty $corner] [dict get $manifest macro_libs]] {
  read_liberty $lib
}
read_liberty build/knn_search/abstract/knn_search_$corner.lib
read_db $top_dir/final.odb

# ---------------------------------------------------------------
#  Abstract
# ---------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# ---------------------------------------------------------------
#  Timing view
# ---------------------------------------------------------------
# The view is timed on the hand-off parasitics, so that it matches the
# SPEF delivered beside it
set clock_tree_built 1
read_sdc constraints/${level}_views.sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/final.spef
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "engine_views: $corner view written"
