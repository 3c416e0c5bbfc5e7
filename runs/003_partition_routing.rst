.. ==============================================================
.. 003_partition_routing.rst   partition clock tree and routing
.. ==============================================================

003 Partition clock tree and routing
====================================

The partition went from detailed placement to a filled, streamed layout in
five runs. Each run restarted from the stage that changed.

=====  =======================================================  =========  ======  =====
Run    Stage reached and finding                                WNS (ps)   Hold    DRC
=====  =======================================================  =========  ======  =====
1      9_droute stopped: 472 SRAM pins off the M4 tracks         n/a        n/a     n/a
2, 3   10_finish, 3 M4 spacing markers between SRAMs             n/a        n/a     3
4      10_finish, electrical failed on 6 ports without buffer   +45 / +54  +9.5    0
5      10_finish, clean                                         +53 / +66  +9.3    0
=====  =======================================================  =========  ======  =====

WNS is given as the flow's figure and then sign-off's. Run 5 has no global
route overflow (the tightest edge at 121% of its target during placement
estimates, none after routing) and 55.8% utilization.

Causes and fixes.

* Run 1. Macros were placed on the site grid only, so their M4 pins fell
  between tracks. Macros are now placed with place_macro, which puts the
  pins on tracks.
* Runs 2 and 3. SRAMs placed back to back left M4 obstruction edges 54 nm
  apart, below the wide-metal spacing of 72 nm. Facing macros now stand two
  sites apart.
* Run 4. Six ports had no buffer. Every port now gets one, and the
  partition's outputs get BUFx12f, because the engine hangs up to about
  28 fF of wire on them while the partition's constraints state 3 fF.

Without a skew bound the tree builder spent 190 ps of skew on data paths.
With a bound of 40 ps, sign-off's clocks check reads 209 ps of insertion,
18 ps of skew and 9 ps between port registers and the mean.
