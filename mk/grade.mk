# ==============================================================
#  grade.mk   releases 2.0 and 2.1, the 900 MHz grade
# ==============================================================
# The grade is built in a copy of the project of its own. The copy
# takes the released files, the two patches of release 1.1 and 1.2 in
# order, and then grade_900/grade.patch, which holds every change of
# the grade: RTL, constraints, layout settings, floorplan and the
# sign-off configurations. The released files are never edited, so
# `make signoff` rebuilds the 800 MHz releases as they were. In the
# copy both levels are built from the patched RTL and are release 2.0
# (knn_search and knn_engine). Release 2.1 applies eco/reset_port.patch
# to a further copy of the grade's RTL and lays the change into 2.0's
# routed engine as knn_engine_eco21.

.PHONY: grade-sources grade grade-signoff grade-release grade-ci grade-handoff grade-record grade-pictures \
        grade-eco21-frozen

GRADE_DIR     := build/grade_900
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCH   := grade_900/grade.patch
GRADE_RECORD  := grade_900/signoff.csv
GRADE_PENDING := grade_900/pending
GRADE_COPIED  := Makefile mk flow scripts constraints signoff designs setup tools tests rtl tb model sim eco doc runs
GRADE_INPUTS  := $(sort $(foreach item,$(GRADE_COPIED),$(shell find $(item) -type f -not -name '*.pyc')))

# Settings of the copy's make: the partition's bench is that of the
# patched copy, and the timed simulation runs at the grade's period
GRADE_PERIOD_NS := 1.111

# The timed runs apply no uncertainty and no derate, and the paths that
# switch in every cycle have over 100 ps of slack at 1.111 ns, so the
# basic test passed at 1.0 and 0.9 ns without a violation. The
# self-test runs at 0.8 ns, with inputs 0.2 ns after the edge to fit.
GRADE_SELFTEST_NS       := 0.8
GRADE_SELFTEST_INPUT_NS := 0.2
GRADE_SCRIPTS   := equiv-synth equiv-place check-reset-netlist check-reset-netlist-selftest \
                   check-tile-cycles check-tile-cycles-selftest strip-sim strip-sim-selftest strip-sim-selftest-sdf \
                   strip-sim-power-on check-lane-bound check-lane-bound-selftest
GRADE_COMMON = CURRENT= SEARCH_DESIGN=knn_search ECO_PATCHES= STRIP_PERIOD_NS=$(GRADE_PERIOD_NS) \
  STRIP_SELFTEST_NS=$(GRADE_SELFTEST_NS) STRIP_SELFTEST_INPUT_NS=$(GRADE_SELFTEST_INPUT_NS)

# Release 2.1: release 1.3's change as an ECO on the grade's routed
# engine. The port reset test's self-test runs on release 2.0's engine,
# timed from its finish's parasitics.
GRADE_2_1 = $(GRADE_COMMON) ENGINE_DIR=build/knn_engine_eco21 ENGINE_CONFIG=signoff/knn_engine_eco21.toml \
  ENGINE_SOURCE=build/knn_engine_eco21/src ENGINE_PREPARE=eco21-sources ENGINE_CHECKS=check-eco21-frozen \
  ENGINE_SCRIPTS="$(GRADE_SCRIPTS) eco21-equiv eco21-equiv-test eco21-equiv-test-selftest port-reset-sim \
  port-reset-sim-selftest reset-windows reset-windows-selftest" \
  PORT_SELFTEST_DIR=build/knn_engine PORT_SELFTEST_SOURCE=. PORT_SELFTEST_PREPARE=

# Release 2.0: the engine laid out from the grade's own RTL, with its
# scripts' results in folders of their own
GRADE_2_0 = $(GRADE_COMMON) ENGINE_DIR=build/knn_engine ENGINE_CONFIG=signoff/knn_engine.toml ENGINE_SOURCE=. \
  ENGINE_PREPARE= ENGINE_CHECKS= ENGINE_SCRIPTS="$(GRADE_SCRIPTS)" CHECKS_DIR=build/release_2.0/checks \
  FLAT_DIR=build/release_2.0/flat_timing HANDOFF_DIR=build/release_2.0/handoff STRIP_DIR=build/release_2.0/strip_sim

# $(1) targets of the copy's make for release 2.1, $(2) for release 2.0
grade_make     = $(MAKE) -C $(GRADE_SRC) $(GRADE_2_1) $(1)
grade_make_2_0 = $(MAKE) -C $(GRADE_SRC) $(GRADE_2_0) $(1)

# ---------------------------------------------------------------
#  The copy
# ---------------------------------------------------------------
# Made again whenever a released file, a patch, the grade's record or a
# file of release 2.1 changes; its build folder lies beside it and
# survives, so that only the stages whose inputs changed are redone.
# Release 2.1's configuration, frozen table and design file join the
# copy after the patches.
GRADE_ECO21 := $(sort $(wildcard grade_900/eco21/*))

grade-sources: $(GRADE_SRC)/applied

$(GRADE_DIR)/src.sha: FORCE
	@mkdir -p $(GRADE_DIR)
	@$(STAMP) $@ $(GRADE_INPUTS) $(ECO_PATCHES) $(GRADE_PATCH) $(GRADE_RECORD) $(GRADE_PENDING) $(GRADE_ECO21)

$(GRADE_SRC)/applied: $(GRADE_DIR)/src.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) $(GRADE_DIR)/build
	cp -r $(GRADE_COPIED) $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCH); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(GRADE_SRC) < $$patch || exit 1; done
	cp $(filter %.toml,$(GRADE_ECO21)) $(GRADE_SRC)/signoff/
	cp $(filter %.json,$(GRADE_ECO21)) $(GRADE_SRC)/designs/
	cp $(GRADE_RECORD) $(GRADE_SRC)/runs/signoff.csv
	cp $(GRADE_PENDING) $(GRADE_SRC)/signoff/pending
	ln -s ../build $(GRADE_SRC)/build
	touch $@

# ---------------------------------------------------------------
#  Release 2.1
# ---------------------------------------------------------------
# From a clean checkout to GDS: release 2.0's levels, the ECO, the
# sign-off command at both levels and every project script.
# SIGNOFF_FLAGS passes on (--record, --release).
grade-signoff: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make,signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)")

# The sign-off command's release bars on a built grade, both levels
grade-release: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make,signoff-levels SIGNOFF_FLAGS=--release)

grade: $(GRADE_SRC)/applied
	$(call grade_make,backend eco21)

grade-handoff: $(GRADE_SRC)/applied
	$(call grade_make,handoff handoff-selftest)

grade-pictures: $(GRADE_SRC)/applied
	$(call grade_make,pictures eco21-pictures)

# The ECO stage's frozen table, taken into the grade's files
grade-eco21-frozen: $(GRADE_SRC)/applied
	$(call grade_make,build/knn_engine_eco21/eco_frozen.toml)
	cp $(GRADE_DIR)/build/knn_engine_eco21/eco_frozen.toml grade_900/eco21/knn_engine_eco21_frozen.toml

# The lock, the sign-off command's function checks on the partition and
# the ECO engine, the partition's synthesis, flow through detailed
# placement with the placement gate and its proofs, the patched engine's
# synthesis and its proof, the early sign-off, the RTL's reset
# simulation, the TILE_CYCLES proof, the lane's exit bound test and the
# port reset test's RTL form with its self-tests.
# In the copy the lock has nothing to compare, so it is checked here.
grade-ci: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make,model-test signoff-function synth build/knn_search/eq_synth/report.json \
	  build/knn_search/eq_place/report.json check-placed check-placed-selftest check-floorplan check-vt \
	  eco21-synth eco21-equiv-synth signoff-early check-reset check-tile-cycles check-lane-bound \
	  check-lane-bound-selftest port-reset-rtl port-reset-rtl-selftest)

# A --record run writes the copy's record, which is committed here
grade-record:
	cp $(GRADE_SRC)/runs/signoff.csv $(GRADE_RECORD)

# ---------------------------------------------------------------
#  Release 2.0
# ---------------------------------------------------------------
# The grade's engine as released, judged by its own configuration and
# scripts, with their results in folders of their own. Its timed
# reset_min misses at SS (grade_900/pending_2.0).
.PHONY: grade-signoff-2.0 grade-release-2.0 grade-handoff-2.0

grade-signoff-2.0: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make_2_0,signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)")

grade-release-2.0: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make_2_0,signoff-levels SIGNOFF_FLAGS=--release)

grade-handoff-2.0: $(GRADE_SRC)/applied
	$(call grade_make_2_0,handoff handoff-selftest)
