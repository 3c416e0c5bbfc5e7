# ==============================================================
#  knn_search_power.toml   knn_search sign-off settings for the power checks
# ==============================================================
