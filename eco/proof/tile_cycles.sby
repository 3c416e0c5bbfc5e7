# TILE_CYCLES proof on csr (Interface Specification, section 6.4)
# The proof script fills in @CSR@, @COMMON@, @METAL_TIE@ and @PROOF@.
# Both solvers prove the properties by k-induction; the cover task shows
# that the saturated count is reached with BUSY set, so its property is
# not vacuous.
[tasks]
prove_yices
prove_z3
cover

[options]
prove_yices: mode prove
prove_z3: mode prove
cover: mode cover
depth 4

[engines]
prove_yices: smtbmc yices
prove_z3: smtbmc z3
cover: smtbmc yices

[script]
read_slang --ignore-assertions --top tile_cycles_observe sync_2ff.sv clock_gate.sv icg_model.sv tie_model.sv metal_tie.sv csr.sv tile_cycles_observe.sv
read_verilog -sv -formal tile_cycles_proof.sv
prep -top tile_cycles_proof

[files]
sync_2ff.sv @COMMON@/sync_2ff.sv
clock_gate.sv @COMMON@/clock_gate.sv
csr.sv @CSR@
icg_model.sv @PROOF@/icg_model.sv
tie_model.sv @PROOF@/tie_model.sv
metal_tie.sv @METAL_TIE@
tile_cycles_observe.sv @PROOF@/tile_cycles_observe.sv
tile_cycles_proof.sv @PROOF@/tile_cycles_proof.sv
