# ==============================================================
#  knn_engine_power.toml   knn_engine sign-off settings for the power checks
# ==============================================================
