# ==============================================================
#  knn_engine.sdc   engine top level timing constraints
# ==============================================================

# The mode files set sdc_mode to func or shift first. Read alone, this
# file times the layout on the functional clocks and leaves scan_en and
# test_mode free, so that shift paths get hold repair as well.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ---------------------------------------------------------------
#  Clocks
# ---------------------------------------------------------------
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]
set reg_period  10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
#  Test mode
# ---------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode never shifts, so the scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Scan shift bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------
#  Port drive and load
# ---------------------------------------------------------------
# The hand-off timing views are written without drivers, because the
# model would add the clock port's driver to every arc.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------
#  clk_core interfaces
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the engine's own
# registers. At this level the partitions are macros, which
# at_mean_arrival leaves out. Flat timing of the strip links the
# partitions' registers in as well, and defines engine_port_edge to
# take the reference from the engine's registers alone.
proc port_edge {clock} {
  if {[info commands ::engine_port_edge] ne ""} {
    return [::engine_port_edge $clock]
  }
  at_mean_arrival $clock
}
set core_edge [port_edge clk_core]

# Ingest and result streams
set stream_inputs  [get_ports -filter "direction == input"  {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]

set_input_delay  {*}$core_edge -max 500 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 560 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# Scan chains and enable. Chain 7 holds the clk_reg registers of the
# register bridge, so its pins are timed on clk_reg below.
set scan_budget 625
set reg_chain   7

set scan_inputs  [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain != $reg_chain} {
    lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}

set_input_delay  {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0            $scan_inputs

# The layout times scan_en at 800 MHz, although it only changes at
# shift speed, and the partitions' views already spend about 440 ps
# of it on their own scan enable trees. The layout therefore gives it
# the whole cycle from the port, and the sign-off modes keep 625 ps.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
}
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0            $scan_outputs

# ---------------------------------------------------------------
#  clk_reg interface
# ---------------------------------------------------------------
set reg_edge [port_edge clk_reg]

# Register port
set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$reg_edge -max 4500 $reg_inputs
set_input_delay  {*}$reg_edge -min 0    $reg_inputs
set_output_delay {*}$reg_edge -max 4500 $reg_outputs
set_output_delay {*}$reg_edge -min 0    $reg_outputs

# Scan chain of the register bridge
set reg_scan_input  [get_ports "scan_in\[$reg_chain\]"]
set reg_scan_output [get_ports "scan_out\[$reg_chain\]"]

set_input_delay  {*}$reg_edge -max $scan_budget $reg_scan_input
set_input_delay  {*}$reg_edge -min 0            $reg_scan_input
set_output_delay {*}$reg_edge -max $scan_budget $reg_scan_output
set_output_delay {*}$reg_edge -min 0            $reg_scan_output

# ---------------------------------------------------------------
#  Clock crossings
# ---------------------------------------------------------------
# Requests and acknowledges pass two-flop synchronizers while the access
# and the read data are held stable, so one clk_core period bounds the
# skew. The clocks are asynchronous, so a hold check across them means
# nothing.
set crossing_bound 1250

# Register requests into clk_core, bounded by one clk_core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledges and read data into clk_reg, bounded the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ---------------------------------------------------------------
#  Asynchronous resets
# ---------------------------------------------------------------
set reset_ports [get_ports {rst_core_n rst_reg_n}]

# Both resets assert asynchronously into their synchronizers, and in
# test mode they bypass them, so one clk_core period bounds them
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# In test mode the clk_reg reset clears reg_ack through the bypass, so
# that path gets the port's 4500 ps budget on top of the same bound
set_max_delay [expr {$crossing_bound + 4500}] -ignore_clock_latency -from $reset_ports -to [get_ports reg_ack]
# No hold check from the resets
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------
#  Derates
# ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
