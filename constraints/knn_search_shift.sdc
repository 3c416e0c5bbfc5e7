# ==============================================================
#  knn_search_shift.sdc   search partition, scan shift mode
# ==============================================================

set sdc_mode shift
source constraints/knn_search.sdc
