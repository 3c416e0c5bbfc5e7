# ==============================================================
#  knn_search_logic.toml   knn_search sign-off settings for the logic checks
# ==============================================================
