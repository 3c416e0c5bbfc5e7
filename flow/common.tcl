# ==============================================================
#  common.tcl   shared layout settings and procedures
# ==============================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set tech_dir  [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]
set kit_dir   $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------
#  Strip
# ---------------------------------------------------------------
set strip_aspect      5.0      ;# width over height
set strip_partitions  4
set engine_width      100.0    ;# engine region between u_search1 and u_search2
set partition_channel 10.0     ;# plain channel between two partitions, at most
set engine_top_band   14.0     ;# ingest and register port logic above the engine SRAMs
set engine_bot_band   12.0     ;# result logic below the engine SRAMs
set engine_sram       fakeram_256x64
set row_height        0.270
set site_width        0.054

# ---------------------------------------------------------------
#  Cells
# ---------------------------------------------------------------
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25       ;# kit rule is 30 um from a tap
set row_min_width     14.0     ;# shorter row pieces get no tap
set side_gap          14.0     ;# least row length beside a macro
set scan_buffer       BUFx4f_ASAP7_75t_R
set scan_tree_fanout  24
# Flops without a scan twin stay out of repair and sizing
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------
#  Technology files
# ---------------------------------------------------------------
# The set-up script writes its manifest into the technology folder.
# Without one the kit's own RVT and LVT views are read where they lie.
proc tech_files {} {
  global tech_dir kit_dir
  set manifest $tech_dir/manifest.tcl
  if {[file exists $manifest]} {
    set names {tech_lef cell_lefs macro_lefs macro_libs liberty rc_script tracks scan_twins}
    return [apply [list {manifest names} {
      source $manifest
      set files {}
      foreach name $names {
        dict set files $name [set $name]
      }
      return $files
    }] $manifest $names]
  }

  set lib $kit_dir/lib/NLDM
  set liberty {}
  foreach corner {SS TT FF} {
    set corner_files {}
    foreach vt {RVT LVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend corner_files {*}[lsort [glob $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      }
      lappend corner_files $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    dict set liberty $corner $corner_files
  }
  set macros {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64}
  dict create \
    tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef \
    cell_lefs  [list $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef] \
    macro_lefs [lmap name $macros {set name $kit_dir/lef/$name.lef}] \
    macro_libs [lmap name $macros {set name $lib/$name.lib}] \
    liberty    $liberty \
    rc_script  $kit_dir/setRC.tcl \
    tracks     $kit_dir/openRoad/make_tracks.tcl \
    scan_twins {}
}

# Hardened partition views, for the engine
proc partition_views {corner} {
  global build_dir
  set abstract [file dirname $build_dir]/knn_search/abstract
  list $abstract/knn_search.lef $abstract/knn_search_$corner.lib
}

proc read_libraries {{corner SS}} {
  global level
  set files [tech_files]
  foreach lib [dict get $files liberty $corner] {
    read_liberty $lib
  }
  foreach lib [dict get $files macro_libs] {
    read_liberty $lib
  }
  if {$level eq "knn_engine"} {
    read_liberty [lindex [partition_views $corner] 1]
  }
}

proc read_physical {} {
  global level
  set files [tech_files]
  read_lef [dict get $files tech_lef]
  foreach lef [concat [dict get $files cell_lefs] [dict get $files macro_lefs]] {
    read_lef $lef
  }
  if {$level eq "knn_engine"} {
    read_lef [lindex [partition_views SS] 0]
  }
}

proc sdc_file {} {
  global level repo_dir
  if {[info exists ::env(SDC_FILE)]} {
    return $::env(SDC_FILE)
  }
  return $repo_dir/constraints/$level.sdc
}

# ---------------------------------------------------------------
#  Timing set-up
# ---------------------------------------------------------------
# Derates and uncertainty come with the constraints
proc set_timing_margins {} {
  source [dict get [tech_files] rc_script]
  set_dont_use $::dont_use_cells
}

# ---------------------------------------------------------------
#  Stages
# ---------------------------------------------------------------
proc stage_file {stage} {
  global build_dir
  return $build_dir/$stage.odb
}

proc open_stage {stage} {
  read_libraries
  read_db [stage_file $stage]
  read_sdc [sdc_file]
  set_timing_margins
}

proc save_stage {stage} {
  global build_dir stage_start
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  set seconds [expr {[clock seconds] - $stage_start}]
  puts [format "stage %-14s saved after %d s" $stage $seconds]
  set handle [open $build_dir/runtimes.txt a]
  puts $handle [format "%-14s %6d" $stage $seconds]
  close $handle
}

set stage_start [clock seconds]

# ---------------------------------------------------------------
#  Queries
# ---------------------------------------------------------------
proc block_of {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  string compare -nocase [$first getName] [$second getName]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [dbu [$master getWidth]] [dbu [$master getHeight]]
}

# Snap a length in microns down onto the site or row grid
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Place a macro by its lower left corner in core coordinates
proc put_macro {inst x y orient} {
  global core_box site_width row_height
  set x [expr {[lindex $core_box 0] + [snap $x $site_width]}]
  set y [expr {[lindex $core_box 1] + [snap $y $row_height]}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

proc core_box_um {} {
  set core [[block_of] getCoreArea]
  list [dbu [$core xMin]] [dbu [$core yMin]] [dbu [$core xMax]] [dbu [$core yMax]]
}

# Engine region: the core between the partitions that face it
proc engine_region {} {
  global partition_cell
  set low  {}
  set high {}
  foreach inst [macros_of $partition_cell] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend low [dbu [$box xMax]]
    } else {
      lappend high [dbu [$box xMin]]
    }
  }
  lassign [core_box_um] x0 y0 x1 y1
  list [tcl::mathfunc::max {*}$low] $y0 [tcl::mathfunc::min {*}$high] $y1
}

# ---------------------------------------------------------------
#  Reports
# ---------------------------------------------------------------
proc report_placed {tag} {
  global build_dir
  set block [block_of]
  set core [$block getCoreArea]
  set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]

  set report $build_dir/$tag.rpt
  set handle [open $report w]
  puts $handle [format "%-22s %10.1f" "utilization_pct" $utilization]
  puts $handle [format "%-22s %10.3f" "wns_ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $handle [format "%-22s %10.3f" "tns_ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_tns  >> $report
  report_wns  >> $report
  report_design_area >> $report

  set handle [open $report]
  puts [join [lrange [split [read $handle] "\n"] 0 2] "\n"]
  close $handle
}
