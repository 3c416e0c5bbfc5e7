# ==============================================================
#  knn_search_func.sdc   search partition, functional mode
# ==============================================================

set sdc_mode func
source constraints/knn_search.sdc
