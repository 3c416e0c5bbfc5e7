# ==============================================================
#  write_sdf.tcl   delay file of one routed level
# ==============================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "write_sdf: FAIL, $name is not set"
    exit 1
  }
  return $default
}

set level     [setting LEVEL]
set corner    [setting CORNER]
set netlist   [setting NETLIST]
set spef      [setting SPEF]
set sdc_file  [setting SDC_FILE]
set out_file  [setting OUT_FILE]
set tech_dir  [setting TECH_DIR build/tech]
set views_dir [setting VIEWS_DIR build/knn_search/abstract]

# ---------------------------------------------------------------
#  Libraries
# ---------------------------------------------------------------
# The SRAM views are typical only and serve every corner
set manifest [apply {{file} {
  source $file
  dict create tech_lef $tech_lef cell_lefs $cell_lefs macro_lefs $macro_lefs \
    liberty $liberty macro_libs $macro_libs
}} $tech_dir/manifest.tcl]

read_lef [dict get $manifest tech_lef]
foreach lef [concat [dict get $manifest cell_lefs] [dict get $manifest macro_lefs]] {
  read_lef $lef
}
foreach lib [concat [dict get $manifest liberty $corner] [dict get $manifest macro_libs]] {
  read_liberty $lib
}

# The engine sees each partition through its own view of the corner,
# as the engine's sign-off does
if {$level eq "knn_engine"} {
  read_lef $views_dir/knn_search.lef
  read_liberty $views_dir/knn_search_$corner.lib
}

# ---------------------------------------------------------------
#  Netlist, parasitics and constraints
# ---------------------------------------------------------------
read_verilog $netlist
link_design $level
read_spef $spef

set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Unused SRAM read bits have no net to extract, so only a driver with
# a load counts as missing parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found} $line]} {
    set listing [regexp {^Found \d+ unannotated} $line]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "write_sdf: no parasitics at $name"
    incr missing
  }
}
if {$missing} {
  puts "write_sdf: FAIL, $missing loaded drivers without parasitics"
  exit 1
}

# ---------------------------------------------------------------
#  Port reference
# ---------------------------------------------------------------
# The engine's constraints count the port budgets from the register
# clock pin that they chose near the mean arrival. Its arrival, without
# derates, places the testbench's clocks. The early arrival goes with
# the file's minimum delays and the late one with its maximum.
if {$level eq "knn_engine"} {
  unset_timing_derate
  set handle [open [file rootname $out_file].ref w]
  foreach edge [list $core_edge $reg_edge] {
    set clock [dict get $edge -clock]
    set label [get_full_name [dict get $edge -reference_pin]]
    with_output_to_variable text {report_arrival -digits 3 [dict get $edge -reference_pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts "write_sdf: FAIL, no rising arrival of $clock at $label"
      exit 1
    }
    puts $handle [format "%s %.2f %.2f %s" $clock $early $late $label]
    puts [format "write_sdf: %s counts from %s at %.1f to %.1f ps" $clock $label $early $late]
  }
  close $handle
}

# ---------------------------------------------------------------
#  Delay file
# ---------------------------------------------------------------
# Arcs that the timer leaves out, such as those from a pin held by case
# analysis or from an asynchronous reset, still switch in simulation,
# so they are computed for the file as well
write_sdf -digits 2 -no_timestamp -compute_unused_arcs $out_file
puts "write_sdf: $level $corner written to $out_file"
