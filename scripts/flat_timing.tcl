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
set window    [setting PORT_WINDOW_PS 30]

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
#  Clock arrivals
# ---------------------------------------------------------------
proc in_ps {seconds} {
  expr {$seconds * 1e12}
}

# Arrival of a clock's rising edge at a pin, midway between early and
# late, in ps; empty where the clock does not reach it
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# A clock gate or a cell that drives a clock is no sink of the tree
proc clock_gate {cell} {
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    return 1
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------
#  Port reference
# ---------------------------------------------------------------
# The port budgets count from the mean clock arrival at the engine's own
# registers, as they do at the engine's level, where the partitions are
# macros (Specification, section 8.1; Integration Notes, section 4).
# Here the partitions' registers are linked in, so the constraints take
# their reference from this procedure: the engine register whose
# arrival lies nearest that mean. As in the sign-off command's
# at_mean_arrival, the sinks are the rising-edge registers without
# SRAMs and clock gates, each midway between early and late, and the
# mean is taken before the derates are set.
set port_means [dict create]

proc engine_port_edge {clock} {
  global port_means
  set_propagated_clock [all_clocks]
  set times [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^u_search\d+/} [get_full_name $pin]] || [get_property $cell is_macro] || [clock_gate $cell]} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      dict set times $pin $arrival
    }
  }
  if {![dict size $times]} {
    error "flat_timing: $clock reaches no register of the engine"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest ""
  dict for {pin arrival} $times {
    if {$nearest eq "" || abs($arrival - $mean) < $offset} {
      set nearest $pin
      set offset [expr {abs($arrival - $mean)}]
    }
  }
  dict set port_means $clock [list $mean [dict size $times] [get_full_name $nearest]]
  list -clock $clock -reference_pin $nearest
}

# ---------------------------------------------------------------
#  Constraints
# ---------------------------------------------------------------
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
#  Port registers
# ---------------------------------------------------------------
# A register is on a port path where a path from an input port or to an
# output port starts and ends on one clock, so that the port's budget
# counts from that clock's mean. The resets, which keep a bound without
# the clock's latency, and the ports that the mode holds constant have
# no such path. SRAMs and clock gates are no registers.
proc port_registers {} {
  set found [dict create]
  set ends {}
  foreach port [all_inputs] {
    lappend ends {*}[find_timing_paths -from $port -path_delay max -endpoint_path_count 1 \
      -group_path_count 1000000 -unique_paths_to_endpoint]
  }
  foreach port [all_outputs] {
    lappend ends {*}[find_timing_paths -to $port -path_delay max -endpoint_path_count 1 \
      -group_path_count 1000000 -unique_paths_to_endpoint]
  }
  foreach end $ends {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
      continue
    }
    set start [get_property $end startpoint]
    set pin [expr {[get_property $start direction] eq "input" && ![is_port $start] ? $start
      : [get_property $end endpoint_clock_pin]}]
    if {$pin eq "" || [is_port $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [clock_gate $cell]} {
      continue
    }
    dict set found [get_full_name $pin] [list $pin [get_name $capture]]
  }
  return $found
}

proc is_port {pin} {
  $pin is_top_level_port
}

set window_registers [port_registers]

# Arrivals are taken without derates from here on, as the mean was,
# because setup and hold already carry the OCV
unset_timing_derate

set window_failed 0
set window_lines {}
foreach clock [dict keys $port_means] {
  lassign [dict get $port_means $clock] mean sinks reference
  set count 0
  set farthest 0.0
  set farthest_name "none"
  set outside {}
  dict for {name entry} $window_registers {
    lassign $entry pin register_clock
    if {$register_clock ne $clock} {
      continue
    }
    incr count
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} {
      error "flat_timing: no arrival of $clock at port register $name"
    }
    set gap [expr {abs($arrival - $mean)}]
    if {$gap > $farthest} {
      set farthest $gap
      set farthest_name $name
    }
    if {$gap > $window} {
      lappend outside [list $gap $name $arrival]
    }
  }
  set state [expr {[llength $outside] ? "FAIL" : "PASS"}]
  if {[llength $outside]} {
    set window_failed 1
  }
  lappend window_lines [format "%s: %d port registers, farthest %.1f ps from the engine's mean %.1f ps (%d registers), window %.1f ps, %d outside, %s; farthest %s, reference %s" \
    $clock $count $farthest $mean $sinks $window [llength $outside] $state $farthest_name $reference]
  set handle [open $report a]
  puts $handle "\nPort registers of $clock against the engine's mean arrival of [format %.1f $mean] ps, window $window ps"
  foreach item [lrange [lsort -real -decreasing -index 0 $outside] 0 19] {
    lassign $item gap name arrival
    puts $handle [format "  outside %8.1f ps %6.1f ps off  %s" $arrival $gap $name]
  }
  close $handle
}
if {![dict size $port_means]} {
  error "flat_timing: the constraints took no port reference from engine_port_edge"
}
foreach line $window_lines {
  puts "flat_timing: $mode $corner $line"
}

# ---------------------------------------------------------------
#  Clock arrivals
# ---------------------------------------------------------------
# The SRAMs count among the registers, and clock gates are no sinks of
# the tree, so they are left out.
if {$arrivals} {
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
    if {[clock_gate $cell]} {
      continue
    }
    set arrival [clock_arrival $pin $clock_name]
    if {$arrival eq ""} {
      continue
    }
    set group [expr {[regexp {^(u_search\d+)/} $name -> instance] ? $instance : "engine"}]
    set kind [expr {[get_property $cell ref_name] in [dict get $manifest macros] ? "macro" : "register"}]
    puts $handle [format "%s,%s,%s,%s,%.3f" $corner $group $kind $name $arrival]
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
if {$window_failed} {
  lappend failures "port window"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
puts [format "flat_timing: %-5s %-2s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
if {[llength $failures]} {
  exit 1
}
