.. ==============================================================
.. 008_closure.rst   closure to SIGNOFF PASS at both levels
.. ==============================================================

008 Closure to SIGNOFF PASS
===========================

The full runs of record 007 left the partition at 26 passed checks and
the engine at 27. This record covers the fixes that followed and the
``make signoff`` from a clean checkout of commit 1d3a157 (run 18), which
gave SIGNOFF PASS at ``knn_search`` and at ``knn_engine`` with every one
of the project's own scripts passing.

The failing lines before::

    knn_search  FAIL gatesim  synth/test=basic: fails from seed3, ones:
                prefix_sum.sv:125: Assertion failed in knn_engine_tb.dut.u_build.u_prefix
    knn_engine  FAIL ir       drop/VDD: 2.5454 % (at most 2.5), 17.8 mV at u_search3 (577, 65.61)
    knn_engine  FAIL levels   knn_search: build/signoff/knn_search/report.json says FAIL
    both        OPEN record   runs/signoff.csv has no row

Static IR drop
--------------

The worst VDD point lay at mid-height of ``u_search3``, 25 um from both
bump rows, over the lanes' band, which draws most in every partition.
VSS read 2.430% at the mirrored point of ``u_search0``. Because the
partitions are mirrored and the rails alternate, each partition's hot
spot falls nearer a pad of one rail than of the other. Three bump plans
were tried on the routed grid of run 13 by the sign-off command's ir check
alone, with the feed points changed and nothing else.

=================================================  ==========  ==========
Bump plan                                          VDD         VSS
=================================================  ==========  ==========
Two rows, one rail a column (run 13)               2.545%      2.430%
Two rows and a column of the other rail each end   2.522%      2.396%
Two rows, the rails swapped in the second          2.540%      2.407%
Three rows, the rails swapped in the middle        2.331%      2.236%
=================================================  ==========  ==========

The third row was taken. It also puts a pad of each rail within half a
step of both ends of the strip. The grid is unchanged, since M9 already
ran at a quarter of the bump step. The feed points, 456 for VDD and 464
for VSS, are now written by ``flow/bump_sources.tcl`` from the bump
settings and the M9 straps of the built grid, and ``check-bumps`` stops
``make signoff`` when the committed list differs. It was seen to fail on
the hand-typed list of run 13, and the generator stops on a pad that
covers fewer straps of its rail than the settings ask for.

The first ir run on the rebuilt layout read 1.93%, because the
partition's own run no longer matched its GDS and the partitions' power
was left out (41.8 mW in place of 237 mW). Run 16 repeated it after the
partition's full run (run 15). The partition's share is unchanged.

Testbench
---------

* Gate-level simulation. The partition's full run 15 passed gatesim on
  24 of 24 runs from three random starts and from all ones, with the
  power-on sequence of record 007.
* Power-on through the functional reset path. The ``reset_min`` run now
  holds ``test_mode`` low from time 0, asserts both resets for exactly
  their minimum lengths and runs a short tile against the model. The
  testbench turns the RTL's assertions off at time 0 and on at the fifth
  clk_reg edge after both reset pins are high. It passes at RTL and in
  gatesim at both levels (run 18).
* Surviving mutants. A cycle bound on every tile, derived once in the
  specification, section 11.7, and short-walk and exit-bound tiles in the
  ``homecell`` run catch six of the nine survivors. The table lists them
  by the sign-off command's draw, which is the same before and after.
* Stream figure. It read 1.019 because the added points of the figure
  tile hid a wait of about 14 cycles a batch after an empty shell 1. The
  figure tiles now have one batch on each partition and 64 points in
  shell 1, and both figures must lie between 0.98 and 1.0. Both read
  1.0000 (704 points over 704 cycles for the build).

=====  ============================  =========================================  ==========
Draw   Place                         Change                                     After
=====  ============================  =========================================  ==========
0      ``walker.sv:88``              constant bit in ``cell_offset > 7``        caught
28     ``walker.sv:83``              ``home_query < origin`` stuck at 0         caught
29     ``lane.sv:167``               face distance bit, lane 0                  caught
91     ``slot_ctrl.sv:142``          ``!rst_n`` stuck at 0 in a tag gate        survives
106    ``lane.sv:207``               ``BOUND_IDLE`` match inverted, lane 3      caught
1      ``quantize.sv:70``            ``|scaled[15:3]`` inverted, query sort     caught
93     ``dispatch.sv:73``            ``!pick_found`` stuck at 1                 survives
103    ``lane.sv:207``               ``outside`` never updated, lane 3          caught
108    ``build.sv:93``               lost reset of ``prefix_start``             survives
=====  ============================  =========================================  ==========

Draws 0 to 106 are the partition's, the rest the engine's. The three
survivors change no port. The tag of draw 91 is written again with every
batch before it is read. The specification leaves the partition of a
batch free (draw 93), and says so in section 11.5. The register of draw
108 is reloaded from the phase logic, which is reset, from the second
reset edge on. Mutants read 30 of 30 at both levels, and 19 and 18 of 20
in control logic.

Constraints
-----------

A read-through of the comments had shortened the reasons above the case
analysis and the crossing exceptions to labels, and the partition's run
17 failed the exceptions check on them::

    FAIL  exceptions   2 of 3 items passed
          fail reasons: 1 of 1 exceptions have no reason ... set_case_analysis at constraints/knn_search.sdc:27

The reasons were restored in both levels' constraints. The engine's
timing views are now written from ``constraints/knn_engine_views.sdc``,
without input drivers, as the partition's are.

Result
------

Run 18 is ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 1d3a157 with an empty build folder. It rebuilt the
technology set-up, synthesis and both layouts, then ran the sign-off
command on both levels and the project's own scripts. Lines from its
log::

    SIGNOFF PASS knn_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir   drop/VDD 2.3207 % (at most 2.5), 16.2 mV at u_search0 (67.652, 65.61)
    ir   drop/VSS 2.2264 % (at most 2.5), 15.6 mV at u_search2 (437.236, 65.61)
    levels  knn_search build/signoff/knn_search/report.json says PASS
    reset_xsim: PASS
    scan_shift: 48 passed, 0 failed
    flat_timing: func  SS setup WNS    53.6 ps TNS       0.0 ps, hold WNS    26.7 ps TNS       0.0 ps, PASS
    flat_timing: func  FF setup WNS   319.7 ps TNS       0.0 ps, hold WNS     9.3 ps TNS       0.0 ps, PASS
    check_handoff: knn_engine 25 passed, 0 failed
    handoff-selftest: 5 passed, 0 failed

The figures before and after are listed below.

===============================  =====================  =====================
Figure                           Run 12 and 13          Run 18
===============================  =====================  =====================
Partition verdict                FAIL, 26 passed        PASS, 28 passed
Engine verdict                   FAIL, 27 passed        PASS, 29 passed
Engine VDD drop                  2.545%                 2.321%
Engine VSS drop                  2.430%                 2.226%
Partition drop                   0.288%                 0.289%
Setup slack, SS                  +65.5 ps, +108.1 ps    +65.5 ps, +108.1 ps
Hold slack, FF                   +10.3 ps, +9.1 ps      +10.3 ps, +9.1 ps
Stream figure                    1.019                  1.000
Bench cycles, workload           87,180                 59,732
Power, partition and engine      48.9 mW, 237.4 mW      48.7 mW, 236.6 mW
Mutants caught, all              27 and 29 of 30        30 and 30 of 30
===============================  =====================  =====================

The engine's drop of run 18 is 0.01 points below that of run 16 because
the shorter workload run draws 0.8 mW less. The layouts of runs 14 and 18
came out as those of runs 12 and 13, so timing, area and the Vt mix did
not move.

Not run. Gate-level simulation with cell delays is not part of any check.
The SRAM views are typical only, so slack on SRAM paths, power and IR
drop remain estimates. The DRC deck ran on a sample of windows, as the
sign-off command chooses (37 of 182 at the partition).
