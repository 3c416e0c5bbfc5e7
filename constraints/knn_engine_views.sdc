# ==============================================================
#  knn_engine_views.sdc   engine top level, for its timing views
# ==============================================================

set sdc_views 1
source constraints/knn_engine.sdc
