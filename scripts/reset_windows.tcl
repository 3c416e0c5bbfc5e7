# ==============================================================
#  reset_windows.tcl   capture and recovery windows of the reset pins
# ==============================================================

source flow/common.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/final.odb

set clock_tree_built 1
set sdc_mode func
read_sdc constraints/knn_engine.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# The set and clear arcs of the synchronizers' first stages are off by
# default, which leaves the pin's path to the first plain flop untimed
set sta_preset_clear_arcs_enabled 1

# ---------------------------------------------------------------
#  Figures of one path
# ---------------------------------------------------------------
proc path_figure {from to label} {
  with_output_to_variable text {report_checks -path_delay max -from $from -to $to -digits 1}
  if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "reset_windows: no path from [get_full_name $from] to [get_full_name $to]"
  }
  if {![regexp "(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+library $label time" $text -> check]} {
    error "reset_windows: no $label time at [get_full_name $to]"
  }
  list $arrival [expr {abs($check)}]
}

# ---------------------------------------------------------------
#  Windows
# ---------------------------------------------------------------
# A window closes where a pin change, measured from the clock edge at
# the engine's clock pin, reaches its flop just in time for that edge:
# the clock's latency to the flop less the pin's path and the flop's
# setup or recovery time. A later change is taken one edge later.
set handle [open $::env(OUT_FILE) w]
puts $handle [format "%-18s %-10s %-6s %9s %9s %9s %9s" synchronizer pin corner latency path check closes]
foreach {sync pin clock} {u_core_reset rst_core_n clk_core u_reg_reset rst_reg_n clk_reg u_handshake_reset rst_reg_n clk_core} {
  set hold [get_cells "$sync.hold1_n*"]
  set stage [get_cells "$sync.u_stage1"]
  if {[llength $hold] != 1 || [llength $stage] != 1} {
    error "reset_windows: $sync has no single first plain flop and first stage"
  }
  foreach {kind flop target label} [list capture $hold D setup recovery $stage RESETN recovery] {
    set name [get_full_name $flop]
    set latency [clock_arrival $name/CLK $clock ""]
    if {$latency eq ""} {
      error "reset_windows: no $clock arrival at $name/CLK"
    }
    lassign [path_figure [get_ports $pin] [get_pins $name/$target] $label] arrival check
    set closes [expr {$latency - $arrival - $check}]
    puts $handle [format "%-18s %-10s %-6s %9.1f %9.1f %9.1f %9.1f  %s" $sync $pin $corner $latency $arrival $check $closes $kind]
    puts [format "reset_windows: %s %s %s closes %+.1f ps from the clock edge at the pin" $corner $sync $kind $closes]
  }
}

# ---------------------------------------------------------------
#  Resolution time of the forced ports
# ---------------------------------------------------------------
# A first plain flop that goes metastable in its window drives the
# forced ports, so the slack of its path to each port is the time it
# has to resolve. The floor keeps the layout from eating into it.
set floor [expr {[info exists ::env(RESOLVE_FLOOR_PS)] ? $::env(RESOLVE_FLOOR_PS) : 150}]
set short 0
foreach {sync port} {u_core_reset out_valid u_core_reset in_ready u_reg_reset reg_ack} {
  set hold [get_full_name [get_cells "$sync.hold1_n*"]]
  set paths [find_timing_paths -from [get_pins $hold/CLK] -to [get_ports $port] -path_delay max]
  if {[llength $paths] != 1} {
    error "reset_windows: no path from $hold to $port"
  }
  set slack [get_property [lindex $paths 0] slack]
  set verdict [expr {$slack >= $floor ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set short 1
  }
  puts $handle [format "%-18s %-10s %-6s %9.1f ps to resolve  %s" $sync $port $corner $slack $verdict]
  puts [format "reset_windows: %s %s resolves in %.1f ps before %s is due (at least %s), %s" \
    $corner $sync $slack $port $floor $verdict]
}
close $handle
if {$short} {
  error "reset_windows: a forced port leaves its first plain flop less than $floor ps"
}
