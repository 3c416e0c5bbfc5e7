# ==============================================================
#  knn_engine_logic.toml   knn_engine sign-off settings for the logic checks
# ==============================================================
