# ==============================================================
#  knn_engine_power.toml   engine bump feed points, generated
# ==============================================================

# Written by flow/bump_sources.tcl from the bump settings of
# flow/knn_engine.tcl and the M9 straps of the engine's grid
# (make bump-sources). make signoff compares it with the grid.
# 39 VDD and 39 VSS pads of 16 um in 26 columns of 25 um step,
# rows at y = 40.61, 65.61, 90.61 um. Each pad feeds every strap of its rail
# whose centre lies under it, at points 4 um apart.
[power]
sources.VDD = [
  ["M9",  11.296,  34.61],
  ["M9",  11.296,  38.61],
  ["M9",  11.296,  42.61],
  ["M9",  11.296,  46.61],
  ["M9",  17.546,  34.61],
  ["M9",  17.546,  38.61],
  ["M9",  17.546,  42.61],
  ["M9",  17.546,  46.61],
  ["M9",  11.296,  84.61],
  ["M9",  11.296,  88.61],
  ["M9",  11.296,  92.61],
  ["M9",  11.296,  96.61],
  ["M9",  17.546,  84.61],
  ["M9",  17.546,  88.61],
  ["M9",  17.546,  92.61],
  ["M9",  17.546,  96.61],
  ["M9",  30.046,  59.61],
  ["M9",  30.046,  63.61],
  ["M9",  30.046,  67.61],
  ["M9",  30.046,  71.61],
  ["M9",  36.296,  59.61],
  ["M9",  36.296,  63.61],
  ["M9",  36.296,  67.61],
  ["M9",  36.296,  71.61],
  ["M9",  42.546,  59.61],
  ["M9",  42.546,  63.61],
  ["M9",  42.546,  67.61],
  ["M9",  42.546,  71.61],
  ["M9",  55.046,  34.61],
  ["M9",  55.046,  38.61],
  ["M9",  55.046,  42.61],
  ["M9",  55.046,  46.61],
  ["M9",  61.296,  34.61],
  ["M9",  61.296,  38.61],
  ["M9",  61.296,  42.61],
  ["M9",  61.296,  46.61],
  ["M9",  67.546,  34.61],
  ["M9",  67.546,  38.61],
  ["M9",  67.546,  42.61],
  ["M9",  67.546,  46.61],
  ["M9",  55.046,  84.61],
  ["M9",  55.046,  88.61],
  ["M9",  55.046,  92.61],
  ["M9",  55.046,  96.61],
  ["M9",  61.296,  84.61],
  ["M9",  61.296,  88.61],
  ["M9",  61.296,  92.61],
  ["M9",  61.296,  96.61],
  ["M9",  67.546,  84.61],
  ["M9",  67.546,  88.61],
  ["M9",  67.546,  92.61],
  ["M9",  67.546,  96.61],
  ["M9",  80.046,  59.61],
  ["M9",  80.046,  63.61],
  ["M9",  80.046,  67.61],
  ["M9",  80.046,  71.61],
  ["M9",  86.296,  59.61],
  ["M9",  86.296,  63.61],
  ["M9",  86.296,  67.61],
  ["M9",  86.296,  71.61],
  ["M9",  92.546,  59.61],
  ["M9",  92.546,  63.61],
  ["M9",  92.546,  67.61],
  ["M9",  92.546,  71.61],
  ["M9", 105.046,  34.61],
  ["M9", 105.046,  38.61],
  ["M9", 105.046,  42.61],
  ["M9", 105.046,  46.61],
  ["M9", 111.296,  34.61],
  ["M9", 111.296,  38.61],
  ["M9", 111.296,  42.61],
  ["M9", 111.296,  46.61],
  ["M9", 117.546,  34.61],
  ["M9", 117.546,  38.61],
  ["M9", 117.546,  42.61],
  ["M9", 117.546,  46.61],
  ["M9", 105.046,  84.61],
  ["M9", 105.046,  88.61],
  ["M9", 105.046,  92.61],
  ["M9", 105.046,  96.61],
  ["M9", 111.296,  84.61],
  ["M9", 111.296,  88.61],
  ["M9", 111.296,  92.61],
  ["M9", 111.296,  96.61],
  ["M9", 117.546,  84.61],
  ["M9", 117.546,  88.61],
  ["M9", 117.546,  92.61],
  ["M9", 117.546,  96.61],
  ["M9", 130.046,  59.61],
  ["M9", 130.046,  63.61],
  ["M9", 130.046,  67.61],
  ["M9", 130.046,  71.61],
  ["M9", 136.296,  59.61],
  ["M9", 136.296,  63.61],
  ["M9", 136.296,  67.61],
  ["M9", 136.296,  71.61],
  ["M9", 142.546,  59.61],
  ["M9", 142.546,  63.61],
  ["M9", 142.546,  67.61],
  ["M9", 142.546,  71.61],
  ["M9", 155.046,  34.61],
  ["M9", 155.046,  38.61],
  ["M9", 155.046,  42.61],
  ["M9", 155.046,  46.61],
  ["M9", 161.296,  34.61],
  ["M9", 161.296,  38.61],
  ["M9", 161.296,  42.61],
  ["M9", 161.296,  46.61],
  ["M9", 167.546,  34.61],
  ["M9", 167.546,  38.61],
  ["M9", 167.546,  42.61],
  ["M9", 167.546,  46.61],
  ["M9", 155.046,  84.61],
  ["M9", 155.046,  88.61],
  ["M9", 155.046,  92.61],
  ["M9", 155.046,  96.61],
  ["M9", 161.296,  84.61],
  ["M9", 161.296,  88.61],
  ["M9", 161.296,  92.61],
  ["M9", 161.296,  96.61],
  ["M9", 167.546,  84.61],
  ["M9", 167.546,  88.61],
  ["M9", 167.546,  92.61],
  ["M9", 167.546,  96.61],
  ["M9", 180.046,  59.61],
  ["M9", 180.046,  63.61],
  ["M9", 180.046,  67.61],
  ["M9", 180.046,  71.61],
  ["M9", 186.296,  59.61],
  ["M9", 186.296,  63.61],
  ["M9", 186.296,  67.61],
  ["M9", 186.296,  71.61],
  ["M9", 192.546,  59.61],
  ["M9", 192.546,  63.61],
  ["M9", 192.546,  67.61],
  ["M9", 192.546,  71.61],
  ["M9", 205.046,  34.61],
  ["M9", 205.046,  38.61],
  ["M9", 205.046,  42.61],
  ["M9", 205.046,  46.61],
  ["M9", 211.296,  34.61],
  ["M9", 211.296,  38.61],
  ["M9", 211.296,  42.61],
  ["M9", 211.296,  46.61],
  ["M9", 217.546,  34.61],
  ["M9", 217.546,  38.61],
  ["M9", 217.546,  42.61],
  ["M9", 217.546,  46.61],
  ["M9", 205.046,  84.61],
  ["M9", 205.046,  88.61],
  ["M9", 205.046,  92.61],
  ["M9", 205.046,  96.61],
  ["M9", 211.296,  84.61],
  ["M9", 211.296,  88.61],
  ["M9", 211.296,  92.61],
  ["M9", 211.296,  96.61],
  ["M9", 217.546,  84.61],
  ["M9", 217.546,  88.61],
  ["M9", 217.546,  92.61],
  ["M9", 217.546,  96.61],
  ["M9", 230.046,  59.61],
  ["M9", 230.046,  63.61],
  ["M9", 230.046,  67.61],
  ["M9", 230.046,  71.61],
  ["M9", 236.296,  59.61],
  ["M9", 236.296,  63.61],
  ["M9", 236.296,  67.61],
  ["M9", 236.296,  71.61],
  ["M9", 242.546,  59.61],
  ["M9", 242.546,  63.61],
  ["M9", 242.546,  67.61],
  ["M9", 242.546,  71.61],
  ["M9", 255.046,  34.61],
  ["M9", 255.046,  38.61],
  ["M9", 255.046,  42.61],
  ["M9", 255.046,  46.61],
  ["M9", 261.296,  34.61],
  ["M9", 261.296,  38.61],
  ["M9", 261.296,  42.61],
  ["M9", 261.296,  46.61],
  ["M9", 267.546,  34.61],
  ["M9", 267.546,  38.61],
  ["M9", 267.546,  42.61],
  ["M9", 267.546,  46.61],
  ["M9", 255.046,  84.61],
  ["M9", 255.046,  88.61],
  ["M9", 255.046,  92.61],
  ["M9", 255.046,  96.61],
  ["M9", 261.296,  84.61],
  ["M9", 261.296,  88.61],
  ["M9", 261.296,  92.61],
  ["M9", 261.296,  96.61],
  ["M9", 267.546,  84.61],
  ["M9", 267.546,  88.61],
  ["M9", 267.546,  92.61],
  ["M9", 267.546,  96.61],
  ["M9", 280.046,  59.61],
  ["M9", 280.046,  63.61],
  ["M9", 280.046,  67.61],
  ["M9", 280.046,  71.61],
  ["M9", 286.296,  59.61],
  ["M9", 286.296,  63.61],
  ["M9", 286.296,  67.61],
  ["M9", 286.296,  71.61],
  ["M9", 292.546,  59.61],
  ["M9", 292.546,  63.61],
  ["M9", 292.546,  67.61],
  ["M9", 292.546,  71.61],
  ["M9", 305.046,  34.61],
  ["M9", 305.046,  38.61],
  ["M9", 305.046,  42.61],
  ["M9", 305.046,  46.61],
  ["M9", 311.296,  34.61],
  ["M9", 311.296,  38.61],
  ["M9", 311.296,  42.61],
  ["M9", 311.296,  46.61],
  ["M9", 317.546,  34.61],
  ["M9", 317.546,  38.61],
  ["M9", 317.546,  42.61],
  ["M9", 317.546,  46.61],
  ["M9", 305.046,  84.61],
  ["M9", 305.046,  88.61],
  ["M9", 305.046,  92.61],
  ["M9", 305.046,  96.61],
  ["M9", 311.296,  84.61],
  ["M9", 311.296,  88.61],
  ["M9", 311.296,  92.61],
  ["M9", 311.296,  96.61],
  ["M9", 317.546,  84.61],
  ["M9", 317.546,  88.61],
  ["M9", 317.546,  92.61],
  ["M9", 317.546,  96.61],
  ["M9", 330.046,  59.61],
  ["M9", 330.046,  63.61],
  ["M9", 330.046,  67.61],
  ["M9", 330.046,  71.61],
  ["M9", 336.296,  59.61],
  ["M9", 336.296,  63.61],
  ["M9", 336.296,  67.61],
  ["M9", 336.296,  71.61],
  ["M9", 342.546,  59.61],
  ["M9", 342.546,  63.61],
  ["M9", 342.546,  67.61],
  ["M9", 342.546,  71.61],
  ["M9", 355.046,  34.61],
  ["M9", 355.046,  38.61],
  ["M9", 355.046,  42.61],
  ["M9", 355.046,  46.61],
  ["M9", 361.296,  34.61],
  ["M9", 361.296,  38.61],
  ["M9", 361.296,  42.61],
  ["M9", 361.296,  46.61],
  ["M9", 367.546,  34.61],
  ["M9", 367.546,  38.61],
  ["M9", 367.546,  42.61],
  ["M9", 367.546,  46.61],
  ["M9", 355.046,  84.61],
  ["M9", 355.046,  88.61],
  ["M9", 355.046,  92.61],
  ["M9", 355.046,  96.61],
  ["M9", 361.296,  84.61],
  ["M9", 361.296,  88.61],
  ["M9", 361.296,  92.61],
  ["M9", 361.296,  96.61],
  ["M9", 367.546,  84.61],
  ["M9", 367.546,  88.61],
  ["M9", 367.546,  92.61],
  ["M9", 367.546,  96.61],
  ["M9", 380.046,  59.61],
  ["M9", 380.046,  63.61],
  ["M9", 380.046,  67.61],
  ["M9", 380.046,  71.61],
  ["M9", 386.296,  59.61],
  ["M9", 386.296,  63.61],
  ["M9", 386.296,  67.61],
  ["M9", 386.296,  71.61],
  ["M9", 392.546,  59.61],
  ["M9", 392.546,  63.61],
  ["M9", 392.546,  67.61],
  ["M9", 392.546,  71.61],
  ["M9", 405.046,  34.61],
  ["M9", 405.046,  38.61],
  ["M9", 405.046,  42.61],
  ["M9", 405.046,  46.61],
  ["M9", 411.296,  34.61],
  ["M9", 411.296,  38.61],
  ["M9", 411.296,  42.61],
  ["M9", 411.296,  46.61],
  ["M9", 417.546,  34.61],
  ["M9", 417.546,  38.61],
  ["M9", 417.546,  42.61],
  ["M9", 417.546,  46.61],
  ["M9", 405.046,  84.61],
  ["M9", 405.046,  88.61],
  ["M9", 405.046,  92.61],
  ["M9", 405.046,  96.61],
  ["M9", 411.296,  84.61],
  ["M9", 411.296,  88.61],
  ["M9", 411.296,  92.61],
  ["M9", 411.296,  96.61],
  ["M9", 417.546,  84.61],
  ["M9", 417.546,  88.61],
  ["M9", 417.546,  92.61],
  ["M9", 417.546,  96.61],
  ["M9", 430.046,  59.61],
  ["M9", 430.046,  63.61],
  ["M9", 430.046,  67.61],
  ["M9", 430.046,  71.61],
  ["M9", 436.296,  59.61],
  ["M9", 436.296,  63.61],
  ["M9", 436.296,  67.61],
  ["M9", 436.296,  71.61],
  ["M9", 442.546,  59.61],
  ["M9", 442.546,  63.61],
  ["M9", 442.546,  67.61],
  ["M9", 442.546,  71.61],
  ["M9", 455.046,  34.61],
  ["M9", 455.046,  38.61],
  ["M9", 455.046,  42.61],
  ["M9", 455.046,  46.61],
  ["M9", 461.296,  34.61],
  ["M9", 461.296,  38.61],
  ["M9", 461.296,  42.61],
  ["M9", 461.296,  46.61],
  ["M9", 467.546,  34.61],
  ["M9", 467.546,  38.61],
  ["M9", 467.546,  42.61],
  ["M9", 467.546,  46.61],
  ["M9", 455.046,  84.61],
  ["M9", 455.046,  88.61],
  ["M9", 455.046,  92.61],
  ["M9", 455.046,  96.61],
  ["M9", 461.296,  84.61],
  ["M9", 461.296,  88.61],
  ["M9", 461.296,  92.61],
  ["M9", 461.296,  96.61],
  ["M9", 467.546,  84.61],
  ["M9", 467.546,  88.61],
  ["M9", 467.546,  92.61],
  ["M9", 467.546,  96.61],
  ["M9", 480.046,  59.61],
  ["M9", 480.046,  63.61],
  ["M9", 480.046,  67.61],
  ["M9", 480.046,  71.61],
  ["M9", 486.296,  59.61],
  ["M9", 486.296,  63.61],
  ["M9", 486.296,  67.61],
  ["M9", 486.296,  71.61],
  ["M9", 492.546,  59.61],
  ["M9", 492.546,  63.61],
  ["M9", 492.546,  67.61],
  ["M9", 492.546,  71.61],
  ["M9", 505.046,  34.61],
  ["M9", 505.046,  38.61],
  ["M9", 505.046,  42.61],
  ["M9", 505.046,  46.61],
  ["M9", 511.296,  34.61],
  ["M9", 511.296,  38.61],
  ["M9", 511.296,  42.61],
  ["M9", 511.296,  46.61],
  ["M9", 517.546,  34.61],
  ["M9", 517.546,  38.61],
  ["M9", 517.546,  42.61],
  ["M9", 517.546,  46.61],
  ["M9", 505.046,  84.61],
  ["M9", 505.046,  88.61],
  ["M9", 505.046,  92.61],
  ["M9", 505.046,  96.61],
  ["M9", 511.296,  84.61],
  ["M9", 511.296,  88.61],
  ["M9", 511.296,  92.61],
  ["M9", 511.296,  96.61],
  ["M9", 517.546,  84.61],
  ["M9", 517.546,  88.61],
  ["M9", 517.546,  92.61],
  ["M9", 517.546,  96.61],
  ["M9", 530.046,  59.61],
  ["M9", 530.046,  63.61],
  ["M9", 530.046,  67.61],
  ["M9", 530.046,  71.61],
  ["M9", 536.296,  59.61],
  ["M9", 536.296,  63.61],
  ["M9", 536.296,  67.61],
  ["M9", 536.296,  71.61],
  ["M9", 542.546,  59.61],
  ["M9", 542.546,  63.61],
  ["M9", 542.546,  67.61],
  ["M9", 542.546,  71.61],
  ["M9", 555.046,  34.61],
  ["M9", 555.046,  38.61],
  ["M9", 555.046,  42.61],
  ["M9", 555.046,  46.61],
  ["M9", 561.296,  34.61],
  ["M9", 561.296,  38.61],
  ["M9", 561.296,  42.61],
  ["M9", 561.296,  46.61],
  ["M9", 567.546,  34.61],
  ["M9", 567.546,  38.61],
  ["M9", 567.546,  42.61],
  ["M9", 567.546,  46.61],
  ["M9", 555.046,  84.61],
  ["M9", 555.046,  88.61],
  ["M9", 555.046,  92.61],
  ["M9", 555.046,  96.61],
  ["M9", 561.296,  84.61],
  ["M9", 561.296,  88.61],
  ["M9", 561.296,  92.61],
  ["M9", 561.296,  96.61],
  ["M9", 567.546,  84.61],
  ["M9", 567.546,  88.61],
  ["M9", 567.546,  92.61],
  ["M9", 567.546,  96.61],
  ["M9", 580.046,  59.61],
  ["M9", 580.046,  63.61],
  ["M9", 580.046,  67.61],
  ["M9", 580.046,  71.61],
  ["M9", 586.296,  59.61],
  ["M9", 586.296,  63.61],
  ["M9", 586.296,  67.61],
  ["M9", 586.296,  71.61],
  ["M9", 592.546,  59.61],
  ["M9", 592.546,  63.61],
  ["M9", 592.546,  67.61],
  ["M9", 592.546,  71.61],
  ["M9", 605.046,  34.61],
  ["M9", 605.046,  38.61],
  ["M9", 605.046,  42.61],
  ["M9", 605.046,  46.61],
  ["M9", 611.296,  34.61],
  ["M9", 611.296,  38.61],
  ["M9", 611.296,  42.61],
  ["M9", 611.296,  46.61],
  ["M9", 617.546,  34.61],
  ["M9", 617.546,  38.61],
  ["M9", 617.546,  42.61],
  ["M9", 617.546,  46.61],
  ["M9", 605.046,  84.61],
  ["M9", 605.046,  88.61],
  ["M9", 605.046,  92.61],
  ["M9", 605.046,  96.61],
  ["M9", 611.296,  84.61],
  ["M9", 611.296,  88.61],
  ["M9", 611.296,  92.61],
  ["M9", 611.296,  96.61],
  ["M9", 617.546,  84.61],
  ["M9", 617.546,  88.61],
  ["M9", 617.546,  92.61],
  ["M9", 617.546,  96.61],
  ["M9", 630.046,  59.61],
  ["M9", 630.046,  63.61],
  ["M9", 630.046,  67.61],
  ["M9", 630.046,  71.61],
  ["M9", 636.296,  59.61],
  ["M9", 636.296,  63.61],
  ["M9", 636.296,  67.61],
  ["M9", 636.296,  71.61],
]
sources.VSS = [
  ["M9",   8.376,  59.61],
  ["M9",   8.376,  63.61],
  ["M9",   8.376,  67.61],
  ["M9",   8.376,  71.61],
  ["M9",  14.626,  59.61],
  ["M9",  14.626,  63.61],
  ["M9",  14.626,  67.61],
  ["M9",  14.626,  71.61],
  ["M9",  27.126,  34.61],
  ["M9",  27.126,  38.61],
  ["M9",  27.126,  42.61],
  ["M9",  27.126,  46.61],
  ["M9",  33.376,  34.61],
  ["M9",  33.376,  38.61],
  ["M9",  33.376,  42.61],
  ["M9",  33.376,  46.61],
  ["M9",  39.626,  34.61],
  ["M9",  39.626,  38.61],
  ["M9",  39.626,  42.61],
  ["M9",  39.626,  46.61],
  ["M9",  27.126,  84.61],
  ["M9",  27.126,  88.61],
  ["M9",  27.126,  92.61],
  ["M9",  27.126,  96.61],
  ["M9",  33.376,  84.61],
  ["M9",  33.376,  88.61],
  ["M9",  33.376,  92.61],
  ["M9",  33.376,  96.61],
  ["M9",  39.626,  84.61],
  ["M9",  39.626,  88.61],
  ["M9",  39.626,  92.61],
  ["M9",  39.626,  96.61],
  ["M9",  52.126,  59.61],
  ["M9",  52.126,  63.61],
  ["M9",  52.126,  67.61],
  ["M9",  52.126,  71.61],
  ["M9",  58.376,  59.61],
  ["M9",  58.376,  63.61],
  ["M9",  58.376,  67.61],
  ["M9",  58.376,  71.61],
  ["M9",  64.626,  59.61],
  ["M9",  64.626,  63.61],
  ["M9",  64.626,  67.61],
  ["M9",  64.626,  71.61],
  ["M9",  77.126,  34.61],
  ["M9",  77.126,  38.61],
  ["M9",  77.126,  42.61],
  ["M9",  77.126,  46.61],
  ["M9",  83.376,  34.61],
  ["M9",  83.376,  38.61],
  ["M9",  83.376,  42.61],
  ["M9",  83.376,  46.61],
  ["M9",  89.626,  34.61],
  ["M9",  89.626,  38.61],
  ["M9",  89.626,  42.61],
  ["M9",  89.626,  46.61],
  ["M9",  77.126,  84.61],
  ["M9",  77.126,  88.61],
  ["M9",  77.126,  92.61],
  ["M9",  77.126,  96.61],
  ["M9",  83.376,  84.61],
  ["M9",  83.376,  88.61],
  ["M9",  83.376,  92.61],
  ["M9",  83.376,  96.61],
  ["M9",  89.626,  84.61],
  ["M9",  89.626,  88.61],
  ["M9",  89.626,  92.61],
  ["M9",  89.626,  96.61],
  ["M9", 102.126,  59.61],
  ["M9", 102.126,  63.61],
  ["M9", 102.126,  67.61],
  ["M9", 102.126,  71.61],
  ["M9", 108.376,  59.61],
  ["M9", 108.376,  63.61],
  ["M9", 108.376,  67.61],
  ["M9", 108.376,  71.61],
  ["M9", 114.626,  59.61],
  ["M9", 114.626,  63.61],
  ["M9", 114.626,  67.61],
  ["M9", 114.626,  71.61],
  ["M9", 127.126,  34.61],
  ["M9", 127.126,  38.61],
  ["M9", 127.126,  42.61],
  ["M9", 127.126,  46.61],
  ["M9", 133.376,  34.61],
  ["M9", 133.376,  38.61],
  ["M9", 133.376,  42.61],
  ["M9", 133.376,  46.61],
  ["M9", 139.626,  34.61],
  ["M9", 139.626,  38.61],
  ["M9", 139.626,  42.61],
  ["M9", 139.626,  46.61],
  ["M9", 127.126,  84.61],
  ["M9", 127.126,  88.61],
  ["M9", 127.126,  92.61],
  ["M9", 127.126,  96.61],
  ["M9", 133.376,  84.61],
  ["M9", 133.376,  88.61],
  ["M9", 133.376,  92.61],
  ["M9", 133.376,  96.61],
  ["M9", 139.626,  84.61],
  ["M9", 139.626,  88.61],
  ["M9", 139.626,  92.61],
  ["M9", 139.626,  96.61],
  ["M9", 152.126,  59.61],
  ["M9", 152.126,  63.61],
  ["M9", 152.126,  67.61],
  ["M9", 152.126,  71.61],
  ["M9", 158.376,  59.61],
  ["M9", 158.376,  63.61],
  ["M9", 158.376,  67.61],
  ["M9", 158.376,  71.61],
  ["M9", 164.626,  59.61],
  ["M9", 164.626,  63.61],
  ["M9", 164.626,  67.61],
  ["M9", 164.626,  71.61],
  ["M9", 177.126,  34.61],
  ["M9", 177.126,  38.61],
  ["M9", 177.126,  42.61],
  ["M9", 177.126,  46.61],
  ["M9", 183.376,  34.61],
  ["M9", 183.376,  38.61],
  ["M9", 183.376,  42.61],
  ["M9", 183.376,  46.61],
  ["M9", 189.626,  34.61],
  ["M9", 189.626,  38.61],
  ["M9", 189.626,  42.61],
  ["M9", 189.626,  46.61],
  ["M9", 177.126,  84.61],
  ["M9", 177.126,  88.61],
  ["M9", 177.126,  92.61],
  ["M9", 177.126,  96.61],
  ["M9", 183.376,  84.61],
  ["M9", 183.376,  88.61],
  ["M9", 183.376,  92.61],
  ["M9", 183.376,  96.61],
  ["M9", 189.626,  84.61],
  ["M9", 189.626,  88.61],
  ["M9", 189.626,  92.61],
  ["M9", 189.626,  96.61],
  ["M9", 202.126,  59.61],
  ["M9", 202.126,  63.61],
  ["M9", 202.126,  67.61],
  ["M9", 202.126,  71.61],
  ["M9", 208.376,  59.61],
  ["M9", 208.376,  63.61],
  ["M9", 208.376,  67.61],
  ["M9", 208.376,  71.61],
  ["M9", 214.626,  59.61],
  ["M9", 214.626,  63.61],
  ["M9", 214.626,  67.61],
  ["M9", 214.626,  71.61],
  ["M9", 227.126,  34.61],
  ["M9", 227.126,  38.61],
  ["M9", 227.126,  42.61],
  ["M9", 227.126,  46.61],
  ["M9", 233.376,  34.61],
  ["M9", 233.376,  38.61],
  ["M9", 233.376,  42.61],
  ["M9", 233.376,  46.61],
  ["M9", 239.626,  34.61],
  ["M9", 239.626,  38.61],
  ["M9", 239.626,  42.61],
  ["M9", 239.626,  46.61],
  ["M9", 227.126,  84.61],
  ["M9", 227.126,  88.61],
  ["M9", 227.126,  92.61],
  ["M9", 227.126,  96.61],
  ["M9", 233.376,  84.61],
  ["M9", 233.376,  88.61],
  ["M9", 233.376,  92.61],
  ["M9", 233.376,  96.61],
  ["M9", 239.626,  84.61],
  ["M9", 239.626,  88.61],
  ["M9", 239.626,  92.61],
  ["M9", 239.626,  96.61],
  ["M9", 252.126,  59.61],
  ["M9", 252.126,  63.61],
  ["M9", 252.126,  67.61],
  ["M9", 252.126,  71.61],
  ["M9", 258.376,  59.61],
  ["M9", 258.376,  63.61],
  ["M9", 258.376,  67.61],
  ["M9", 258.376,  71.61],
  ["M9", 264.626,  59.61],
  ["M9", 264.626,  63.61],
  ["M9", 264.626,  67.61],
  ["M9", 264.626,  71.61],
  ["M9", 277.126,  34.61],
  ["M9", 277.126,  38.61],
  ["M9", 277.126,  42.61],
  ["M9", 277.126,  46.61],
  ["M9", 283.376,  34.61],
  ["M9", 283.376,  38.61],
  ["M9", 283.376,  42.61],
  ["M9", 283.376,  46.61],
  ["M9", 289.626,  34.61],
  ["M9", 289.626,  38.61],
  ["M9", 289.626,  42.61],
  ["M9", 289.626,  46.61],
  ["M9", 277.126,  84.61],
  ["M9", 277.126,  88.61],
  ["M9", 277.126,  92.61],
  ["M9", 277.126,  96.61],
  ["M9", 283.376,  84.61],
  ["M9", 283.376,  88.61],
  ["M9", 283.376,  92.61],
  ["M9", 283.376,  96.61],
  ["M9", 289.626,  84.61],
  ["M9", 289.626,  88.61],
  ["M9", 289.626,  92.61],
  ["M9", 289.626,  96.61],
  ["M9", 302.126,  59.61],
  ["M9", 302.126,  63.61],
  ["M9", 302.126,  67.61],
  ["M9", 302.126,  71.61],
  ["M9", 308.376,  59.61],
  ["M9", 308.376,  63.61],
  ["M9", 308.376,  67.61],
  ["M9", 308.376,  71.61],
  ["M9", 314.626,  59.61],
  ["M9", 314.626,  63.61],
  ["M9", 314.626,  67.61],
  ["M9", 314.626,  71.61],
  ["M9", 327.126,  34.61],
  ["M9", 327.126,  38.61],
  ["M9", 327.126,  42.61],
  ["M9", 327.126,  46.61],
  ["M9", 333.376,  34.61],
  ["M9", 333.376,  38.61],
  ["M9", 333.376,  42.61],
  ["M9", 333.376,  46.61],
  ["M9", 339.626,  34.61],
  ["M9", 339.626,  38.61],
  ["M9", 339.626,  42.61],
  ["M9", 339.626,  46.61],
  ["M9", 327.126,  84.61],
  ["M9", 327.126,  88.61],
  ["M9", 327.126,  92.61],
  ["M9", 327.126,  96.61],
  ["M9", 333.376,  84.61],
  ["M9", 333.376,  88.61],
  ["M9", 333.376,  92.61],
  ["M9", 333.376,  96.61],
  ["M9", 339.626,  84.61],
  ["M9", 339.626,  88.61],
  ["M9", 339.626,  92.61],
  ["M9", 339.626,  96.61],
  ["M9", 352.126,  59.61],
  ["M9", 352.126,  63.61],
  ["M9", 352.126,  67.61],
  ["M9", 352.126,  71.61],
  ["M9", 358.376,  59.61],
  ["M9", 358.376,  63.61],
  ["M9", 358.376,  67.61],
  ["M9", 358.376,  71.61],
  ["M9", 364.626,  59.61],
  ["M9", 364.626,  63.61],
  ["M9", 364.626,  67.61],
  ["M9", 364.626,  71.61],
  ["M9", 377.126,  34.61],
  ["M9", 377.126,  38.61],
  ["M9", 377.126,  42.61],
  ["M9", 377.126,  46.61],
  ["M9", 383.376,  34.61],
  ["M9", 383.376,  38.61],
  ["M9", 383.376,  42.61],
  ["M9", 383.376,  46.61],
  ["M9", 389.626,  34.61],
  ["M9", 389.626,  38.61],
  ["M9", 389.626,  42.61],
  ["M9", 389.626,  46.61],
  ["M9", 377.126,  84.61],
  ["M9", 377.126,  88.61],
  ["M9", 377.126,  92.61],
  ["M9", 377.126,  96.61],
  ["M9", 383.376,  84.61],
  ["M9", 383.376,  88.61],
  ["M9", 383.376,  92.61],
  ["M9", 383.376,  96.61],
  ["M9", 389.626,  84.61],
  ["M9", 389.626,  88.61],
  ["M9", 389.626,  92.61],
  ["M9", 389.626,  96.61],
  ["M9", 402.126,  59.61],
  ["M9", 402.126,  63.61],
  ["M9", 402.126,  67.61],
  ["M9", 402.126,  71.61],
  ["M9", 408.376,  59.61],
  ["M9", 408.376,  63.61],
  ["M9", 408.376,  67.61],
  ["M9", 408.376,  71.61],
  ["M9", 414.626,  59.61],
  ["M9", 414.626,  63.61],
  ["M9", 414.626,  67.61],
  ["M9", 414.626,  71.61],
  ["M9", 427.126,  34.61],
  ["M9", 427.126,  38.61],
  ["M9", 427.126,  42.61],
  ["M9", 427.126,  46.61],
  ["M9", 433.376,  34.61],
  ["M9", 433.376,  38.61],
  ["M9", 433.376,  42.61],
  ["M9", 433.376,  46.61],
  ["M9", 439.626,  34.61],
  ["M9", 439.626,  38.61],
  ["M9", 439.626,  42.61],
  ["M9", 439.626,  46.61],
  ["M9", 427.126,  84.61],
  ["M9", 427.126,  88.61],
  ["M9", 427.126,  92.61],
  ["M9", 427.126,  96.61],
  ["M9", 433.376,  84.61],
  ["M9", 433.376,  88.61],
  ["M9", 433.376,  92.61],
  ["M9", 433.376,  96.61],
  ["M9", 439.626,  84.61],
  ["M9", 439.626,  88.61],
  ["M9", 439.626,  92.61],
  ["M9", 439.626,  96.61],
  ["M9", 452.126,  59.61],
  ["M9", 452.126,  63.61],
  ["M9", 452.126,  67.61],
  ["M9", 452.126,  71.61],
  ["M9", 458.376,  59.61],
  ["M9", 458.376,  63.61],
  ["M9", 458.376,  67.61],
  ["M9", 458.376,  71.61],
  ["M9", 464.626,  59.61],
  ["M9", 464.626,  63.61],
  ["M9", 464.626,  67.61],
  ["M9", 464.626,  71.61],
  ["M9", 477.126,  34.61],
  ["M9", 477.126,  38.61],
  ["M9", 477.126,  42.61],
  ["M9", 477.126,  46.61],
  ["M9", 483.376,  34.61],
  ["M9", 483.376,  38.61],
  ["M9", 483.376,  42.61],
  ["M9", 483.376,  46.61],
  ["M9", 489.626,  34.61],
  ["M9", 489.626,  38.61],
  ["M9", 489.626,  42.61],
  ["M9", 489.626,  46.61],
  ["M9", 477.126,  84.61],
  ["M9", 477.126,  88.61],
  ["M9", 477.126,  92.61],
  ["M9", 477.126,  96.61],
  ["M9", 483.376,  84.61],
  ["M9", 483.376,  88.61],
  ["M9", 483.376,  92.61],
  ["M9", 483.376,  96.61],
  ["M9", 489.626,  84.61],
  ["M9", 489.626,  88.61],
  ["M9", 489.626,  92.61],
  ["M9", 489.626,  96.61],
  ["M9", 502.126,  59.61],
  ["M9", 502.126,  63.61],
  ["M9", 502.126,  67.61],
  ["M9", 502.126,  71.61],
  ["M9", 508.376,  59.61],
  ["M9", 508.376,  63.61],
  ["M9", 508.376,  67.61],
  ["M9", 508.376,  71.61],
  ["M9", 514.626,  59.61],
  ["M9", 514.626,  63.61],
  ["M9", 514.626,  67.61],
  ["M9", 514.626,  71.61],
  ["M9", 527.126,  34.61],
  ["M9", 527.126,  38.61],
  ["M9", 527.126,  42.61],
  ["M9", 527.126,  46.61],
  ["M9", 533.376,  34.61],
  ["M9", 533.376,  38.61],
  ["M9", 533.376,  42.61],
  ["M9", 533.376,  46.61],
  ["M9", 539.626,  34.61],
  ["M9", 539.626,  38.61],
  ["M9", 539.626,  42.61],
  ["M9", 539.626,  46.61],
  ["M9", 527.126,  84.61],
  ["M9", 527.126,  88.61],
  ["M9", 527.126,  92.61],
  ["M9", 527.126,  96.61],
  ["M9", 533.376,  84.61],
  ["M9", 533.376,  88.61],
  ["M9", 533.376,  92.61],
  ["M9", 533.376,  96.61],
  ["M9", 539.626,  84.61],
  ["M9", 539.626,  88.61],
  ["M9", 539.626,  92.61],
  ["M9", 539.626,  96.61],
  ["M9", 552.126,  59.61],
  ["M9", 552.126,  63.61],
  ["M9", 552.126,  67.61],
  ["M9", 552.126,  71.61],
  ["M9", 558.376,  59.61],
  ["M9", 558.376,  63.61],
  ["M9", 558.376,  67.61],
  ["M9", 558.376,  71.61],
  ["M9", 564.626,  59.61],
  ["M9", 564.626,  63.61],
  ["M9", 564.626,  67.61],
  ["M9", 564.626,  71.61],
  ["M9", 577.126,  34.61],
  ["M9", 577.126,  38.61],
  ["M9", 577.126,  42.61],
  ["M9", 577.126,  46.61],
  ["M9", 583.376,  34.61],
  ["M9", 583.376,  38.61],
  ["M9", 583.376,  42.61],
  ["M9", 583.376,  46.61],
  ["M9", 589.626,  34.61],
  ["M9", 589.626,  38.61],
  ["M9", 589.626,  42.61],
  ["M9", 589.626,  46.61],
  ["M9", 577.126,  84.61],
  ["M9", 577.126,  88.61],
  ["M9", 577.126,  92.61],
  ["M9", 577.126,  96.61],
  ["M9", 583.376,  84.61],
  ["M9", 583.376,  88.61],
  ["M9", 583.376,  92.61],
  ["M9", 583.376,  96.61],
  ["M9", 589.626,  84.61],
  ["M9", 589.626,  88.61],
  ["M9", 589.626,  92.61],
  ["M9", 589.626,  96.61],
  ["M9", 602.126,  59.61],
  ["M9", 602.126,  63.61],
  ["M9", 602.126,  67.61],
  ["M9", 602.126,  71.61],
  ["M9", 608.376,  59.61],
  ["M9", 608.376,  63.61],
  ["M9", 608.376,  67.61],
  ["M9", 608.376,  71.61],
  ["M9", 614.626,  59.61],
  ["M9", 614.626,  63.61],
  ["M9", 614.626,  67.61],
  ["M9", 614.626,  71.61],
  ["M9", 627.126,  34.61],
  ["M9", 627.126,  38.61],
  ["M9", 627.126,  42.61],
  ["M9", 627.126,  46.61],
  ["M9", 633.376,  34.61],
  ["M9", 633.376,  38.61],
  ["M9", 633.376,  42.61],
  ["M9", 633.376,  46.61],
  ["M9", 639.626,  34.61],
  ["M9", 639.626,  38.61],
  ["M9", 639.626,  42.61],
  ["M9", 639.626,  46.61],
  ["M9", 627.126,  84.61],
  ["M9", 627.126,  88.61],
  ["M9", 627.126,  92.61],
  ["M9", 627.126,  96.61],
  ["M9", 633.376,  84.61],
  ["M9", 633.376,  88.61],
  ["M9", 633.376,  92.61],
  ["M9", 633.376,  96.61],
  ["M9", 639.626,  84.61],
  ["M9", 639.626,  88.61],
  ["M9", 639.626,  92.61],
  ["M9", 639.626,  96.61],
]
