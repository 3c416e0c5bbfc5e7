.. ==============================================================
.. 009_release.rst   release 1.0 of the strip
.. ==============================================================

009 Release 1.0
===============

Release 1.0 is built from a clean checkout with an empty build folder.
``make -k signoff SIGNOFF_FLAGS=--record`` at commit 1d3a157 (run 18,
record 008) rebuilt the technology set-up, synthesis and both layouts,
signed off both levels, ran the project's own scripts and built the
hand-off views with their check and self-test. Its figures were
committed as ``runs/signoff.csv`` at commit 35c821b. In the same
checkout, moved to that commit with no change to a source or a built
file, the sign-off command then ran each level with ``--release`` (run
19), the partition first.

The verdicts of both runs are listed below.

===========  =========================  =========================
Level        Run 18, make signoff       Run 19, --release
===========  =========================  =========================
knn_search   PASS, 28 passed            PASS, 29 passed
knn_engine   PASS, 29 passed            PASS, 30 passed
===========  =========================  =========================

With ``--release`` the record check compares every main figure with
``runs/signoff.csv`` and counts. Lines from the release runs::

    PASS  record       17 of 17 items passed, 0 s
          setup_slack_ns 0.065462, recorded as 0.065462 (within 0.025)
          power_mw 48.704, recorded as 48.704 (within 0.974)
    SIGNOFF PASS knn_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS knn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off of run 18 holds, for each level, the GDS (the partitions
merged at the top), LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF and the SDC of each mode, checked by ``scripts/check_handoff.py``
(24 items at the partition and 25 at the engine, all passed), and the
technology set-up script with its listing, which names no SLVT view or
cell. The Vt report of the delivered netlists and GDS reads 0 SLVT
instances at every level, and 78.1% RVT over the 125,277 instances of
the whole strip.

Not applicable at both levels: frozen (no ECO), antenna (the kit has no
antenna rules), rebuilt (no committed view is compared) and faults (no
project-specific fault is listed), and levels at the partition, which
holds no hardened block. Not run: gate-level simulation with cell delays,
which no check asks for. The SRAM views are typical only, so slack on
SRAM paths, power and IR drop are estimates, as the Integration Notes
list them.
