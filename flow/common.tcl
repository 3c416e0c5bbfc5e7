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
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
    set names {tech_lef cell_lefs macro_lefs macro_libs liberty rc_script tracks scan_twins
               rcx_rules cell_gds klayout_tech}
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
    tech_lef     $kit_dir/lef/asap7_tech_1x_201209.lef \
    cell_lefs    [list $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef] \
    macro_lefs   [lmap name $macros {set name $kit_dir/lef/$name.lef}] \
    macro_libs   [lmap name $macros {set name $lib/$name.lib}] \
    liberty      $liberty \
    rc_script    $kit_dir/setRC.tcl \
    tracks       $kit_dir/openRoad/make_tracks.tcl \
    scan_twins   {} \
    rcx_rules    $kit_dir/rcx_patterns.rules \
    cell_gds     [list $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                       $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds] \
    klayout_tech $kit_dir/KLayout/asap7.lyt
}

# Hardened partition views, for the engine
proc partition_views {corner} {
  global build_dir
  set abstract [file dirname $build_dir]/knn_search/abstract
  list $abstract/knn_search.lef $abstract/knn_search_$corner.lib
}

# With several corners each library is read for its own corner. The
# SRAM views are typical only and serve every corner.
proc read_libraries {{corners SS}} {
  global level
  set files [tech_files]
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach lib [dict get $files liberty $corner] {
      read_liberty {*}$option $lib
    }
    foreach lib [dict get $files macro_libs] {
      read_liberty {*}$option $lib
    }
    if {$level eq "knn_engine"} {
      read_liberty {*}$option [lindex [partition_views $corner] 1]
    }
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
# Slow corner for setup, fast corner for hold, from the tree on
set timing_corners {SS FF}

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

# Behind the tree a stage script sets clock_tree_built first, so that
# the port budgets count from the registers' mean clock arrival
proc open_stage {stage {corners SS}} {
  read_libraries $corners
  read_db [stage_file $stage]
  read_sdc [sdc_file]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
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

# Routed once a signal net has wires
proc routed {} {
  foreach net [[block_of] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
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

# Snap down onto the grid
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Place a macro by its lower left corner in core coordinates. The
# macro placer may shift it by part of a pitch, which puts its pins on
# the routing tracks. The router finds no way into a pin off them. A
# macro that would stand back to back with one placed before it, on
# either side, is moved two sites away, because the M4 that covers both
# is wide metal, which keeps 72 nm of spacing.
proc put_macro {inst x y orient} {
  global core_box site_width row_height
  set x [expr {[lindex $core_box 0] + [snap $x $site_width]}]
  set y [expr {[lindex $core_box 1] + [snap $y $row_height]}]
  set gap    [expr {2 * $site_width}]
  set width  [dbu [[$inst getMaster] getWidth]]
  set height [dbu [[$inst getMaster] getHeight]]
  foreach other [[block_of] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[dbu [$box yMin]] >= $y + $height || [dbu [$box yMax]] <= $y} {
      continue
    }
    if {abs([dbu [$box xMax]] - $x) < $gap} {
      set x [expr {[dbu [$box xMax]] + $gap}]
    } elseif {abs([dbu [$box xMin]] - $x - $width) < $gap} {
      set x [expr {[dbu [$box xMin]] - $width - $gap}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc core_box_um {} {
  set core [[block_of] getCoreArea]
  list [dbu [$core xMin]] [dbu [$core yMin]] [dbu [$core xMax]] [dbu [$core yMax]]
}

# Engine region between the facing partitions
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
  puts $handle [format "%-22s %10.3f" "hold_wns_ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_tns  >> $report
  report_wns  >> $report
  report_design_area >> $report

  set handle [open $report]
  puts [join [lrange [split [read $handle] "\n"] 0 3] "\n"]
  close $handle
}

# ---------------------------------------------------------------
#  Clock tree reports
# ---------------------------------------------------------------
# Arrival of a clock's rising edge at a pin, midway between the early
# and the late figure, in one corner
proc clock_arrival {pin clock corner} {
  set option [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {report_arrival {*}$option -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers next to the ports, found through at most a few gates. The
# scan enable is left out, because it is held in the functional mode.
proc port_registers {} {
  set found {}
  foreach bterm [[block_of] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "scan_en" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found {*}[registers_after $net 8]
    } else {
      lappend found {*}[registers_before $net 8]
    }
  }
  lsort -unique $found
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Clock sinks of clk_core in one corner: the registers, SRAMs among
# them, and the partitions' clock pins, each with its arrival
proc clock_sinks {corner} {
  set clock clk_core
  set registers [dict create]
  set blocks [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    set arrival [clock_arrival $pin $clock $corner]
    if {$gate || $arrival eq ""} {
      continue
    }
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[get_property $cell is_macro] && [get_property $pin name] eq "clk_core"} {
      dict set blocks $name [list $arrival [get_property $pin slew_max_rise]]
    } else {
      dict set registers $name $arrival
    }
  }
  list $registers $blocks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion inside a partition for a clock pin slew, midway between the
# early and the late clock tree path of its timing view
proc partition_insertion {corner slew} {
  set handle [open [lindex [partition_views $corner] 1]]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set pattern [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"\)} $template]
    regexp $pattern $text -> index
    lappend times [interpolate [split $index ,] [split $values ,] $slew]
  }
  mean $times
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Mean arrival at the partitions' registers less that at the engine's
# own registers and SRAMs, in the slow corner
proc partition_offset {} {
  lassign [clock_sinks SS] registers blocks
  set partitions {}
  dict for {name figures} $blocks {
    lassign $figures arrival slew
    lappend partitions [expr {$arrival + [partition_insertion SS $slew]}]
  }
  expr {[mean $partitions] - [mean [dict values $registers]]}
}

# Latency of every register, SRAM, partition and port register of
# clk_core in each corner, and their spread
proc report_clock_tree {tag corners} {
  global build_dir level
  set ports [port_registers]
  set report $build_dir/${tag}_clock.rpt
  set handle [open $report w]
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? $corner : ""}]
    lassign [clock_sinks $scene] registers blocks
    set times [dict values $registers]
    set average [mean $times]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set port_offset 0.0
    set port_count 0
    foreach name $ports {
      set name [string map {\\ ""} $name]
      if {[dict exists $registers $name]} {
        set port_offset [expr {max($port_offset, abs([dict get $registers $name] - $average))}]
        incr port_count
      }
    }
    set lines [list \
      [format "%-4s registers %6d  latency %7.1f to %7.1f ps, mean %7.1f, spread %6.1f" \
        $corner [llength $times] $low $high $average [expr {$high - $low}]] \
      [format "%-4s port registers %4d  farthest %6.1f ps from the mean" $corner $port_count $port_offset]]
    dict for {name figures} $blocks {
      lassign $figures arrival slew
      set inside [partition_insertion $corner $slew]
      lappend lines [format "%-4s %-10s pin %7.1f ps, slew %6.1f, registers %7.1f, %+6.1f from the mean" \
        $corner $name $arrival $slew [expr {$arrival + $inside}] [expr {$arrival + $inside - $average}]]
    }
    foreach line $lines {
      puts $handle $line
    }
    puts [join $lines "\n"]
  }
  close $handle
  report_clock_latency -include_internal_latency >> $report
}
