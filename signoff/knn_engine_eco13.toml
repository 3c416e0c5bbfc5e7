# ==============================================================
#  knn_engine_eco13.toml   release 1.3 engine, ECO sign-off configuration
# ==============================================================

include = ["signoff/knn_engine.limits.toml", "signoff/knn_engine_power.toml", "signoff/knn_engine_logic.toml",
           "signoff/knn_engine_eco13_frozen.toml"]
design  = "designs/knn_engine_eco13.json"

[files]
synth = "build/knn_engine_eco13/synth.v"
def   = "build/knn_engine_eco13/final.def"
gds   = "build/knn_engine_eco13/final.gds"

# ---------------------------------------------------------------
#  Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/knn_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/knn_engine_shift.sdc"]

# ---------------------------------------------------------------
#  Register handshake
# ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["u_reg_reset.hold1_n", "u_reg_reset.u_stage2"]
to     = ["u_csr.u_req_sync.stage1"]
reason = "the request level is gated with the clk_reg reset's asynchronous stage and first plain flop, so that it falls with rst_reg_n and clk_core sees it low before its own handshake reset is released"

# ---------------------------------------------------------------
#  Port drive and load
# ---------------------------------------------------------------
# Shift mode keeps the functional budgets of the locked ports
[[timing.port]]
name      = ["in_*", "out_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan ports, half a period of their clock
[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------
#  Macros
# ---------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "knn_search"
lef   = "build/knn_search/abstract/knn_search.lef"
gds   = "build/knn_search/final.gds"
lib   = { slow = "build/knn_search/abstract/knn_search_SS.lib", typical = "build/knn_search/abstract/knn_search_TT.lib", fast = "build/knn_search/abstract/knn_search_FF.lib" }

# ---------------------------------------------------------------
#  Scan, added by the layout flow
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
