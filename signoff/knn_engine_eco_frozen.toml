# ==============================================================
#  knn_engine_eco_frozen.toml   ECO frozen set and size goals, generated
# ==============================================================

# Written by scripts/eco_frozen.py from the lists of the ECO stage
# (make eco-frozen). make signoff-release-1.2 compares it with the stage.
[frozen]
start  = "build/knn_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_csr.tile_cycles*",
  "_10008_",
  "_10009_",
  "_10011_",
  "_10012_",
  "_10013_",
  "_10014_",
  "_10015_",
  "_10016_",
  "_10017_",
  "_10018_",
  "_10019_",
  "_10020_",
  "_10021_",
  "_10022_",
  "_10023_",
  "_10024_",
  "_10025_",
  "_10026_",
  "_10027_",
  "_10028_",
  "_10029_",
  "_10030_",
  "_10031_",
  "_10032_",
  "_10033_",
  "_10034_",
  "_10035_",
  "_10036_",
  "_10037_",
  "_10038_",
  "_10039_",
  "_10040_",
  "_10041_",
  "_10042_",
  "_10043_",
  "_10044_",
  "_10045_",
  "_10046_",
  "_10047_",
  "_10048_",
  "_10049_",
  "_10050_",
  "_10051_",
  "load_slew2592",
  "load_slew2659",
  "load_slew2727",
  "load_slew2728",
  "u_csr.access_rdata[16]$_DFF_P__1916",
  "u_csr.access_rdata[17]$_DFF_P__1899",
  "u_csr.access_rdata[18]$_DFF_P__1907",
  "u_csr.access_rdata[19]$_DFF_P__1898",
  "u_csr.access_rdata[20]$_DFF_P__1901",
  "u_csr.access_rdata[21]$_DFF_P__1900",
  "u_csr.access_rdata[22]$_DFF_P__1917",
  "u_csr.access_rdata[23]$_DFF_P__1914",
  "u_csr.access_rdata[24]$_DFF_P__1897",
  "u_csr.access_rdata[25]$_DFF_P__1905",
  "u_csr.access_rdata[26]$_DFF_P__1906",
  "u_csr.access_rdata[27]$_DFF_P__1903",
  "u_csr.access_rdata[28]$_DFF_P__1904",
  "u_csr.access_rdata[29]$_DFF_P__1911",
  "u_csr.access_rdata[30]$_DFF_P__1902",
  "u_csr.access_rdata[31]$_DFF_P__1910",
]
reason = "the TILE_CYCLES flops are new sinks on existing clock leaf nets, and the removed cells are the gates and tie cells of the release cones of u_csr.access_rdata that the new cones replace"

# No start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 307 cells of the synthesized patch
[[goal]]
figure = "cells_added"
max    = 614

# Only the cells of the except list
[[goal]]
figure = "cells_removed"
max    = 63
