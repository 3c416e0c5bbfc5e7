# ==============================================================
#  knn_engine_shift.sdc   engine top level, scan shift mode
# ==============================================================

set sdc_mode shift
source constraints/knn_engine.sdc
