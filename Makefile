# ==============================================================
#  Makefile   kNN engine build, checks and sign-off targets
# ==============================================================

PYTHON ?= python3

# make signoff, handoff, release and ci judge release 1.4, which is
# built in a copy of its own (mk/release14.mk). In this folder, with
# CURRENT empty, they build release 1.3: the register port's reset
# change as an ECO on the routed release 1.2 engine, which is itself
# release 1.0 with the TILE_CYCLES ECO. These settings are release
# 1.3's; make signoff-release-1.2 and signoff-release-1.0 set them back.
CURRENT        := 1.4
ENGINE_DIR     := build/knn_engine_eco13
ENGINE_CONFIG  := signoff/knn_engine_eco13.toml
ENGINE_SOURCE  := build/knn_engine_eco13/src
ENGINE_PREPARE := eco-sources eco13-sources
ENGINE_CHECKS  := check-eco13-frozen
SEARCH_DESIGN  := knn_search_eco
ENGINE_SCRIPTS := eco13-equiv eco13-equiv-test eco13-equiv-test-selftest check-reset-netlist check-reset-netlist-selftest check-tile-cycles check-tile-cycles-selftest \
                  strip-sim strip-sim-selftest strip-sim-selftest-sdf port-reset-sim port-reset-sim-selftest reset-windows reset-windows-selftest

include tools/tools.mk
include mk/checks.mk

TECH_DIR := build/tech
LEVELS   := knn_search knn_engine
# Release 1.4 places its spares between the stitch and detailed placement
SPARE_STAGE :=
STAGES   := 1_floorplan 2_scan_swap 3_pdn 4_gplace 5_scan_stitch $(if $(SPARE_STAGE),5_spares) 6_dplace
CORNERS  := SS TT FF
MIN_RVT  := 30

STAMP := $(PYTHON) scripts/stamp.py

.PHONY: all setup synth layout abstract check check-vt check-vt-selftest \
        equiv equiv-synth equiv-place signoff-early ci ci-release clean FORCE \
        check-placed check-placed-selftest check-floorplan check-floorplan-selftest \
        signoff-function model-test equiv-final
.DELETE_ON_ERROR:
.SECONDARY:

# Each tool run takes THREADS cores of its own
.NOTPARALLEL:

all: setup synth layout check-vt

# ---------------------------------------------------------------
#  Technology set-up
# ---------------------------------------------------------------
setup: $(TECH_DIR)/manifest.json

build/tech.sha: FORCE
	@$(STAMP) $@ setup/asap7_setup.py --text "$(FLOW_HOME)"

$(TECH_DIR)/manifest.json: build/tech.sha
	$(PYTHON) setup/asap7_setup.py --out $(TECH_DIR)

# ---------------------------------------------------------------
#  RTL file lists
# ---------------------------------------------------------------
# The design files name the RTL, with patterns, in reading order
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; \
  print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' \
  designs/$(1).json 2>/dev/null)

COMMON_RTL := rtl/common/knn_pkg.sv $(filter-out %/knn_pkg.sv,$(wildcard rtl/common/*.sv))

RTL_knn_search := $(or $(call design_files,knn_search),\
  $(COMMON_RTL) $(wildcard rtl/search/*.sv))
RTL_knn_engine := $(or $(call design_files,knn_engine),\
  $(COMMON_RTL) $(wildcard rtl/search/*.sv) $(wildcard rtl/engine/*.sv))

# The engine sees each partition as a black box of its RTL ports
BLACKBOXES_knn_search :=
BLACKBOXES_knn_engine := knn_search

# ---------------------------------------------------------------
#  Synthesis
# ---------------------------------------------------------------
synth: $(LEVELS:%=build/%/synth.v)

build/%/synth.sha: FORCE | $(TECH_DIR)/manifest.json
	@$(STAMP) $@ tools/synth.tcl constraints/$*.sdc $(TECH_DIR)/manifest.tcl $(RTL_$*) \
	  --text "$(SYNTH_VERSION)" --text "$(BLACKBOXES_$*)"

build/%/synth.v: build/%/synth.sha
	@mkdir -p build/$*/logs
	LEVEL=$* BUILD_DIR=build/$* TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  $(SYNTH) > build/$*/logs/synth.log 2>&1 || { tail -30 build/$*/logs/synth.log; exit 1; }
	@$(call synth_summary,build/$*/logs/synth.log)

# ---------------------------------------------------------------
#  Layout stages
# ---------------------------------------------------------------
# Every stage reads the level's settings, the shared flow procedures,
# the constraints and the technology manifest besides its own script.
FLOW_HELPERS   := flow/common.tcl
ABSTRACT_DIR   := build/knn_search/abstract
ABSTRACT_STAGE := 10_finish
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/knn_search.lef $(CORNERS:%=$(ABSTRACT_DIR)/knn_search_%.lib)

STAGE_INPUTS_knn_search := constraints/knn_search.sdc constraints/knn_search_func.sdc constraints/knn_search_shift.sdc $(TECH_DIR)/manifest.json
STAGE_INPUTS_knn_engine := constraints/knn_engine.sdc constraints/knn_engine_func.sdc constraints/knn_engine_shift.sdc $(TECH_DIR)/manifest.json $(ABSTRACT_VIEWS)
# A respin places the pins from a file of the released layout
STAGE_INPUTS_knn_search += $(wildcard flow/knn_search_pins.tcl)
STAGE_INPUTS_knn_engine += $(wildcard flow/knn_engine_pins.tcl)

layout: $(LEVELS:%=build/%/6_dplace.odb)

define run_pnr
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) TECH_DIR=$(TECH_DIR) BUILD_DIR=build/$(1) THREADS=$(THREADS) $(3) \
	  $(PNR) flow/$(2).tcl > build/$(1)/logs/$(2)$(4).log 2>&1 \
	  || { tail -40 build/$(1)/logs/$(2)$(4).log; exit 1; }
endef

# $(1) level, $(2) stage, $(3) result of the stage before
define stage_rules
build/$(1)/$(2).sha: FORCE | build/$(1)/$(3) $$(STAGE_INPUTS_$(1))
	@$$(STAMP) $$@ flow/$(2).tcl flow/$(1).tcl $$(FLOW_HELPERS) build/$(1)/$(3) $$(STAGE_INPUTS_$(1)) \
	  --text "$$(PNR_VERSION)"

build/$(1)/$(2).odb: build/$(1)/$(2).sha
	$$(call run_pnr,$(1),$(2))
endef

PREVIOUS_1_floorplan   := synth.v
PREVIOUS_2_scan_swap   := 1_floorplan.odb
PREVIOUS_3_pdn         := 2_scan_swap.odb
PREVIOUS_4_gplace      := 3_pdn.odb
PREVIOUS_5_scan_stitch := 4_gplace.odb
PREVIOUS_5_spares      := 5_scan_stitch.odb
PREVIOUS_6_dplace      := $(if $(SPARE_STAGE),5_spares.odb,5_scan_stitch.odb)

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval $(call stage_rules,$(level),$(stage),$(PREVIOUS_$(stage))))))

# ---------------------------------------------------------------
#  Partition views
# ---------------------------------------------------------------
# One session for each corner, one after the other, because a session
# with several corners gives every view the slow clock-to-output. The
# LEF comes with the slow corner. The views are taken from the routed
# partition (ABSTRACT_STAGE), so the engine's stages follow every
# change there.
abstract: $(ABSTRACT_VIEWS)

$(ABSTRACT_DIR)/%.sha: FORCE | build/knn_search/$(ABSTRACT_STAGE).odb
	@mkdir -p $(ABSTRACT_DIR)
	@$(STAMP) $@ flow/abstract.tcl flow/knn_search.tcl $(FLOW_HELPERS) build/knn_search/$(ABSTRACT_STAGE).odb \
	  constraints/knn_search.sdc constraints/knn_search_views.sdc $(TECH_DIR)/manifest.json \
	  --text "$(PNR_VERSION)" --text "$*"

$(ABSTRACT_DIR)/knn_search_%.lib: $(ABSTRACT_DIR)/%.sha
	$(call run_pnr,knn_search,abstract,CORNER=$* ABSTRACT_DB=build/knn_search/$(ABSTRACT_STAGE).odb,_$*)

$(ABSTRACT_DIR)/knn_search.lef: $(ABSTRACT_DIR)/knn_search_SS.lib
$(ABSTRACT_DIR)/TT.sha: | $(ABSTRACT_DIR)/knn_search_SS.lib
$(ABSTRACT_DIR)/FF.sha: | $(ABSTRACT_DIR)/knn_search_TT.lib

# ---------------------------------------------------------------
#  Equivalence
# ---------------------------------------------------------------
CLOCKS_knn_search := --clock clk_core
CLOCKS_knn_engine := --clock clk_core --clock clk_reg
REFERENCE_LIBS = $(shell $(PYTHON) -c 'import json; m = json.load(open("$(TECH_DIR)/manifest.json")); \
  print(" ".join(m["liberty"]["SS"] + m["macro_libs"]))')

equiv: equiv-synth

equiv-synth: $(LEVELS:%=build/%/eq_synth/report.json)

build/%/eq_synth/report.json: build/%/synth.v
	$(EQUIV_JOB) --top $* --reference build/$*/synth_ref.v \
	  --netlist build/$*/synth.v --stages build/$*/synth_stages $(CLOCKS_$*) --out build/$*/eq_synth
	$(call equiv,build/$*/eq_synth)

# The placed netlist carries stitched chains, so the reference leaves
# out scan_out and the proof holds scan_en low.
equiv-place: $(LEVELS:%=build/%/eq_place/report.json)

build/%/6_dplace.v: build/%/6_dplace.odb
	LEVEL=$* DB=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > build/$*/logs/write_netlist.log 2>&1

build/%/place_ref.v: build/%/synth.v
	$(call synth_reference,$*,$(BLACKBOXES_$*),$(REFERENCE_LIBS),$@,$(RTL_$*)) \
	  > build/$*/logs/place_ref.log 2>&1

build/%/eq_place/report.json: build/%/6_dplace.v build/%/place_ref.v
	$(EQUIV_JOB) --top $* --reference build/$*/place_ref.v \
	  --netlist build/$*/6_dplace.v --scan $(CLOCKS_$*) --out build/$*/eq_place
	$(call equiv,build/$*/eq_place)

# The routed netlists, with their chains and spares, against the RTL
equiv-final: $(LEVELS:%=build/%/eq_final/report.json)

build/%/final_proof.v: build/%/10_finish.odb
	LEVEL=$* DB=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > build/$*/logs/write_final_netlist.log 2>&1

build/%/eq_final/report.json: build/%/final_proof.v build/%/place_ref.v
	$(EQUIV_JOB) --top $* --reference build/$*/place_ref.v \
	  --netlist build/$*/final_proof.v --scan $(CLOCKS_$*) --out build/$*/eq_final
	$(call equiv,build/$*/eq_final)

# ---------------------------------------------------------------
#  Checks
# ---------------------------------------------------------------
check: check-vt-selftest check-vt

# Every netlist, placement and GDS at hand, for each level. SLVT
# fails, and so does an RVT share under MIN_RVT.
VT_VIEWS = $(LEVELS:%=build/%/synth.v) $(wildcard $(LEVELS:%=build/%/6_dplace.def) $(LEVELS:%=build/%/final.gds) \
  $(ENGINE_DIR)/synth.v $(ENGINE_DIR)/final.gds)

check-vt: synth
	$(PYTHON) scripts/vt_report.py --min-rvt $(MIN_RVT) --block knn_search $(VT_VIEWS)

check-vt-selftest:
	@rm -rf build/selftest && mkdir -p build/selftest && cp -r tests/cases/slvt_views build/selftest/
	! $(PYTHON) scripts/vt_report.py tests/cases/vt_slvt.v
	! $(PYTHON) scripts/vt_report.py --min-rvt $(MIN_RVT) tests/cases/vt_low_rvt.v
	$(PYTHON) scripts/vt_report.py --min-rvt $(MIN_RVT) tests/cases/vt_mixed.v
	! $(PYTHON) setup/asap7_setup.py --check build/selftest/slvt_views
	@echo "check-vt-selftest: 4 passed, 0 failed"

# ---------------------------------------------------------------
#  Placement gate
# ---------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supplies fail the placed design. The timer
# only warns of a constraint that matches nothing, so its lines in
# the log fail the rule as well.
PLACED_GATE = LEVEL=$(1) TECH_DIR=$(TECH_DIR) BUILD_DIR=build/$(1) THREADS=$(THREADS) $(2) \
  $(PNR) flow/check_placed.tcl > $(3) 2>&1 && ! grep -E "$(PNR_SDC_WARNINGS)" $(3)

check-placed: build/knn_search/6_dplace.odb
	$(call PLACED_GATE,knn_search,,build/knn_search/logs/check_placed.log) \
	  || { grep -E "check_placed|$(PNR_SDC_WARNINGS)" build/knn_search/logs/check_placed.log; exit 1; }
	@grep "check_placed:" build/knn_search/logs/check_placed.log | tail -1

check-placed-selftest: build/knn_search/6_dplace.odb
	! ( $(call PLACED_GATE,knn_search,SDC_FILE=tests/cases/placed_bad.sdc,build/knn_search/logs/check_placed_bad.log) )
	@echo "check-placed-selftest: the bad constraint was caught"

# ---------------------------------------------------------------
#  Floorplan and scan targets
# ---------------------------------------------------------------
check-floorplan: build/knn_search/6_dplace.odb
	$(PYTHON) scripts/check_floorplan.py --level knn_search --def build/knn_search/6_dplace.def

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --level knn_search --def tests/cases/floorplan_bad.def --expect-fail

# ---------------------------------------------------------------
#  Sign-off
# ---------------------------------------------------------------
# The sign-off command is a required tool of its own (signoff help).
SIGNOFF_J     := 4
SIGNOFF_CHECK := lock,design,bench,coverage,mutants
SEARCH_VARS   := -D search_design=$(SEARCH_DESIGN)

# The engine's checks run on the patched copy of the sources
signoff-function: $(ENGINE_PREPARE)
	signoff run signoff/knn_search.toml $(SEARCH_VARS) --only $(SIGNOFF_CHECK) -j $(SIGNOFF_J) --out build/signoff/knn_search.function
	signoff run $(ENGINE_CONFIG) --only $(SIGNOFF_CHECK) -j $(SIGNOFF_J) --out build/signoff/knn_engine.function

# The partition is judged on its placement, the engine on its netlist
signoff-early: build/knn_search/6_dplace.odb $(ENGINE_DIR)/synth.v $(ENGINE_PREPARE)
	signoff run signoff/knn_search.toml $(SEARCH_VARS) --early build/knn_search/6_dplace.def -j $(SIGNOFF_J) --out build/signoff/knn_search.early
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/synth.v -j $(SIGNOFF_J) --out build/signoff/knn_engine.early

# ---------------------------------------------------------------
#  Model
# ---------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model

# ---------------------------------------------------------------
#  Continuous integration
# ---------------------------------------------------------------
# Release 1.4 and the grade's release 2.1 side by side, each in its own
# copy; the grade's log is printed at the end. Releases 1.2 and 1.3 keep
# their targets (ci-release, ci-eco13) out of it, since release 1.4's
# checks run on the same sources with the lane fixes on top.
ci:
	@mkdir -p build
	@$(MAKE) grade-ci > build/grade_ci.log 2>&1 & grade=$$!; \
	$(MAKE) r14-ci; current=$$?; \
	wait $$grade; graded=$$?; \
	tail -40 build/grade_ci.log; \
	echo "ci: release 1.4 exit $$current, release 2.1 exit $$graded"; \
	[ $$current -eq 0 ] && [ $$graded -eq 0 ]

ci-release: model-test check-vt-selftest check-floorplan-selftest check-reset check-reset-selftest \
    signoff-function synth equiv-synth build/knn_search/eq_place/report.json \
    check-placed check-placed-selftest check-floorplan check-vt signoff-early \
    eco-model-test check-tile-cycles check-tile-cycles-selftest

# Release 1.3's own checks: the sign-off command's function checks on
# the ECO engine's sources, synthesis of the patched engine and its
# proof, the four-state reset simulation and the TILE_CYCLES proof on
# the patched RTL, and the register port's reset test on the RTL
ECO13_CHECKS := CHECKS_DIR=build/checks_eco13

ci-eco13: eco13-sources
	signoff run $(ENGINE_CONFIG) --only $(SIGNOFF_CHECK) -j $(SIGNOFF_J) --out build/signoff/knn_engine_eco13.function
	$(MAKE) eco13-synth eco13-equiv-synth
	$(MAKE) check-reset check-reset-selftest check-tile-cycles check-tile-cycles-selftest port-reset-rtl port-reset-rtl-selftest \
	  $(ECO13_CHECKS)

clean:
	rm -rf $(LEVELS:%=build/%) $(TECH_DIR) build/tech.sha build/selftest

# ---------------------------------------------------------------
#  Clock tree, routing and stream
# ---------------------------------------------------------------
include mk/backend.mk
include mk/signoff.mk
include mk/eco.mk
include mk/strip_sim.mk
include mk/grade.mk
include mk/release14.mk
include mk/spares.mk
include mk/revision.mk
