# ==============================================================
#  knn_engine_func.sdc   engine top level, functional mode
# ==============================================================

set sdc_mode func
source constraints/knn_engine.sdc
