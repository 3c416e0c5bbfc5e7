# ==============================================================
#  knn_search_power.toml   knn_search sign-off settings for the power checks
# ==============================================================

# The partition has no feed points of its own. It is fed over all of
# its M5 supply pins, where the engine's via stacks land, so the drop
# read here is the partition's own share of the rail budget.
