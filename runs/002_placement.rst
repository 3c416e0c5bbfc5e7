.. ==============================================================
.. 002_placement.rst   first placement of both levels
.. ==============================================================

002 First placement of both levels
==================================

Both levels were taken from synthesis through floorplan, scan flop swap,
power grid, global placement, scan stitching and detailed placement at
8 threads. Timing is at SS with 5% OCV and 35 ps setup uncertainty, on
ideal clocks.

=============  ============  ===========  ===========  ====================
Level          Stage         WNS (ps)     TNS (ns)     Utilization
=============  ============  ===========  ===========  ====================
knn_search     4_gplace      +38          0            54.7%
knn_search     6_dplace      +45          0            54.7%
knn_engine     4_gplace      -20          -0.032       89.1% with partitions
knn_engine     6_dplace      -38          -0.075       89.1% with partitions
=============  ============  ===========  ===========  ====================

Cause of the engine's miss. Every failing endpoint was a partition's scan
enable pin. The layout's constraints leave scan_en free at 800 MHz so that
shift paths get hold repair, and the engine gave it a 625 ps input delay
while the partition's view already spends about 440 ps of the cycle on its
own scan enable tree::

    scan_en (input port) -> u_search0/scan_en   slack -0.038

Fix. scan_en only changes at shift speed, so the layout's constraints now
give it the whole cycle from the port (input delay 0), while the sign-off
modes keep 625 ps (shift) or hold it at 0 (func).

The placement gate then found 268 supply pins of scan buffers unconnected
after stitching. global_connect after the stitch and after detailed
placement cleared them. The floorplan check met 33 of 33 targets at each
level.
