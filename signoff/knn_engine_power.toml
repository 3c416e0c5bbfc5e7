# ==============================================================
#  knn_engine_power.toml   knn_engine sign-off settings for the power checks
# ==============================================================

# ---------------------------------------------------------------
#  Bumps
# ---------------------------------------------------------------
# Each rail has thirteen 16 um bumps every 50 um in two rows, at
# y = 40.61 and 90.61 um. VDD starts at x = 9.836 um and VSS at
# 34.836 um, so that the 26 columns stand symmetric about the middle
# of the strip. A bump is modelled by four feed points along each M9
# strap of its rail whose centre lies under it.
[power]
sources.VDD = [
  ["M9",  11.296,  34.61], ["M9",  11.296,  38.61], ["M9",  11.296,  42.61], ["M9",  11.296,  46.61],
  ["M9",  17.546,  34.61], ["M9",  17.546,  38.61], ["M9",  17.546,  42.61], ["M9",  17.546,  46.61],
  ["M9",  11.296,  84.61], ["M9",  11.296,  88.61], ["M9",  11.296,  92.61], ["M9",  11.296,  96.61],
  ["M9",  17.546,  84.61], ["M9",  17.546,  88.61], ["M9",  17.546,  92.61], ["M9",  17.546,  96.61],
  ["M9",  55.046,  34.61], ["M9",  55.046,  38.61], ["M9",  55.046,  42.61], ["M9",  55.046,  46.61],
  ["M9",  61.296,  34.61], ["M9",  61.296,  38.61], ["M9",  61.296,  42.61], ["M9",  61.296,  46.61],
  ["M9",  67.546,  34.61], ["M9",  67.546,  38.61], ["M9",  67.546,  42.61], ["M9",  67.546,  46.61],
  ["M9",  55.046,  84.61], ["M9",  55.046,  88.61], ["M9",  55.046,  92.61], ["M9",  55.046,  96.61],
  ["M9",  61.296,  84.61], ["M9",  61.296,  88.61], ["M9",  61.296,  92.61], ["M9",  61.296,  96.61],
  ["M9",  67.546,  84.61], ["M9",  67.546,  88.61], ["M9",  67.546,  92.61], ["M9",  67.546,  96.61],
  ["M9", 105.046,  34.61], ["M9", 105.046,  38.61], ["M9", 105.046,  42.61], ["M9", 105.046,  46.61],
  ["M9", 111.296,  34.61], ["M9", 111.296,  38.61], ["M9", 111.296,  42.61], ["M9", 111.296,  46.61],
  ["M9", 117.546,  34.61], ["M9", 117.546,  38.61], ["M9", 117.546,  42.61], ["M9", 117.546,  46.61],
  ["M9", 105.046,  84.61], ["M9", 105.046,  88.61], ["M9", 105.046,  92.61], ["M9", 105.046,  96.61],
  ["M9", 111.296,  84.61], ["M9", 111.296,  88.61], ["M9", 111.296,  92.61], ["M9", 111.296,  96.61],
  ["M9", 117.546,  84.61], ["M9", 117.546,  88.61], ["M9", 117.546,  92.61], ["M9", 117.546,  96.61],
  ["M9", 155.046,  34.61], ["M9", 155.046,  38.61], ["M9", 155.046,  42.61], ["M9", 155.046,  46.61],
  ["M9", 161.296,  34.61], ["M9", 161.296,  38.61], ["M9", 161.296,  42.61], ["M9", 161.296,  46.61],
  ["M9", 167.546,  34.61], ["M9", 167.546,  38.61], ["M9", 167.546,  42.61], ["M9", 167.546,  46.61],
  ["M9", 155.046,  84.61], ["M9", 155.046,  88.61], ["M9", 155.046,  92.61], ["M9", 155.046,  96.61],
  ["M9", 161.296,  84.61], ["M9", 161.296,  88.61], ["M9", 161.296,  92.61], ["M9", 161.296,  96.61],
  ["M9", 167.546,  84.61], ["M9", 167.546,  88.61], ["M9", 167.546,  92.61], ["M9", 167.546,  96.61],
  ["M9", 205.046,  34.61], ["M9", 205.046,  38.61], ["M9", 205.046,  42.61], ["M9", 205.046,  46.61],
  ["M9", 211.296,  34.61], ["M9", 211.296,  38.61], ["M9", 211.296,  42.61], ["M9", 211.296,  46.61],
  ["M9", 217.546,  34.61], ["M9", 217.546,  38.61], ["M9", 217.546,  42.61], ["M9", 217.546,  46.61],
  ["M9", 205.046,  84.61], ["M9", 205.046,  88.61], ["M9", 205.046,  92.61], ["M9", 205.046,  96.61],
  ["M9", 211.296,  84.61], ["M9", 211.296,  88.61], ["M9", 211.296,  92.61], ["M9", 211.296,  96.61],
  ["M9", 217.546,  84.61], ["M9", 217.546,  88.61], ["M9", 217.546,  92.61], ["M9", 217.546,  96.61],
  ["M9", 255.046,  34.61], ["M9", 255.046,  38.61], ["M9", 255.046,  42.61], ["M9", 255.046,  46.61],
  ["M9", 261.296,  34.61], ["M9", 261.296,  38.61], ["M9", 261.296,  42.61], ["M9", 261.296,  46.61],
  ["M9", 267.546,  34.61], ["M9", 267.546,  38.61], ["M9", 267.546,  42.61], ["M9", 267.546,  46.61],
  ["M9", 255.046,  84.61], ["M9", 255.046,  88.61], ["M9", 255.046,  92.61], ["M9", 255.046,  96.61],
  ["M9", 261.296,  84.61], ["M9", 261.296,  88.61], ["M9", 261.296,  92.61], ["M9", 261.296,  96.61],
  ["M9", 267.546,  84.61], ["M9", 267.546,  88.61], ["M9", 267.546,  92.61], ["M9", 267.546,  96.61],
  ["M9", 305.046,  34.61], ["M9", 305.046,  38.61], ["M9", 305.046,  42.61], ["M9", 305.046,  46.61],
  ["M9", 311.296,  34.61], ["M9", 311.296,  38.61], ["M9", 311.296,  42.61], ["M9", 311.296,  46.61],
  ["M9", 317.546,  34.61], ["M9", 317.546,  38.61], ["M9", 317.546,  42.61], ["M9", 317.546,  46.61],
  ["M9", 305.046,  84.61], ["M9", 305.046,  88.61], ["M9", 305.046,  92.61], ["M9", 305.046,  96.61],
  ["M9", 311.296,  84.61], ["M9", 311.296,  88.61], ["M9", 311.296,  92.61], ["M9", 311.296,  96.61],
  ["M9", 317.546,  84.61], ["M9", 317.546,  88.61], ["M9", 317.546,  92.61], ["M9", 317.546,  96.61],
  ["M9", 355.046,  34.61], ["M9", 355.046,  38.61], ["M9", 355.046,  42.61], ["M9", 355.046,  46.61],
  ["M9", 361.296,  34.61], ["M9", 361.296,  38.61], ["M9", 361.296,  42.61], ["M9", 361.296,  46.61],
  ["M9", 367.546,  34.61], ["M9", 367.546,  38.61], ["M9", 367.546,  42.61], ["M9", 367.546,  46.61],
  ["M9", 355.046,  84.61], ["M9", 355.046,  88.61], ["M9", 355.046,  92.61], ["M9", 355.046,  96.61],
  ["M9", 361.296,  84.61], ["M9", 361.296,  88.61], ["M9", 361.296,  92.61], ["M9", 361.296,  96.61],
  ["M9", 367.546,  84.61], ["M9", 367.546,  88.61], ["M9", 367.546,  92.61], ["M9", 367.546,  96.61],
  ["M9", 405.046,  34.61], ["M9", 405.046,  38.61], ["M9", 405.046,  42.61], ["M9", 405.046,  46.61],
  ["M9", 411.296,  34.61], ["M9", 411.296,  38.61], ["M9", 411.296,  42.61], ["M9", 411.296,  46.61],
  ["M9", 417.546,  34.61], ["M9", 417.546,  38.61], ["M9", 417.546,  42.61], ["M9", 417.546,  46.61],
  ["M9", 405.046,  84.61], ["M9", 405.046,  88.61], ["M9", 405.046,  92.61], ["M9", 405.046,  96.61],
  ["M9", 411.296,  84.61], ["M9", 411.296,  88.61], ["M9", 411.296,  92.61], ["M9", 411.296,  96.61],
  ["M9", 417.546,  84.61], ["M9", 417.546,  88.61], ["M9", 417.546,  92.61], ["M9", 417.546,  96.61],
  ["M9", 455.046,  34.61], ["M9", 455.046,  38.61], ["M9", 455.046,  42.61], ["M9", 455.046,  46.61],
  ["M9", 461.296,  34.61], ["M9", 461.296,  38.61], ["M9", 461.296,  42.61], ["M9", 461.296,  46.61],
  ["M9", 467.546,  34.61], ["M9", 467.546,  38.61], ["M9", 467.546,  42.61], ["M9", 467.546,  46.61],
  ["M9", 455.046,  84.61], ["M9", 455.046,  88.61], ["M9", 455.046,  92.61], ["M9", 455.046,  96.61],
  ["M9", 461.296,  84.61], ["M9", 461.296,  88.61], ["M9", 461.296,  92.61], ["M9", 461.296,  96.61],
  ["M9", 467.546,  84.61], ["M9", 467.546,  88.61], ["M9", 467.546,  92.61], ["M9", 467.546,  96.61],
  ["M9", 505.046,  34.61], ["M9", 505.046,  38.61], ["M9", 505.046,  42.61], ["M9", 505.046,  46.61],
  ["M9", 511.296,  34.61], ["M9", 511.296,  38.61], ["M9", 511.296,  42.61], ["M9", 511.296,  46.61],
  ["M9", 517.546,  34.61], ["M9", 517.546,  38.61], ["M9", 517.546,  42.61], ["M9", 517.546,  46.61],
  ["M9", 505.046,  84.61], ["M9", 505.046,  88.61], ["M9", 505.046,  92.61], ["M9", 505.046,  96.61],
  ["M9", 511.296,  84.61], ["M9", 511.296,  88.61], ["M9", 511.296,  92.61], ["M9", 511.296,  96.61],
  ["M9", 517.546,  84.61], ["M9", 517.546,  88.61], ["M9", 517.546,  92.61], ["M9", 517.546,  96.61],
  ["M9", 555.046,  34.61], ["M9", 555.046,  38.61], ["M9", 555.046,  42.61], ["M9", 555.046,  46.61],
  ["M9", 561.296,  34.61], ["M9", 561.296,  38.61], ["M9", 561.296,  42.61], ["M9", 561.296,  46.61],
  ["M9", 567.546,  34.61], ["M9", 567.546,  38.61], ["M9", 567.546,  42.61], ["M9", 567.546,  46.61],
  ["M9", 555.046,  84.61], ["M9", 555.046,  88.61], ["M9", 555.046,  92.61], ["M9", 555.046,  96.61],
  ["M9", 561.296,  84.61], ["M9", 561.296,  88.61], ["M9", 561.296,  92.61], ["M9", 561.296,  96.61],
  ["M9", 567.546,  84.61], ["M9", 567.546,  88.61], ["M9", 567.546,  92.61], ["M9", 567.546,  96.61],
  ["M9", 605.046,  34.61], ["M9", 605.046,  38.61], ["M9", 605.046,  42.61], ["M9", 605.046,  46.61],
  ["M9", 611.296,  34.61], ["M9", 611.296,  38.61], ["M9", 611.296,  42.61], ["M9", 611.296,  46.61],
  ["M9", 617.546,  34.61], ["M9", 617.546,  38.61], ["M9", 617.546,  42.61], ["M9", 617.546,  46.61],
  ["M9", 605.046,  84.61], ["M9", 605.046,  88.61], ["M9", 605.046,  92.61], ["M9", 605.046,  96.61],
  ["M9", 611.296,  84.61], ["M9", 611.296,  88.61], ["M9", 611.296,  92.61], ["M9", 611.296,  96.61],
  ["M9", 617.546,  84.61], ["M9", 617.546,  88.61], ["M9", 617.546,  92.61], ["M9", 617.546,  96.61],
]
sources.VSS = [
  ["M9",  27.126,  34.61], ["M9",  27.126,  38.61], ["M9",  27.126,  42.61], ["M9",  27.126,  46.61],
  ["M9",  33.376,  34.61], ["M9",  33.376,  38.61], ["M9",  33.376,  42.61], ["M9",  33.376,  46.61],
  ["M9",  39.626,  34.61], ["M9",  39.626,  38.61], ["M9",  39.626,  42.61], ["M9",  39.626,  46.61],
  ["M9",  27.126,  84.61], ["M9",  27.126,  88.61], ["M9",  27.126,  92.61], ["M9",  27.126,  96.61],
  ["M9",  33.376,  84.61], ["M9",  33.376,  88.61], ["M9",  33.376,  92.61], ["M9",  33.376,  96.61],
  ["M9",  39.626,  84.61], ["M9",  39.626,  88.61], ["M9",  39.626,  92.61], ["M9",  39.626,  96.61],
  ["M9",  77.126,  34.61], ["M9",  77.126,  38.61], ["M9",  77.126,  42.61], ["M9",  77.126,  46.61],
  ["M9",  83.376,  34.61], ["M9",  83.376,  38.61], ["M9",  83.376,  42.61], ["M9",  83.376,  46.61],
  ["M9",  89.626,  34.61], ["M9",  89.626,  38.61], ["M9",  89.626,  42.61], ["M9",  89.626,  46.61],
  ["M9",  77.126,  84.61], ["M9",  77.126,  88.61], ["M9",  77.126,  92.61], ["M9",  77.126,  96.61],
  ["M9",  83.376,  84.61], ["M9",  83.376,  88.61], ["M9",  83.376,  92.61], ["M9",  83.376,  96.61],
  ["M9",  89.626,  84.61], ["M9",  89.626,  88.61], ["M9",  89.626,  92.61], ["M9",  89.626,  96.61],
  ["M9", 127.126,  34.61], ["M9", 127.126,  38.61], ["M9", 127.126,  42.61], ["M9", 127.126,  46.61],
  ["M9", 133.376,  34.61], ["M9", 133.376,  38.61], ["M9", 133.376,  42.61], ["M9", 133.376,  46.61],
  ["M9", 139.626,  34.61], ["M9", 139.626,  38.61], ["M9", 139.626,  42.61], ["M9", 139.626,  46.61],
  ["M9", 127.126,  84.61], ["M9", 127.126,  88.61], ["M9", 127.126,  92.61], ["M9", 127.126,  96.61],
  ["M9", 133.376,  84.61], ["M9", 133.376,  88.61], ["M9", 133.376,  92.61], ["M9", 133.376,  96.61],
  ["M9", 139.626,  84.61], ["M9", 139.626,  88.61], ["M9", 139.626,  92.61], ["M9", 139.626,  96.61],
  ["M9", 177.126,  34.61], ["M9", 177.126,  38.61], ["M9", 177.126,  42.61], ["M9", 177.126,  46.61],
  ["M9", 183.376,  34.61], ["M9", 183.376,  38.61], ["M9", 183.376,  42.61], ["M9", 183.376,  46.61],
  ["M9", 189.626,  34.61], ["M9", 189.626,  38.61], ["M9", 189.626,  42.61], ["M9", 189.626,  46.61],
  ["M9", 177.126,  84.61], ["M9", 177.126,  88.61], ["M9", 177.126,  92.61], ["M9", 177.126,  96.61],
  ["M9", 183.376,  84.61], ["M9", 183.376,  88.61], ["M9", 183.376,  92.61], ["M9", 183.376,  96.61],
  ["M9", 189.626,  84.61], ["M9", 189.626,  88.61], ["M9", 189.626,  92.61], ["M9", 189.626,  96.61],
  ["M9", 227.126,  34.61], ["M9", 227.126,  38.61], ["M9", 227.126,  42.61], ["M9", 227.126,  46.61],
  ["M9", 233.376,  34.61], ["M9", 233.376,  38.61], ["M9", 233.376,  42.61], ["M9", 233.376,  46.61],
  ["M9", 239.626,  34.61], ["M9", 239.626,  38.61], ["M9", 239.626,  42.61], ["M9", 239.626,  46.61],
  ["M9", 227.126,  84.61], ["M9", 227.126,  88.61], ["M9", 227.126,  92.61], ["M9", 227.126,  96.61],
  ["M9", 233.376,  84.61], ["M9", 233.376,  88.61], ["M9", 233.376,  92.61], ["M9", 233.376,  96.61],
  ["M9", 239.626,  84.61], ["M9", 239.626,  88.61], ["M9", 239.626,  92.61], ["M9", 239.626,  96.61],
  ["M9", 277.126,  34.61], ["M9", 277.126,  38.61], ["M9", 277.126,  42.61], ["M9", 277.126,  46.61],
  ["M9", 283.376,  34.61], ["M9", 283.376,  38.61], ["M9", 283.376,  42.61], ["M9", 283.376,  46.61],
  ["M9", 289.626,  34.61], ["M9", 289.626,  38.61], ["M9", 289.626,  42.61], ["M9", 289.626,  46.61],
  ["M9", 277.126,  84.61], ["M9", 277.126,  88.61], ["M9", 277.126,  92.61], ["M9", 277.126,  96.61],
  ["M9", 283.376,  84.61], ["M9", 283.376,  88.61], ["M9", 283.376,  92.61], ["M9", 283.376,  96.61],
  ["M9", 289.626,  84.61], ["M9", 289.626,  88.61], ["M9", 289.626,  92.61], ["M9", 289.626,  96.61],
  ["M9", 327.126,  34.61], ["M9", 327.126,  38.61], ["M9", 327.126,  42.61], ["M9", 327.126,  46.61],
  ["M9", 333.376,  34.61], ["M9", 333.376,  38.61], ["M9", 333.376,  42.61], ["M9", 333.376,  46.61],
  ["M9", 339.626,  34.61], ["M9", 339.626,  38.61], ["M9", 339.626,  42.61], ["M9", 339.626,  46.61],
  ["M9", 327.126,  84.61], ["M9", 327.126,  88.61], ["M9", 327.126,  92.61], ["M9", 327.126,  96.61],
  ["M9", 333.376,  84.61], ["M9", 333.376,  88.61], ["M9", 333.376,  92.61], ["M9", 333.376,  96.61],
  ["M9", 339.626,  84.61], ["M9", 339.626,  88.61], ["M9", 339.626,  92.61], ["M9", 339.626,  96.61],
  ["M9", 377.126,  34.61], ["M9", 377.126,  38.61], ["M9", 377.126,  42.61], ["M9", 377.126,  46.61],
  ["M9", 383.376,  34.61], ["M9", 383.376,  38.61], ["M9", 383.376,  42.61], ["M9", 383.376,  46.61],
  ["M9", 389.626,  34.61], ["M9", 389.626,  38.61], ["M9", 389.626,  42.61], ["M9", 389.626,  46.61],
  ["M9", 377.126,  84.61], ["M9", 377.126,  88.61], ["M9", 377.126,  92.61], ["M9", 377.126,  96.61],
  ["M9", 383.376,  84.61], ["M9", 383.376,  88.61], ["M9", 383.376,  92.61], ["M9", 383.376,  96.61],
  ["M9", 389.626,  84.61], ["M9", 389.626,  88.61], ["M9", 389.626,  92.61], ["M9", 389.626,  96.61],
  ["M9", 427.126,  34.61], ["M9", 427.126,  38.61], ["M9", 427.126,  42.61], ["M9", 427.126,  46.61],
  ["M9", 433.376,  34.61], ["M9", 433.376,  38.61], ["M9", 433.376,  42.61], ["M9", 433.376,  46.61],
  ["M9", 439.626,  34.61], ["M9", 439.626,  38.61], ["M9", 439.626,  42.61], ["M9", 439.626,  46.61],
  ["M9", 427.126,  84.61], ["M9", 427.126,  88.61], ["M9", 427.126,  92.61], ["M9", 427.126,  96.61],
  ["M9", 433.376,  84.61], ["M9", 433.376,  88.61], ["M9", 433.376,  92.61], ["M9", 433.376,  96.61],
  ["M9", 439.626,  84.61], ["M9", 439.626,  88.61], ["M9", 439.626,  92.61], ["M9", 439.626,  96.61],
  ["M9", 477.126,  34.61], ["M9", 477.126,  38.61], ["M9", 477.126,  42.61], ["M9", 477.126,  46.61],
  ["M9", 483.376,  34.61], ["M9", 483.376,  38.61], ["M9", 483.376,  42.61], ["M9", 483.376,  46.61],
  ["M9", 489.626,  34.61], ["M9", 489.626,  38.61], ["M9", 489.626,  42.61], ["M9", 489.626,  46.61],
  ["M9", 477.126,  84.61], ["M9", 477.126,  88.61], ["M9", 477.126,  92.61], ["M9", 477.126,  96.61],
  ["M9", 483.376,  84.61], ["M9", 483.376,  88.61], ["M9", 483.376,  92.61], ["M9", 483.376,  96.61],
  ["M9", 489.626,  84.61], ["M9", 489.626,  88.61], ["M9", 489.626,  92.61], ["M9", 489.626,  96.61],
  ["M9", 527.126,  34.61], ["M9", 527.126,  38.61], ["M9", 527.126,  42.61], ["M9", 527.126,  46.61],
  ["M9", 533.376,  34.61], ["M9", 533.376,  38.61], ["M9", 533.376,  42.61], ["M9", 533.376,  46.61],
  ["M9", 539.626,  34.61], ["M9", 539.626,  38.61], ["M9", 539.626,  42.61], ["M9", 539.626,  46.61],
  ["M9", 527.126,  84.61], ["M9", 527.126,  88.61], ["M9", 527.126,  92.61], ["M9", 527.126,  96.61],
  ["M9", 533.376,  84.61], ["M9", 533.376,  88.61], ["M9", 533.376,  92.61], ["M9", 533.376,  96.61],
  ["M9", 539.626,  84.61], ["M9", 539.626,  88.61], ["M9", 539.626,  92.61], ["M9", 539.626,  96.61],
  ["M9", 577.126,  34.61], ["M9", 577.126,  38.61], ["M9", 577.126,  42.61], ["M9", 577.126,  46.61],
  ["M9", 583.376,  34.61], ["M9", 583.376,  38.61], ["M9", 583.376,  42.61], ["M9", 583.376,  46.61],
  ["M9", 589.626,  34.61], ["M9", 589.626,  38.61], ["M9", 589.626,  42.61], ["M9", 589.626,  46.61],
  ["M9", 577.126,  84.61], ["M9", 577.126,  88.61], ["M9", 577.126,  92.61], ["M9", 577.126,  96.61],
  ["M9", 583.376,  84.61], ["M9", 583.376,  88.61], ["M9", 583.376,  92.61], ["M9", 583.376,  96.61],
  ["M9", 589.626,  84.61], ["M9", 589.626,  88.61], ["M9", 589.626,  92.61], ["M9", 589.626,  96.61],
  ["M9", 627.126,  34.61], ["M9", 627.126,  38.61], ["M9", 627.126,  42.61], ["M9", 627.126,  46.61],
  ["M9", 633.376,  34.61], ["M9", 633.376,  38.61], ["M9", 633.376,  42.61], ["M9", 633.376,  46.61],
  ["M9", 639.626,  34.61], ["M9", 639.626,  38.61], ["M9", 639.626,  42.61], ["M9", 639.626,  46.61],
  ["M9", 627.126,  84.61], ["M9", 627.126,  88.61], ["M9", 627.126,  92.61], ["M9", 627.126,  96.61],
  ["M9", 633.376,  84.61], ["M9", 633.376,  88.61], ["M9", 633.376,  92.61], ["M9", 633.376,  96.61],
  ["M9", 639.626,  84.61], ["M9", 639.626,  88.61], ["M9", 639.626,  92.61], ["M9", 639.626,  96.61],
]
