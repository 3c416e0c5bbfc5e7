.. ==============================================================
.. 007_full_signoff.rst   first full sign-off runs of both levels
.. ==============================================================

007 First full sign-off runs
============================

The sign-off command ran in full on both levels as built from commit
280784f, the partition first. Every check that is not listed below passed
or had nothing to judge (frozen, rebuilt, antenna, faults).

===========  ======  ======  =========================================================
Level        Passed  Failed  Failed checks
===========  ======  ======  =========================================================
knn_search   26      2       gatesim, record
knn_engine   27      3       ir, levels, record
===========  ======  ======  =========================================================

Lines from the reports::

    knn_search  FAIL gatesim  synth/test=basic: fails from seed3, ones:
                prefix_sum.sv:125: Assertion failed in knn_engine_tb.dut.u_build.u_prefix
    knn_engine  FAIL ir       drop/VDD: 2.5454 % (at most 2.5), 17.8 mV at u_search3 (577, 65.61)
    knn_engine  FAIL levels   knn_search: build/signoff/knn_search/report.json says FAIL

gatesim. From a random or all-ones start the engine's reset synchronizer
reads as released for its first two edges, so the engine's RTL assertions
fired before reset acted. The bench now starts with both resets asserted
and the synchronizer bypass on, and ends the bypass before release. The
gate-level check then passed 24 of 24 alone. The full run was not
repeated in this session.

ir. The worst VDD point lies at the east end of the strip, beyond the last
bump column of its rail. VSS passes. The fix is a further bump column or a
denser M9 at both ends of the strip; it was not made in this session.

record. No run was made with --record, so runs/signoff.csv is empty.

Figures of the runs: setup slack +65.5 ps (partition) and +108.1 ps
(engine), hold +10.3 and +9.1 ps, clock latency 227 and 370 ps, skew 17 and
13 ps, power 48.9 and 237.4 mW, IR drop 0.288% and 2.545%.
