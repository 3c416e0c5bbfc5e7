# ==============================================================
#  knn_search.limits.toml   search partition sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 54000                  # twice the 27,000-instance estimate

[limits]
ir_drop_pct = 0.5              # partition share of the 3% rail budget

[routing]
top_layer = "M5"

# ---------------------------------------------------------------
#  SRAM power for IR analysis (estimates from the specification)
# ---------------------------------------------------------------
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0, fakeram7_256x32 = 1.5 }

# ---------------------------------------------------------------
#  Clocks
# ---------------------------------------------------------------
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------
#  Outline, fixed at RTL freeze
# ---------------------------------------------------------------
# 130.086 x 126.9 um, from the synthesized netlist at the 54% starting
# utilization
[[goal]]
figure = "die_area_um2"
max    = 16510
