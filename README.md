# Pollack-KNN: kNN grid-index engine

`knn_engine` finds, for every query of a tile of up to 1,024 points and
256 queries, the K nearest points (K from 1 to 16) by squared Euclidean
distance. Points are bucketed into an 8x8x8 grid, sorted into cell order
and broadcast into four identical search partitions (`knn_search`), each
of which walks shells of cells around a batch's home cell and scores one
point per cycle against four queries. The block is implemented on ASAP7
with RVT and LVT cells only (no SLVT), as one hardened partition placed
four times and a top level, in a 5:1 strip with 43 SRAM macros. It comes
in two grades of the same strip: 800 MHz, whose current release is 1.4,
and 900 MHz, whose current release is 2.1. Both are built from patched
copies.

![Routed strip of release 1.4: u_search0 and u_search1, the engine region, u_search2 and u_search3 (mirrored)](doc/release_1.4_strip.png)

The picture is drawn by `scripts/layout_picture.py` from release 1.4's
final DEF (run 78, `make r14-pictures`). The grade's layout is
`doc/grade_900_strip.png`.

## Status

### Release 1.4, 800 MHz

Release 1.4 lays both levels out anew on release 1.3's floorplan, from
release 1.3's function with R4-01 and R4-02 fixed as the grade fixed
them. It adds REVISION at 0x024 (0x00000014: base release 0x14, metal
revision 0 from four tie cells that a metal-only change can flip) and
spare cell groups in every level for the next, metal-only release
(specification, section 17; Interface Specification, section 6.5). Its
abstracts are release 1.3's in outline, pins and obstructions. The
partitions' clock pins are delayed to meet the engine's later register
tree, so that every register of the strip on a port path lies within
30 ps of the engine's mean clock arrival, which flat timing checks at
every corner and mode (specification, sections 8.1 and 17.9).

It is signed off. `make -k signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit d736237 with an empty build link (run 86) gave
SIGNOFF PASS at `knn_search` (27 checks passed) and `knn_engine` (28),
and every project script passed, among them flat timing with the port
window, the proofs of the routed netlists with their spares, the timed
simulation, the port reset test, REVISION with each metal bit moved to
its TIEHI, the spare check and cover, and the comparison of both
abstracts with release 1.3's. The self-tests of flat timing and the
clock report, which `make signoff` calls from commit aecbf6c on, ran on
its build apart (run 92) and caught their bad inputs. The release bars
(run 88, commit 716da6a, which holds run 86's record rows) gave SIGNOFF
PASS with 28 and 29 passed. The table's figures
come from run 86. The partition's layout is that of run 78 byte for
byte; the engine's is the same up to detailed placement and laid out
again from the clock tree on. Release 1.3 is judged by `make
signoff-release-1.3`: run 76 (commit 53f052d) rebuilt its layouts byte
for byte (run 52's) and passed in full, and run 86 built them byte for
byte again as its references. Its figures, misses and limits are in the
Release Notes, section 5.

### Release 2.1, 900 MHz

Release 2.1 brings release 1.3's change to the 900 MHz grade, as an ECO
on release 2.0's routed engine at the level `knn_engine_eco21`
(specification, section 16). It is signed off: `make -k grade-signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit e644788 (run 63)
rebuilt release 2.0's levels byte for byte, applied the ECO and gave
SIGNOFF PASS at `knn_search` (27 checks passed) and `knn_engine_eco21`
(29 passed) with every grade script passing, and `make grade-release`
(run 65, commit ec6f562) gave SIGNOFF PASS with 28 and 30 passed. Run 87
(`make -k grade-signoff` from a clean checkout of commit d736237) built
it again byte for byte and passed in full, flat timing's port window
included (its self-tests in run 92). The table's figures come from run 63, the port window's from
run 87. Release 2.0 is still judged by `make grade-signoff-2.0` and
is not signed off in full (`grade_900/pending_2.0`).

## Targets and results

The table compares each target with the figures of the current
releases. "Sign-off" is the sign-off command, and "flat" the project's
flat timing and clock scripts over the whole strip. Figures on SRAM
paths, power and IR drop are estimates, because the SRAM views are
typical only.

| Target | Limit | Release 1.4 (run 86) | Release 2.1 (run 63) |
| --- | --- | --- | --- |
| clk_core at SS, 0.63 V, 100 C | 1.25 ns; 1.111 ns goal of the grade | +50.8 ps (partition), +63.3 ps (engine) sign-off setup slack; +37.3 ps flat | +50.1 ps (partition), +62.4 ps (engine); +42.3 ps flat |
| Hold, every corner and mode | 0 ps | +9.5 ps (partition), +10.5 ps (engine); +10.4 ps flat | +10.6 ps (partition), +9.5 ps (engine); +9.5 ps flat |
| Clock insertion at SS | 595 ps | 437.4 ps latest clock pin | 355.2 ps |
| Skew over the strip | 100 ps | 52.7 ps at SS, 41.3 ps at TT, 35.9 ps at FF | 35.1 ps at SS, 31.4 ps at TT, 27.8 ps at FF |
| Skew inside a partition | 50 ps | 20.6 ps at SS | 28.7 ps at SS |
| Engine registers against the partitions | 50 ps | 2.7 ps at SS, 5.1 ps at TT, 9.4 ps at FF | 6.1 ps at SS |
| Port registers of the strip from the engine's mean clock arrival, flat | 30 ps, every corner and mode | 26.1 ps (shift mode, SS; 21,754 registers), 19.6 ps in the functional mode (240) | 24.1 ps (shift mode, SS), 7.9 ps functional, run 87 |
| Partition starting utilization | 54% | 54.1% at the floorplan (function only), 55.5% placed, 56.8% routed | 54.3% at the floorplan, 55.0% placed, 56.7% routed |
| Outline, partition | 16,510 um2 | 16,508 um2 (130.086 x 126.9 um), pins as release 1.3 | 16,508 um2 |
| Outline, engine | 84,600 um2 | 84,594 um2 (644.672 x 131.22 um), pins as release 1.3 | 84,594 um2 |
| Static IR drop, partition | 0.5% | 0.284% VDD, 0.313% VSS | 0.153% VDD, 0.257% VSS |
| Static IR drop, engine grid | 2.5% | 2.329% VDD, 2.235% VSS | 1.974% VDD, 2.148% VSS |
| RVT share per level | at least 30% | 81.4% partition, 89.3% engine's own cells, 82.2% whole strip | 77.7% partition, 86.7% engine's own cells, 78.6% whole strip |
| SLVT instances | 0 | 0 in every netlist and GDS | 0 in every netlist and GDS |
| Build and stream throughput | 0.98 points per cycle | 1.000 and 1.000 | 1.000 and 1.000 |
| Engine own instances | about 18,000 | 8,497 logic cells synthesized, 14,430 placed (1,292 spares) | 8,468 logic cells synthesized, 12,897 placed |
| Whole strip | about 126,000 and 43 SRAMs | 132,494 placed instances (126,402 without the 6,092 spares) and 43 SRAM macros | 130,165 placed instances and 43 SRAM macros |
| Coverage | 90% | 99.7% lines, 99.6% branches (partition); 99.6%, 99.4% (engine) | 99.7% lines, 99.6% branches at both levels |
| Mutants caught, sign-off draw | 85%, 70% in control | 100%, 95% (partition); 96.7%, 90% (engine) | 96.7%, 95% (partition); 96.7%, 90% (engine) |
| Timed netlist runs, SS and FF | BENCH PASS, no violation | 12 of 12, violations only at synchronizer first stages; `reset_core` from unknown registers passes | 12 of 12 at 1.111 ns, violations only at synchronizer first stages; `reset_core` from unknown registers passes |
| Register port reset test, SS and FF | every step | 2,263 and 2,175 steps pass; self-test on release 1.2 caught | 2,052 and 1,986 steps pass; self-test on release 2.0 caught |
| Resolution time of a forced port at SS | 150 ps, own floor | 279.5 ps (`out_valid`), 301.1 ps (`in_ready`) | 196.7 ps (`in_ready`), 207.4 ps (`out_valid`) |
| ECO: start cells moved | 0 | n/a, laid out anew | 0 |
| ECO: cells added | twice the patch | n/a, laid out anew | 60 (goal 104) |
| ECO: cells removed | only the changed cones | n/a, laid out anew | 35, all in the release cones of the endpoints |
| Spare groups (cells) | plan of the specification, section 17.4 | 75 per partition (1,200 cells, 2.6% of cell area), 76 in the engine (1,292, 5.5%); farthest cell 14.6 and 13.1 um (reach 16 um) | none |
| REVISION at 0x024 | 0x00000014, each metal bit settable in metal | 0x00000014 on RTL and routed strip; each metal bit moved to its TIEHI reads as set | none |
| Power on the workload |  | 48.9 mW per partition, 237.7 mW engine | 52.2 mW per partition, 253.1 mW engine |

## Known limits

### Release 1.4

- The port window is met with 3.9 ps to spare: the farthest scan flop,
  in `u_search1`, lies 26.1 ps from the engine's mean at SS in the shift
  mode. The clock tree stage trims the partitions on global routes,
  which put `u_search1` about 10 ps earlier than the routed layout has
  it, and the tree builder balances the engine's registers against the
  partitions' timing views, so the engine's registers come 49 ps later
  than in release 1.3 (411.3 ps mean at SS) and the latest clock pin at
  437.4 ps (387.3 ps) (specification, section 17.9).
- The spare plan covers a change of release 1.3's size: its 65 anchored
  cells find spares within 12.7 um on the routed engine, though the
  wires into the two early reset selectors reach about 58 um, and the
  cover does not add a laid cell's delay to its path's slack. A change of
  release 1.1's size does not fit (specification, section 17.4.5). The
  metal-only stage and its base-layer comparison are the next release's
  work, and no metal-only change has been routed.
- The pins of both levels are placed from files generated from release
  1.3's routed layouts (`release_1.4/*_pins.tcl`, `make r14-pins`).
- The sign-off draw of mutants leaves release 1.3's survivors: the
  engine's no. 22, caught by the port reset test's RTL self-test in CI,
  and nos. 93 and 108, and the partition's no. 91. The locked testbench
  does not read REVISION, so the engine's coverage is 99.6% of lines and
  99.4% of branches, and `make check-revision` covers the register.
- The port reset test's self-test runs release 1.2's routed engine with
  release 1.4's partition, timed from its ECO stage's parasitics.
- The clean runs were made in clones under /var/cache, where the sign-off
  command has no lock to compare, so `signoff lock` was run in the
  working checkout instead (LOCK PASS).
- Not run: a test pattern tool, so the coverage cost of the tied spares
  is not measured; the timed simulation at TT and of the other six
  tests. Release 1.3's other limits (typical SRAM views, timed runs
  without OCV, DRC on sampled windows; Release Notes, section 5.6) hold.

### Release 2.1

- The engine's draw leaves release 1.3's no. 22, caught by the port
  reset test's RTL self-test in CI, and the grade's nos. 93 and 109.
- `in_ready`'s path from `u_ingest.ready_q` keeps 202.2 ps of slack at
  SS, 60 ps less than on release 2.0, and a metastable first plain flop
  has 196.7 ps to resolve before `in_ready` is due (specification,
  sections 16.2 and 16.4).
- The port reset test's self-test times release 2.0's engine from its
  finish stage's parasitics. Release 1.3's limits on SRAM views, the
  timed simulation, the gate-level reset from an unknown state and DRC
  hold for the grade as well.

The misses, limits and unchecked items of releases 1.0 to 1.3 and 2.0,
among them the timed `reset_min` at SS that keeps release 2.0 from being
signed off in full, are written down in the Release Notes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the checks of release 1.4 (`make r14-ci`) and release 2.1 (`make
grade-ci`) side by side, each in its own copy, and passes only if both
pass (23 minutes in run 89, on a clean clone, empty HOME). Each runs the lock, the sign-off command's design, bench,
coverage and mutant checks at both levels, synthesis and its proofs, the
partition's flow through detailed placement with the placement gate and
the early sign-off, the reset simulation, the TILE_CYCLES proof, the
lane's exit bound test and the port reset test on the RTL with its
mutant self-tests; release 1.4's part adds the REVISION test and the
spare check on the placed partition. Releases 1.2 and 1.3 keep their CI
targets (`ci-release`, `ci-eco13`) out of it. Layouts and timed runs are
not part of CI.

`make signoff` builds release 1.4 from a clean checkout in its copy
under `build/release_1.4/`: both levels to GDS with the spare stage, the
sign-off command at `knn_search` and `knn_engine`, and the project's own
scripts, each with its self-test: flat timing with the 30 ps window of
port registers and the clock report, scan shift, the four-state reset
simulation of the RTL and the routed netlists, the equivalence proofs of every netlist, the TILE_CYCLES
proof, the Vt report, the floorplan check, the hand-off, the timed
simulation with `reset_core` from unknown registers, the lane's exit
bound test, the port reset test, the reset windows, the REVISION tests,
the spare check and cover, and the comparison of both abstracts with
release 1.3's, whose layouts it builds on the way. `make grade-signoff`
does the same for release 2.1 under `build/grade_900/`.
`SIGNOFF_FLAGS=--record` renews the record rows (`make r14-record` and
`make grade-record` commit them), `make release` and `make grade-release`
apply the release bars, and `make handoff` and `make grade-handoff`
collect the views that the Integration Notes list. `make
signoff-release-1.3`, `signoff-release-1.2`, `signoff-release-1.0` and
`grade-signoff-2.0` rebuild and judge the older releases.
`build/` should be a link to a folder under /var/cache.

The project needs the sign-off command `signoff`, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses the open tools of the
machine (Verilator, OpenROAD's `openroad` for pictures, KLayout, Python
3 with pytest, which CI installs) and the synthesis, place-and-route,
simulation and equivalence tools, which are listed with their versions
and the steps that each runs in [tools/README.rst](tools/README.rst).
Everything that names them is in `tools/`.

## Documents

- [Specification](doc/plan.rst): requirements, floorplan, clocking, budgets and each release's change
- [Interface Specification](doc/interface.rst): ports, registers and outcomes at the interfaces
- [Search Partition Design](doc/partition.rst) and [Engine Design](doc/engine.rst): design of the two levels
- [Design Review](doc/design_review.rst): review findings and the tests that cover them
- [Integration Notes](doc/integration.rst): what chip integration needs, and each release's hand-off set
- [Release Notes](doc/release_notes.rst): every release with its runs, layouts, results, misses and hand-off set
- [Run Table](runs/runs.rst) and the run records in `runs/`
- `release_1.4/`: release 1.4's patches, configurations, record rows and pending list
- `grade_900/`: the grade's patch, release 2.1's configuration files, the grade's record rows and pending lists
- `eco/`: the patches of releases 1.1, 1.2 and 1.3 (specification, sections 12, 13 and 15)
