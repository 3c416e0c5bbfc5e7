# ==============================================================
#  knn_search_views.sdc   search partition, for its timing views
# ==============================================================

set sdc_views 1
source constraints/knn_search.sdc
