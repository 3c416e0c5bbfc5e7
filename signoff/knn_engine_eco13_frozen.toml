# ==============================================================
#  knn_engine_eco13_frozen.toml   ECO frozen set and size goals, generated
# ==============================================================

# Written by scripts/eco_frozen.py from the lists of the ECO stage
# (make eco13-frozen). make signoff-release-1.3 compares it with the stage.
[frozen]
start  = "build/knn_engine_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_09109_",
  "_09112_",
  "_09928_",
  "_09976_",
  "_09977_",
  "_09978_",
  "_09979_",
  "_09980_",
  "_09981_",
  "_09982_",
  "_09983_",
  "_09984_",
  "_09985_",
  "_09986_",
  "_09987_",
  "_09988_",
  "_09989_",
  "_09990_",
  "_09991_",
  "_09992_",
  "_09993_",
  "_09994_",
  "_09995_",
  "_09996_",
  "_09997_",
  "_09998_",
  "_09999_",
  "_10000_",
  "_10001_",
  "_10002_",
  "_10003_",
  "_10004_",
  "_10005_",
  "_10006_",
  "_10007_",
]
reason = "the removed cells are the gates and inverters of the release cones of the read data registers, the read data's clock gate and the three forced ports, which the new cones replace"

# No start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 53 cells of the synthesized patch
[[goal]]
figure = "cells_added"
max    = 106

# Only the cells of the except list
[[goal]]
figure = "cells_removed"
max    = 35
