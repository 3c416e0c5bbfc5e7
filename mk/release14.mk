# ==============================================================
#  release14.mk   release 1.4, the strip laid out anew
# ==============================================================
# Release 1.4 is built in a copy of the project of its own, as the grade
# is. The copy takes the released files and then, in order, the patches
# of releases 1.1 to 1.3 and release 1.4's own: rtl.patch (the lane and
# walker fixes and the revision register), layout.patch (release 1.3's
# outline), spares.patch (the spare stage's settings) and clock.patch
# (the partitions' clock trimmed to the engine's). Its sign-off
# configurations, record and pending list replace the copy's after the
# patches. In the copy both levels are laid out anew from synthesis as
# knn_search and knn_engine, with the spare stage after the stitch. make
# signoff, handoff, release and ci judge release 1.4 there. Release 1.3
# keeps its targets in this folder (signoff-release-1.3 and the rest).

.PHONY: r14-sources r14-ci r14-record r14-pictures r14-rtl-diff r14-pins release check-lef check-lef-selftest

R14_DIR     := build/release_1.4
R14_SRC     := $(R14_DIR)/src
R14_PATCHES := $(ECO13_PATCHES) $(wildcard release_1.4/rtl.patch release_1.4/layout.patch release_1.4/spares.patch \
  release_1.4/clock.patch)
R14_CONFIGS := $(sort $(wildcard release_1.4/*.toml))
R14_PINS    := release_1.4/search_pins.tcl release_1.4/engine_pins.tcl
R14_RECORD  := release_1.4/signoff.csv
R14_PENDING := release_1.4/pending
R14_COPIED  := Makefile mk flow scripts constraints signoff designs setup tools tests rtl tb model sim eco doc runs
R14_INPUTS  := $(sort $(foreach item,$(R14_COPIED),$(shell find $(item) -type f -not -name '*.pyc')))

# The copy's root lies two folders under this build folder, which holds
# release 1.3's levels and the release 1.2 engine that the copy's
# checks compare with
R14_BEFORE := ../..

# Every script of release 1.3's target, with the lane and reset checks
# that the grade runs, the proofs of the routed netlists, the revision
# register's tests, the spare check and the comparison of the views.
# The scripts that compare with the releases before run apart, once
# those are built (R14_AFTER).
R14_SCRIPTS := equiv-synth equiv-place equiv-final check-reset-netlist check-reset-netlist-selftest \
  check-tile-cycles check-tile-cycles-selftest check-lane-bound check-lane-bound-selftest \
  strip-sim strip-sim-selftest strip-sim-selftest-sdf strip-sim-power-on port-reset-sim \
  reset-windows reset-windows-selftest check-revision check-revision-selftest check-revision-netlist \
  check-revision-netlist-selftest check-revision-flips \
  check-spares check-spares-selftest check-spares-cover check-spares-cover-selftest check-lef check-lef-selftest

R14_VARS = CURRENT= SPARE_STAGE=1 SEARCH_DESIGN=knn_search ECO_PATCHES= ENGINE_DIR=build/knn_engine \
  ENGINE_CONFIG=signoff/knn_engine.toml ENGINE_SOURCE=. ENGINE_PREPARE= ENGINE_CHECKS= \
  ENGINE_SCRIPTS="$(R14_SCRIPTS)" PORT_SELFTEST_DIR=$(R14_BEFORE)/knn_engine_eco \
  PORT_SELFTEST_SOURCE=$(R14_BEFORE)/knn_engine_eco/src PORT_SELFTEST_PREPARE=

# $(1) targets of the copy's make
r14_make = $(MAKE) -C $(R14_SRC) $(R14_VARS) $(1)

# What the copy compares with: release 1.3's views and layout and
# release 1.2's engine, built here from the same checkout, and the
# scripts that read them
R14_REFERENCES := $(ABSTRACT_DIR)/knn_search.lef $(ECO13_DIR)/abstract/knn_engine.lef $(ECO_DIR)/final.v eco-sources
R14_AFTER      := check-lef check-spares-cover check-spares-cover-selftest port-reset-sim-selftest

# ---------------------------------------------------------------
#  The copy
# ---------------------------------------------------------------
r14-sources: $(R14_SRC)/applied

$(R14_DIR)/src.sha: FORCE
	@mkdir -p $(R14_DIR)
	@$(STAMP) $@ $(R14_INPUTS) $(R14_PATCHES) $(R14_CONFIGS) $(R14_PINS) $(R14_RECORD) $(R14_PENDING)

$(R14_SRC)/applied: $(R14_DIR)/src.sha
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC) $(R14_DIR)/build
	cp -r $(R14_COPIED) $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(R14_SRC) < $$patch || exit 1; done
	cp $(R14_CONFIGS) $(R14_SRC)/signoff/
	cp release_1.4/search_pins.tcl $(R14_SRC)/flow/knn_search_pins.tcl
	cp release_1.4/engine_pins.tcl $(R14_SRC)/flow/knn_engine_pins.tcl
	cp $(R14_RECORD) $(R14_SRC)/runs/signoff.csv
	cp $(R14_PENDING) $(R14_SRC)/signoff/pending
	ln -s ../build $(R14_SRC)/build
	touch $@

# The pins of both levels are placed where release 1.3 has them, since
# the pin placer's choice follows the netlist. The files are generated
# from release 1.3's routed layouts and committed, so that the
# floorplan does not wait for release 1.3's build; check-lef compares
# the outcome.
r14-pins: build/knn_search/final.def $(ECO13_DIR)/final.def scripts/pin_places.py
	$(PYTHON) scripts/pin_places.py build/knn_search/final.def release_1.4/search_pins.tcl \
	  --source "release 1.3's routed partition, build/knn_search/final.def (make r14-pins)"
	$(PYTHON) scripts/pin_places.py $(ECO13_DIR)/final.def release_1.4/engine_pins.tcl \
	  --source "release 1.3's routed engine, build/knn_engine_eco13/final.def (make r14-pins)"

# Release 1.4's RTL against release 1.3's patched copy
r14-rtl-diff: $(R14_SRC)/applied eco13-sources
	diff -ruN $(ECO13_SRC)/rtl $(R14_SRC)/rtl > $(R14_DIR)/rtl.diff; test $$? -eq 1
	@diffstat $(R14_DIR)/rtl.diff 2>/dev/null || grep -c "^[-+][^-+]" $(R14_DIR)/rtl.diff

# ---------------------------------------------------------------
#  Release 1.4
# ---------------------------------------------------------------
ifeq ($(CURRENT),1.4)

# From a clean checkout to GDS: release 1.3's levels and release 1.2's
# engine here, beside the copy's two levels, the sign-off command at
# both of them and every project script. SIGNOFF_FLAGS passes on.
signoff: $(R14_SRC)/applied
	signoff lock
	@$(MAKE) CURRENT= $(R14_REFERENCES) > $(R14_DIR)/references.log 2>&1 & references=$$!; \
	$(call r14_make,signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" ENGINE_SCRIPTS="$(filter-out $(R14_AFTER),$(R14_SCRIPTS))"); \
	built=$$?; wait $$references; referenced=$$?; tail -5 $(R14_DIR)/references.log; \
	if [ $$referenced -eq 0 ]; then $(call r14_make,$(R14_AFTER)); compared=$$?; \
	else compared=1; fi; \
	echo "signoff: release 1.4 exit $$built, release 1.3 and 1.2 references exit $$referenced, views and port self-test exit $$compared"; \
	[ $$built -eq 0 ] && [ $$referenced -eq 0 ] && [ $$compared -eq 0 ]

handoff: $(R14_SRC)/applied
	$(call r14_make,handoff handoff-selftest)

# The sign-off command's release bars on the built copy, both levels
release: $(R14_SRC)/applied
	signoff lock
	$(call r14_make,signoff-levels SIGNOFF_FLAGS=--release)

endif

r14-pictures: $(R14_SRC)/applied
	$(call r14_make,pictures spare-pictures)

# A --record run writes the copy's record, which is committed here
r14-record:
	cp $(R14_SRC)/runs/signoff.csv $(R14_RECORD)

# The lock, the sign-off command's function checks at both levels,
# synthesis of both levels and their proofs, the partition's flow
# through detailed placement with the spares, its placement gate, proof
# and spare check, the early sign-off, the RTL's reset simulation, the
# TILE_CYCLES proof, the lane's exit bound test, the revision register's
# RTL test and the port reset test's RTL form, each with its self-test
R14_CI := model-test check-vt-selftest check-floorplan-selftest check-reset check-reset-selftest signoff-function \
  synth equiv-synth build/knn_search/eq_place/report.json check-placed check-placed-selftest check-floorplan \
  check-spares-placed check-spares-selftest check-vt signoff-early check-tile-cycles check-tile-cycles-selftest \
  check-lane-bound check-lane-bound-selftest check-revision check-revision-selftest port-reset-rtl port-reset-rtl-selftest

r14-ci: $(R14_SRC)/applied
	signoff lock
	$(call r14_make,$(R14_CI))

# ---------------------------------------------------------------
#  Views against release 1.3
# ---------------------------------------------------------------
# The partition's and the strip's abstracts must keep release 1.3's
# outline, pins and obstructions. Run in the copy, whose references lie
# in the build folder above it.
LEF_BEFORE_knn_search := $(R14_BEFORE)/knn_search/abstract/knn_search.lef
LEF_BEFORE_knn_engine := $(R14_BEFORE)/knn_engine_eco13/abstract/knn_engine.lef
LEF_SELFTEST          := build/selftest/lef

check-lef: $(ABSTRACT_DIR)/knn_search.lef $(ENGINE_VIEWS_DIR)/knn_engine.lef
	@status=0; \
	$(PYTHON) scripts/compare_lef.py $(ABSTRACT_DIR)/knn_search.lef $(LEF_BEFORE_knn_search) || status=1; \
	$(PYTHON) scripts/compare_lef.py $(ENGINE_VIEWS_DIR)/knn_engine.lef $(LEF_BEFORE_knn_engine) || status=1; \
	exit $$status

# A copy with one pin renamed must differ
check-lef-selftest: $(ENGINE_VIEWS_DIR)/knn_engine.lef
	@mkdir -p $(LEF_SELFTEST)
	sed -e "s/\<clk_reg\>/clk_regx/" $(ENGINE_VIEWS_DIR)/knn_engine.lef > $(LEF_SELFTEST)/knn_engine.lef
	$(PYTHON) scripts/compare_lef.py --expect-fail $(LEF_SELFTEST)/knn_engine.lef $(ENGINE_VIEWS_DIR)/knn_engine.lef

# ---------------------------------------------------------------
#  Spare pictures
# ---------------------------------------------------------------
# Spare groups in a colour of their own, over each level's layout
.PHONY: spare-pictures

spare-pictures: $(LEVELS:%=build/%/spares.png)

build/%/spares.png: build/%/10_finish.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py build/$*/final.def $@ --group '^spare_' --rest --indexed \
	  > build/$*/logs/picture_spares.log 2>&1 || { tail -20 build/$*/logs/picture_spares.log; exit 1; }
