# ==============================================================
#  knn_search.toml   search partition sign-off configuration
# ==============================================================

include = ["signoff/knn_search.limits.toml", "signoff/knn_search_power.toml", "signoff/knn_search_logic.toml"]
design  = "designs/$search_design.json"

# The partition's bench runs inside the engine. From release 1.2 on it
# is the patched copy's bench around the release 1.1 engine, and
# release 1.0 is judged with -D search_design=knn_search.
[vars]
search_design = "knn_search_eco"

[files]
synth = "build/knn_search/synth.v"
def   = "build/knn_search/final.def"
gds   = "build/knn_search/final.gds"

# ---------------------------------------------------------------
#  Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/knn_search_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/knn_search_shift.sdc"]

# ---------------------------------------------------------------
#  Port budgets of the partition, half a period on each side
# ---------------------------------------------------------------
# The synchronized reset also gates qry_ready and res_valid on their
# way out, so the engine delivers it early.
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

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

# ---------------------------------------------------------------
#  Scan, added by the layout flow
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
