# ==============================================================
#  knn_engine_eco21.tcl   register port reset change on the grade
# ==============================================================

# ---------------------------------------------------------------
#  Endpoints of the change
# ---------------------------------------------------------------
# No register is added. The read data registers take a reset term, the
# request synchronizer takes the request gated with the clk_reg reset,
# the read data's clock gate loses its reset term, and the three ports
# that a reset forces take the early reset.
set eco_new_registers     {^$}
set eco_changed_registers {^(u_reg_bridge\.reg_rdata\[|u_csr\.u_req_sync\.stage1\$)}
set eco_changed_pins      {u_csr.u_read_gate.u_icg ENA}
set eco_changed_ports     {reg_ack in_ready out_valid}

# Cells that the RTL names and the start lacks
set eco_new_cells         {u_reg_reset.u_early_select u_core_reset.u_early_select u_reg_reset.u_async_bypass}

# ---------------------------------------------------------------
#  Start
# ---------------------------------------------------------------
set eco_start_dir      build/knn_engine
set eco_start_stage    10_finish

# ---------------------------------------------------------------
#  Placement and repair
# ---------------------------------------------------------------
# The early reset selectors sit at their synchronizer's first plain
# flop and the request bypass at the asynchronous stage, and the gate
# of each forced port at its output buffer, so that the path from a
# metastable first flop to the port is short. Repair is kept to the
# patch's nets.
set eco_anchors {
  u_core_reset.u_early_select  u_core_reset.hold1_n$_DFF_P_
  u_reg_reset.u_early_select   u_reg_reset.hold1_n$_DFF_P_
  u_reg_reset.u_async_bypass   u_reg_reset.u_stage2
}
set eco_place_at_load     1
set eco_repair_patch_only 1

# ---------------------------------------------------------------
#  Clock and scan
# ---------------------------------------------------------------
set eco_leaf_limit     4        ;# new flops on one clock leaf net
set eco_flop_master    SDFHx1_ASAP7_75t_R
set eco_cell_prefix    eco21_
