# ==============================================================
#  knn_search.tcl   search partition layout settings
# ==============================================================

# ---------------------------------------------------------------
#  Floorplan
# ---------------------------------------------------------------
set start_utilization  0.54     ;# cells, taps and macros over the core
set core_margin        1.08     ;# core to die, all sides
set macro_halo         1.08     ;# rows kept clear around a macro
set pin_channel        17.28    ;# between two facing SRAMs, 14 um of rows
set hold_buffers       5        ;# room kept per SRAM input in its channel
set hold_buffer        BUFx2_ASAP7_75t_R

set point_sram         fakeram_256x64
set heap_sram          fakeram7_128x64
set offset_sram        fakeram7_256x32

# ---------------------------------------------------------------
#  Ports, east edge from north to south
# ---------------------------------------------------------------
set pin_layer          M4
set port_groups {
  north   {sc_* cfg_*}
  middle  {qry_* clk_core rst_n busy}
  south   {res_* scan_*}
}

# ---------------------------------------------------------------
#  Routing
# ---------------------------------------------------------------
set signal_layers      M2-M5
set clock_layers       M4-M5
set top_layer          M5
set supply_pin_layer   M5

# ---------------------------------------------------------------
#  Power grid
# ---------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set strap_width        0.216
set strap_spacing      0.096
set strap_pitch        5.4      ;# two pairs or more in every 15 um row between SRAMs
set strap_offset       2.0

# ---------------------------------------------------------------
#  Scan
# ---------------------------------------------------------------
set scan_chains        8

# ---------------------------------------------------------------
#  Placement
# ---------------------------------------------------------------
set place_density      0.62

# ---------------------------------------------------------------
#  Clock tree and repair
# ---------------------------------------------------------------
set port_output_buffer BUFx12f_ASAP7_75t_R
                                ;# drives the engine's long wires from the pins
set clock_wire_layer   M5       ;# clock estimates, M5 at 19 ohm/um
set setup_margin       20       ;# ps kept for routing
set hold_margin        10       ;# ps, flat timing reads blocks' hold worse
