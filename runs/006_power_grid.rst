.. ==============================================================
.. 006_power_grid.rst   power grid rules and static IR drop
.. ==============================================================

006 Power grid rules and static IR drop
=======================================

The engine's first full layout failed the kit's DRC deck on two rules, both
from the power grid script. The grid was then reworked for the static drop.

Causes and fixes.

* M4.W.3, 1,361 markers. The grid's vias filled each 96 nm SRAM supply pin
  with M4, and 96 nm is an even multiple of the 24 nm minimum width, which
  the rule forbids. The SRAM grids now use one row of cuts, and after
  pdngen every such via is swapped for a copy with 72 nm of M4. The
  markers lay inside the partitions too, where the sampled deck had missed
  them, so every M4 edge of both GDS files was also screened by script.
* M7.W.2, 5 markers. M6 and M8 both run horizontally, and the stacks
  joining them where they overlapped left M7 strips 100 um long. M6 now
  has the M8 pitch (9.6 um), with its pairs midway between those of M8.

Static drop. The partition's M1 and M2 rails in the 15 um rows between
SRAMs each had one M5 strap pair, so the M5 pitch was halved to 5.4 um.
The engine's M8 and M9 straps are 1.92 um wide, and M9 runs at a pitch of
6.25 um so that each 16 um bump covers three straps of its rail. Feed
points model 13 bumps per rail at a pitch of 50 um in two rows.

============================================  ==========  ==========  ========
Case                                          VDD         VSS         Power
============================================  ==========  ==========  ========
Partition, M5 pitch 10.8 um                   0.740%      0.771%      48.9 mW
Partition, M5 pitch 5.4 um                    0.288%      0.269%      48.9 mW
Engine, before the mesh change (estimate)     2.60%       3.67%       237 mW
Engine, final (estimate)                      1.97%       1.73%       238 mW
============================================  ==========  ==========  ========

The partition's figures are the sign-off command's power and IR checks on
a copy of the final DEF with the scan net names of run 005 fixed. The
engine's are the router's own drop analysis with 49 mW for each partition,
the SRAM powers of the specification and an activity of 0.15; they are not
sign-off figures. After the change, drc, lvs and grid pass at both levels,
and setup slack at sign-off reads +65 ps (partition) and +119 ps (engine),
hold +10 and +11 ps.
