# ==============================================================
#  knn_engine.tcl   engine top level layout settings
# ==============================================================

# ---------------------------------------------------------------
#  Floorplan
# ---------------------------------------------------------------
set core_margin       2.16     ;# core to die, all sides
set macro_halo        1.08     ;# rows kept clear around SRAMs and partitions
set pin_channel       16.5     ;# before an SRAM's pins, 14 um of rows past the halos
set hold_buffers      5        ;# room kept per SRAM input in its channel
set hold_buffer       BUFx2_ASAP7_75t_R

set point_sram        fakeram_256x64
set counts_sram       fakeregfile_128x64
set partition_cell    knn_search
set query_patterns    {*query_mem* *sorted_mem*}
                               ;# the query SRAMs among the 256x64 macros
set edge_stages       {west u_bcast_west.* east u_bcast_east.*}
set edge_fence_width  10.0     ;# second broadcast stage beside the partitions' pins

# ---------------------------------------------------------------
#  Ports
# ---------------------------------------------------------------
set pin_layer         M5
set port_groups {
  north   {in_* reg_* clk_core clk_reg rst_core_n rst_reg_n}
  south   {out_* scan_* test_mode}
}

# ---------------------------------------------------------------
#  Routing
# ---------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_layer         M7
set crossing_layer    M6
set supply_pin_layer  M9

# ---------------------------------------------------------------
#  Bumps
# ---------------------------------------------------------------
# Columns stand symmetric about the middle of the strip, and the rails
# alternate along each row. The middle row has the rails swapped, so
# that each rail has a pad within half a step of the lanes' band and
# of both ends of the strip.
set bump_size         16.0     ;# pad edge
set bump_step         25.0     ;# column to column
set bump_rows         {40.61 65.61 90.61}
set bump_feed_step    4.0      ;# feed points along a strap under a pad
set bump_min_straps   2        ;# straps of its rail under every pad

# ---------------------------------------------------------------
#  Power grid
# ---------------------------------------------------------------
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.216
set m5_spacing        0.096
set m5_pitch          10.8
set m6_width          0.544
set m6_spacing        0.128
set m6_pitch          9.6      ;# the M8 pitch, pairs between the M8 pairs
set m8_width          1.92     ;# M8 and M9 allow at most 2 um
set m8_spacing        1.0
set m8_pitch          9.6
set m9_width          1.92
set m9_spacing        1.0
set m9_pitch          [expr {$bump_step / 4}]
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3
set rail_cuts         330      ;# M8 to M5 cuts per partition rail, 28 ohm a single stack
set m6_m7_cut_pitch   0.078
set region_stack_rows 5        ;# keeps the M6 landing under 0.64 um
set m8_m9_cut_pitch   0.114

# ---------------------------------------------------------------
#  Scan
# ---------------------------------------------------------------
set scan_chains       8        ;# chains 0 to 7, own registers
set partition_chains  8        ;# per partition, chains 8 to 39 pass through

# ---------------------------------------------------------------
#  Placement
# ---------------------------------------------------------------
set place_density     0.60

# ---------------------------------------------------------------
#  Clock tree and repair
# ---------------------------------------------------------------
set port_output_buffer BUFx4f_ASAP7_75t_R
set clock_delay_cell  BUFx4_ASAP7_75t_R
set clock_delay_step  30       ;# ps of one delay stage at SS
set clock_wire_layer  M6       ;# clock estimates, wires over the partitions on M6
set setup_margin      20       ;# ps kept for routing
set hold_margin       10       ;# ps, flat timing reads blocks' hold worse
