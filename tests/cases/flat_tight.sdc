# ==============================================================
#  flat_tight.sdc   functional constraints with margins no layout meets
# ==============================================================

source constraints/knn_engine_func.sdc

# A whole period of uncertainty each way fails setup and hold
set_clock_uncertainty -setup 1250 [get_clocks clk_core]
set_clock_uncertainty -hold  1250 [get_clocks clk_core]
