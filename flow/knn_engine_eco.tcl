# ==============================================================
#  knn_engine_eco.tcl   settings of the TILE_CYCLES change
# ==============================================================

# ---------------------------------------------------------------
#  Registers of the change
# ---------------------------------------------------------------
# Patterns on register names, as the netlists give them
set eco_new_registers     {^u_csr\.tile_cycles\[}
set eco_changed_registers {^u_csr\.access_rdata\[}
set eco_changed_pins      {}
set eco_changed_ports     {}
set eco_new_cells         {}

# ---------------------------------------------------------------
#  Start
# ---------------------------------------------------------------
set eco_start_dir      build/knn_engine
set eco_start_stage    10_finish

# ---------------------------------------------------------------
#  Clock and scan
# ---------------------------------------------------------------
set eco_leaf_limit     4        ;# new flops on one clock leaf net
set eco_flop_master    SDFHx1_ASAP7_75t_R
set eco_cell_prefix    eco_
