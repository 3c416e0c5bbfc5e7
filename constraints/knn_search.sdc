# ==============================================================
#  knn_search.sdc   search partition timing constraints
# ==============================================================

# The mode files set sdc_mode to func or shift first. Read alone, this
# file times the layout on the functional clock and leaves scan_en
# free, so that shift paths get hold repair as well.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ---------------------------------------------------------------
#  Clocks
# ---------------------------------------------------------------
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
#  Test mode
# ---------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode never shifts, so the scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------
#  Port drive and load
# ---------------------------------------------------------------
# The block's timing views are written without drivers, because the
# model would add the clock port's driver to every arc.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ---------------------------------------------------------------
#  clk_core interfaces
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk_core]
set port_budget  625
set reset_budget [expr {$sdc_mode eq "shift" ? $port_budget : 400}]

# Data ports
set core_inputs  [get_ports -filter "direction == input"  {cfg_* sc_* qry_* res_*}]
set core_outputs [get_ports -filter "direction == output" {qry_* res_* busy}]

set_input_delay  {*}$core_edge -max $port_budget $core_inputs
set_input_delay  {*}$core_edge -min 0            $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0            $core_outputs

# Synchronized reset. It also gates qry_ready and res_valid on their
# way out, so it gets 400 ps, which leaves that gate about 190 ps of
# the cycle beside the output budget and the uncertainty.
set_input_delay  {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0             [get_ports rst_n]

# Scan chains and enable
set scan_inputs  [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

set_input_delay  {*}$core_edge -max $port_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0            $scan_inputs
set_output_delay {*}$core_edge -max $port_budget $scan_outputs
set_output_delay {*}$core_edge -min 0            $scan_outputs

# ---------------------------------------------------------------
#  Derates
# ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
