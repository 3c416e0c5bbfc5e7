# ==============================================================
#  knn_engine.limits.toml   engine top level sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 36000                  # twice the top's own 18,000-instance estimate

[limits]
ir_drop_pct = 2.5              # top share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------
#  SRAM power for IR analysis (estimates from the specification)
# ---------------------------------------------------------------
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0 }

# ---------------------------------------------------------------
#  Clocks
# ---------------------------------------------------------------
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 10.0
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
#  Port budgets, functional mode
# ---------------------------------------------------------------
# Ingest and result streams on clk_core. Inputs of both streams
# take the ingest budget and outputs take the result budget.
[[timing.port]]
name      = ["in_*", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.56]

# Register port on clk_reg
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------
#  Outline, fixed at RTL freeze
# ---------------------------------------------------------------
# 644.672 x 131.22 um: four partitions, two channels and the engine
# region in a 5:1 strip
[[goal]]
figure = "die_area_um2"
max    = 84600

# ---------------------------------------------------------------
#  Throughput, from the workload run of the testbench
# ---------------------------------------------------------------
[[goal]]
figure = "bench_build_points_per_cycle"
min    = 0.98

[[goal]]
figure = "bench_stream_points_per_cycle"
min    = 0.98
