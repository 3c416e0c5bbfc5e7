# ==============================================================
#  grade.mk   release 2.0, the 900 MHz grade of the strip
# ==============================================================
# The grade is built in a copy of the project of its own. The copy
# takes the released files, the two patches of release 1.1 and 1.2 in
# order, and then grade_900/grade.patch, which holds every change of
# the grade: RTL, constraints, layout settings, floorplan and the
# sign-off configurations. The released files are never edited, so
# `make signoff` rebuilds release 1.2 as it was. In the copy both
# levels are built from the patched RTL, as release 1.0 was from its
# own, and signed off as knn_search and knn_engine.

.PHONY: grade-sources grade grade-signoff grade-release grade-ci grade-handoff grade-record grade-pictures

GRADE_DIR     := build/grade_900
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCH   := grade_900/grade.patch
GRADE_RECORD  := grade_900/signoff.csv
GRADE_PENDING := grade_900/pending
GRADE_COPIED  := Makefile mk flow scripts constraints signoff designs setup tools tests rtl tb model sim eco doc runs
GRADE_INPUTS  := $(sort $(foreach item,$(GRADE_COPIED),$(shell find $(item) -type f -not -name '*.pyc')))

# Settings of the copy's make: the engine is laid out from its own RTL
# (no ECO), the partition's bench is that of the patched copy, and the
# timed simulation runs at the grade's period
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
GRADE_MODE = ENGINE_DIR=build/knn_engine ENGINE_CONFIG=signoff/knn_engine.toml ENGINE_SOURCE=. \
  ENGINE_PREPARE= ENGINE_CHECKS= SEARCH_DESIGN=knn_search ECO_PATCHES= \
  STRIP_PERIOD_NS=$(GRADE_PERIOD_NS) STRIP_SELFTEST_NS=$(GRADE_SELFTEST_NS) \
  STRIP_SELFTEST_INPUT_NS=$(GRADE_SELFTEST_INPUT_NS) ENGINE_SCRIPTS="$(GRADE_SCRIPTS)"

# $(1) targets of the copy's make
grade_make = $(MAKE) -C $(GRADE_SRC) $(GRADE_MODE) $(1)

# ---------------------------------------------------------------
#  The copy
# ---------------------------------------------------------------
# Made again whenever a released file, a patch or the grade's record
# changes; its build folder lies beside it and survives, so that only
# the stages whose inputs changed are redone.
grade-sources: $(GRADE_SRC)/applied

$(GRADE_DIR)/src.sha: FORCE
	@mkdir -p $(GRADE_DIR)
	@$(STAMP) $@ $(GRADE_INPUTS) $(ECO_PATCHES) $(GRADE_PATCH) $(GRADE_RECORD) $(GRADE_PENDING)

$(GRADE_SRC)/applied: $(GRADE_DIR)/src.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) $(GRADE_DIR)/build
	cp -r $(GRADE_COPIED) $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCH); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(GRADE_SRC) < $$patch || exit 1; done
	cp $(GRADE_RECORD) $(GRADE_SRC)/runs/signoff.csv
	cp $(GRADE_PENDING) $(GRADE_SRC)/signoff/pending
	ln -s ../build $(GRADE_SRC)/build
	touch $@

# ---------------------------------------------------------------
#  Targets of the grade
# ---------------------------------------------------------------
# From a clean checkout to GDS, the sign-off command at both levels
# and every project script. SIGNOFF_FLAGS passes on (--record, --release).
grade-signoff: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make,signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)")

# The sign-off command's release bars on a built grade, both levels
grade-release: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make,signoff-levels SIGNOFF_FLAGS=--release)

grade: $(GRADE_SRC)/applied
	$(call grade_make,backend)

grade-handoff: $(GRADE_SRC)/applied
	$(call grade_make,handoff handoff-selftest)

grade-pictures: $(GRADE_SRC)/applied
	$(call grade_make,pictures)

# The lock, the sign-off command's function checks at both levels,
# synthesis and its proofs, the partition's flow through detailed
# placement with the placement gate, the placed partition's proof, the
# early sign-off, the RTL's reset simulation, the TILE_CYCLES proof and
# the lane's exit bound test.
# In the copy the lock has nothing to compare, so it is checked here.
grade-ci: $(GRADE_SRC)/applied
	signoff lock
	$(call grade_make,model-test signoff-function synth equiv-synth build/knn_search/eq_place/report.json \
	  check-placed check-placed-selftest check-floorplan check-vt signoff-early check-reset check-tile-cycles \
	  check-lane-bound check-lane-bound-selftest)

# A --record run writes the copy's record, which is committed here
grade-record:
	cp $(GRADE_SRC)/runs/signoff.csv $(GRADE_RECORD)
