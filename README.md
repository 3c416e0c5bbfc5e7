# Pollack-KNN: kNN grid-index engine

`knn_engine` finds, for every query of a tile of up to 1,024 points and
256 queries, the K nearest points (K from 1 to 16) by squared Euclidean
distance. Points are bucketed into an 8x8x8 grid, sorted into cell order
and broadcast into four identical search partitions (`knn_search`), each
of which walks shells of cells around a batch's home cell and scores one
point per cycle against four queries. The block is implemented on ASAP7
with RVT and LVT cells only (no SLVT) at 800 MHz, as one hardened
partition placed four times and a top level, in a 5:1 strip with 43 SRAM
macros.

![Routed strip: u_search0 and u_search1, the engine region, u_search2 and u_search3 (mirrored)](doc/layout_strip.png)

## Status

The design is not signed off. Both levels are routed to GDS, and the
figures below come from the layouts built from commit 280784f. In the
sign-off command's full runs at that commit, 26 checks passed at the
partition and 27 at the engine (drc, lvs, slack, clocks, electrical,
equivalence, rtl, crossings, structure, coverage, mutants, power among
them). What is still open stands in `signoff/pending` with its figure:
the engine's VDD drop of 2.545% against 2.5%, the partition's gate-level
simulation (fixed in the bench afterwards and passing alone, full run not
repeated), the run record, and the engine's levels check, which waits for
the partition's PASS. The project's own scripts pass on the routed
layouts: flat timing in both modes at SS, TT and FF, clock insertion and
skew, scan shift through all 40 chains, the four-state reset simulation,
the Vt report and the floorplan and placement gates.

RTL freeze is declared at commit 9f3fa84. Later RTL changes need a reason
from a report, a review or a failing test, named in the commit message.
Known weaknesses: five surviving mutants at the partition and four at the
engine (listed in the sign-off report's notes) only slow the walk or change
the partition chosen for a batch, and no test bounds each tile's search
time yet; the SRAM timing views are typical only, so figures on SRAM paths
are estimates.

## Targets and results

The table compares each target with its measured figure and names the
run that gave it. "Sign-off" is the sign-off command, "flat" the
project's flat timing and clock scripts over the whole strip.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.25 ns | setup slack +65 ps (partition), +108 ps (engine); +53.6 ps flat | sign-off slack; flat timing |
| Hold, every corner and mode | 0 ps | +10.3 ps (partition), +9.1 ps (engine); +9.3 ps flat | sign-off slack; flat timing |
| Clock insertion at SS | 595 ps | 387 ps latest clock pin | flat clock report |
| Skew over the strip | 100 ps | 33.9 ps at SS | flat clock report |
| Skew inside a partition | 50 ps | 20.0 ps at SS | flat clock report |
| Engine registers against the partitions | 50 ps | 5.2 ps at SS | flat clock report |
| Partition starting utilization | 54% | 54.7% placed, 55.9% routed | run 002; sign-off placement |
| Static IR drop, partition | 0.5% | 0.288% | sign-off ir |
| Static IR drop, engine | 2.5% | 2.545% VDD (missed, listed in signoff/pending) | sign-off ir |
| RVT share per level | at least 30% | 77.0% partition, 87.6% engine's own cells (final GDS) | Vt report |
| SLVT instances | 0 | 0 in every netlist and GDS | Vt report |
| Build throughput | 0.98 points per cycle | 1.000 | bench workload |
| Stream throughput | 0.98 points per cycle | 1.019 | bench workload |
| Partition instances | about 27,000 | 25,223 logic cells synthesized, 28,174 placed | sign-off size, placement |
| Engine own instances | about 18,000 | 8,272 logic cells synthesized, 12,581 placed | sign-off size, placement |
| SRAM macros | 43 | 43 | floorplan check; sign-off macros |
| Strip aspect | 5:1 | 644.7 x 131.2 um (4.9:1) | sign-off placement |
| Power on the workload | | 48.9 mW per partition, 237.4 mW engine with SRAM estimates | sign-off power |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock,
design, bench and mutant checks at both levels, synthesis and its
equivalence proofs, the partition's flow from floorplan through detailed
placement with the placement gate (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the
equivalence proof of the placed partition, the floorplan and scan target
check, the Vt report, the four-state reset simulation, and the early
sign-off of both levels, each of the project's own checks together with
the bad input that it must reject.

`make backend` builds both levels to GDS (partition first, then the
engine against the routed partition's views), `make handoff` collects the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under
`build/handoff/`, and `make signoff` rebuilds every level from a clean
checkout and runs the sign-off command and the project's own scripts
(flat timing over the hierarchy, clock insertion and skew over the strip,
scan shift through all 40 chains, four-state reset, Vt mix, floorplan).
`build/` should be a link to a folder under /var/cache.

Required tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS is signed off), the open tools of the
machine (Verilator, OpenROAD's `openroad` for pictures, KLayout, Python 3
with pytest, which CI installs), and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). Everything that names those four
tools is in `tools/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and outcomes at the interfaces
- `doc/partition.rst`, `doc/engine.rst`: design of the two levels
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
