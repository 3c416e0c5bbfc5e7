# ==============================================================
#  knn_engine_shift.sdc   engine top level, scan shift mode
# ==============================================================

set sdc_mode shift
source constraints/knn_engine.sdc

# ---------------------------------------------------------------
#  Scan enable to clk_reg
# ---------------------------------------------------------------
# scan_en is timed on clk_core, so its paths into the register bridge
# look like crossings and would take the one-period clk_core bound.
# It is a tester input that is set up a whole shift cycle ahead of
# either clock, so it gets one clk_reg period there instead.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
