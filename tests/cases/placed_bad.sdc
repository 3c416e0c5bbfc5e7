# ==============================================================
#  placed_bad.sdc   deliberate test bug: a budget on a missing port
# ==============================================================

source constraints/knn_search.sdc
set_input_delay 100 -clock clk_core [get_ports qry_valid_missing]
