# ==============================================================
#  tools.mk   tool commands, versions and thread counts
# ==============================================================

THREADS := 8

# ---------------------------------------------------------------
#  Synthesis
# ---------------------------------------------------------------
SYNTH         := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# The size summary lines of a synthesis log: $(1) log
synth_summary = grep -h "FLOW-04[0-2]" $(1)

# Reference of the RTL without scan_out, for proofs of a netlist with
# stitched chains: $(1) top, $(2) black boxes, $(3) Liberty files,
# $(4) reference, $(5) sources
synth_reference = gatesyn ref --threads $(THREADS) --top $(1) $(2:%=--blackbox %) $(3:%=--lib %) \
  --remove-port scan_out --findings $(4:.v=.found) -o $(4) $(5)

# ---------------------------------------------------------------
#  Placement and routing
# ---------------------------------------------------------------
PNR         := laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Warnings of the timer for constraints that match nothing
PNR_SDC_WARNINGS := not found|does nothing

# The tree builder trades skew for data slack unless bounded. Without a
# bound it spent 190 ps of skew on data paths in the partition.
CTS_ARGS := -max_skew 40

# Repair in the functional ECO moves no cell that was placed before it
# and does not place the die again behind the tree
ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again

# ---------------------------------------------------------------
#  Simulation
# ---------------------------------------------------------------
# tools/simulate.sh takes the thread count, the top, a file list and
# plusargs, so that the project's scripts hold no simulator options
SIM         := $(CURDIR)/tools/simulate.sh
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Warnings of the simulator for a delay file that it could not read or
# applied only in part. It runs on regardless, so gate-level runs fail on
# them instead.
SIM_SDF_WARNINGS := the SDF file|entries were not applied

# Timed runs: tools/simulate_timed.sh takes the delay files, and the
# simulator prints one summary for each file and scope, with the count
# of entries found and applied, which every timed run must match
SIM_TIMED       := $(CURDIR)/tools/simulate_timed.sh
SIM_SDF_SUMMARY := ^\[sdf\] (\S+) \(.*cells (\d+)/(\d+) matched.*IOPATH (\d+) \((\d+) applied\).*INTERCONNECT/PORT (\d+) \((\d+) applied.*TIMINGCHECK (\d+) \((\d+) applied\).*parse errors (\d+)

# ---------------------------------------------------------------
#  Equivalence
# ---------------------------------------------------------------
EQUIV_JOB     := $(PYTHON) tools/eqcheck_job.py --threads $(THREADS)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# The checker refuses paths through the build link, so it runs in the
# real job folder, $(1)
equiv = cd "$$(realpath $(1))" && eqcheck --config job.yaml > equiv.log 2>&1 \
  || { tail -5 equiv.log; exit 1; }; tail -1 equiv.log

# A self-test's proof must end in a difference, exit 1 with its verdict
# in the report; a crash, time-out or undecided proof fails it
equiv_differs = cd "$$(realpath $(1))" && { eqcheck --config job.yaml > equiv.log 2>&1; test $$? -eq 1; } \
  && grep -Eq '"verdict": ?"NOT-EQUIVALENT"' report.json || { tail -5 equiv.log; exit 1; }; tail -1 equiv.log
