# ==============================================================
#  flat_timing.tcl   flat timing of the strip across both levels
# ==============================================================

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode      [setting MODE func]
set corner    [setting CORNER SS]
set tech_dir  [setting TECH_DIR build/tech]
set out_dir   [setting OUT_DIR build/flat_timing]
set top_dir   [setting ENGINE_DIR build/knn_engine]
set block_dir [setting PARTITION_DIR build/knn_search]
set sdc_file  [setting SDC_FILE constraints/knn_engine_$mode.sdc]
set arrivals  [setting ARRIVALS 0]

set top        knn_engine
set instances  {u_search0 u_search1 u_search2 u_search3}
set clock_name clk_core
set tag        ${mode}_$corner
file mkdir $out_dir

# ---------------------------------------------------------------
#  Libraries
# ---------------------------------------------------------------
# The set-up script's manifest names every LEF and Liberty file. The
# SRAM views are typical only and serve every corner.
set manifest [apply {{file} {
  source $file
  dict create tech_lef $tech_lef cell_lefs $cell_lefs macro_lefs $macro_lefs \
    liberty $liberty macros $macros macro_libs $macro_libs
}} $tech_dir/manifest.tcl]

read_lef [dict get $manifest tech_lef]
foreach lef [concat [dict get $manifest cell_lefs] [dict get $manifest macro_lefs]] {
  read_lef $lef
}
foreach lib [concat [dict get $manifest liberty $corner] [dict get $manifest macro_libs]] {
  read_liberty $lib
}

# ---------------------------------------------------------------
#  Netlists and parasitics
# ---------------------------------------------------------------
# Each partition instance links to the routed partition's netlist and
# takes that level's parasitics under its own path
read_verilog $block_dir/final.v
read_verilog $top_dir/final.v
link_design -hier $top

read_spef $top_dir/final.spef
foreach instance $instances {
  read_spef -path $instance $block_dir/final.spef
}

# ---------------------------------------------------------------
#  Constraints
# ---------------------------------------------------------------
# The port budgets count from the mean arrival over every register of
# the strip, the partitions' included, and not from the engine's alone
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The engine's constraints derate only the SRAM kinds that the engine
# holds itself. The partition's other two kinds get the same 10% here,
# as they do in the partition's own constraints.
set partition_srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late  1.10 -cell_delay $partition_srams

# ---------------------------------------------------------------
#  Parasitic coverage
# ---------------------------------------------------------------
# Unused SRAM read bits and open cell outputs have no net to extract,
# so only a driver with a load counts as missing parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}

# ---------------------------------------------------------------
#  Setup and hold
# ---------------------------------------------------------------
proc in_ps {seconds} {
  expr {$seconds * 1e12}
}

set setup_wns [in_ps [sta::worst_slack_cmd max]]
set setup_tns [in_ps [sta::total_negative_slack_cmd max]]
set hold_wns  [in_ps [sta::worst_slack_cmd min]]
set hold_tns  [in_ps [sta::total_negative_slack_cmd min]]

set report $out_dir/$tag.rpt
set handle [open $report w]
puts $handle [format "%-22s %s" mode $mode]
puts $handle [format "%-22s %s" corner $corner]
puts $handle [format "%-22s %s" constraints $sdc_file]
puts $handle [format "%-22s %10.1f" setup_wns_ps $setup_wns]
puts $handle [format "%-22s %10.1f" setup_tns_ps $setup_tns]
puts $handle [format "%-22s %10.1f" hold_wns_ps $hold_wns]
puts $handle [format "%-22s %10.1f" hold_tns_ps $hold_tns]
puts $handle [format "%-22s %10d" unannotated_loaded [llength $missing]]
foreach name $missing {
  puts $handle "  unannotated $name"
}
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# ---------------------------------------------------------------
#  Clock arrivals
# ---------------------------------------------------------------
# Arrivals are taken without derates, because setup and hold already
# carry the OCV. The SRAMs count among the registers, and clock gates
# are no sinks of the tree, so they are left out.
if {$arrivals} {
  unset_timing_derate
  set arrival_file $out_dir/arrivals_$corner.csv
  set handle [open $arrival_file w]
  puts $handle "corner,group,kind,pin,arrival_ps"
  # A write clock with checks alone, as on the register file, is no
  # register clock pin to the timer, so every SRAM clock pin is added
  set sinks [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set sram_filter "ref_name =~ [join [dict get $manifest macros] { || ref_name =~ }]"
  foreach cell [get_cells -hierarchical -quiet -filter $sram_filter *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  dict for {name pin} $sinks {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    set group [expr {[regexp {^(u_search\d+)/} $name -> instance] ? $instance : "engine"}]
    set kind [expr {[get_property $cell ref_name] in [dict get $manifest macros] ? "macro" : "register"}]
    puts $handle [format "%s,%s,%s,%s,%.3f" $corner $group $kind $name [expr {($early + $late) / 2.0}]]
  }
  close $handle
  puts "flat_timing: clock arrivals in $arrival_file"
}

# ---------------------------------------------------------------
#  Verdict
# ---------------------------------------------------------------
set failures {}
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}
if {[llength $missing]} {
  lappend failures parasitics
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
puts [format "flat_timing: %-5s %-2s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
if {[llength $failures]} {
  exit 1
}
