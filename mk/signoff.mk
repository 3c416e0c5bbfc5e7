# ==============================================================
#  signoff.mk   flat timing, clock report, hand-off and sign-off
# ==============================================================

.PHONY: flat-timing flat-timing-selftest clock-report clock-report-selftest \
        handoff engine-views signoff signoff-levels

FLAT_DIR     := build/flat_timing
FLAT_MODES   := func shift
FLAT_CORNERS := SS TT FF

# The finish writes the parasitics beside the netlist
$(foreach level,$(LEVELS),$(eval build/$(level)/final.spef: build/$(level)/10_finish.odb))

FLAT_INPUTS := $(TECH_DIR)/manifest.json scripts/flat_timing.tcl \
  $(foreach level,$(LEVELS),build/$(level)/final.v build/$(level)/final.spef)

# $(1) mode, $(2) corner, $(3) output folder, $(4) further settings
flat_session = MODE=$(1) CORNER=$(2) OUT_DIR=$(3) TECH_DIR=$(TECH_DIR) $(4) \
  $(PNR) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# ---------------------------------------------------------------
#  Flat timing
# ---------------------------------------------------------------
# One session for each mode and corner. Every session runs and prints
# its figures before the target fails on any negative slack.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$${mode},$${corner},$(FLAT_DIR),ARRIVALS=$$([ $$mode = func ] && echo 1 || echo 0)) \
	      || status=1; \
	    grep -h "^flat_timing: .* WNS" $(FLAT_DIR)/$${mode}_$$corner.log \
	      || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The tight constraints leave the layout a whole period of uncertainty
flat-timing-selftest: $(FLAT_INPUTS)
	@rm -rf $(FLAT_DIR)/selftest && mkdir -p $(FLAT_DIR)/selftest
	! $(call flat_session,func,SS,$(FLAT_DIR)/selftest,SDC_FILE=tests/cases/flat_tight.sdc)
	grep "^flat_timing: .*FAIL (setup, hold)" $(FLAT_DIR)/selftest/func_SS.log
	@echo "flat-timing-selftest: 1 passed, 0 failed"

# ---------------------------------------------------------------
#  Clock insertion and skew
# ---------------------------------------------------------------
# The functional session of each corner writes the arrivals. It ends
# with its slack verdict, which flat-timing judges.
$(FLAT_DIR)/arrivals_%.csv: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	$(call flat_session,func,$*,$(FLAT_DIR),ARRIVALS=1) \
	  || grep -q "^flat_timing: .*FAIL" $(FLAT_DIR)/func_$*.log \
	  || { tail -5 $(FLAT_DIR)/func_$*.log; exit 1; }

clock-report: $(FLAT_CORNERS:%=$(FLAT_DIR)/arrivals_%.csv)
	$(PYTHON) scripts/clock_report.py $^

CLOCK_SELFTEST_LOG := $(FLAT_DIR)/selftest/clock_report_bad.log

clock-report-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	$(PYTHON) scripts/clock_report.py tests/cases/clock_arrivals_good.csv > /dev/null
	! $(PYTHON) scripts/clock_report.py tests/cases/clock_arrivals_bad.csv > $(CLOCK_SELFTEST_LOG)
	grep -E "insertion SS .*FAIL" $(CLOCK_SELFTEST_LOG)
	grep -E "skew SS u_search1 .*FAIL" $(CLOCK_SELFTEST_LOG)
	grep -E "offset SS engine .*FAIL" $(CLOCK_SELFTEST_LOG)
	@echo "clock-report-selftest: 2 passed, 0 failed"

# ---------------------------------------------------------------
#  Engine views
# ---------------------------------------------------------------
ENGINE_VIEWS_DIR := build/knn_engine/abstract
ENGINE_VIEWS     := $(ENGINE_VIEWS_DIR)/knn_engine.lef $(CORNERS:%=$(ENGINE_VIEWS_DIR)/knn_engine_%.lib)

engine-views: $(ENGINE_VIEWS)

$(ENGINE_VIEWS_DIR)/knn_engine_%.lib: build/knn_engine/10_finish.odb build/knn_engine/final.spef \
    $(ABSTRACT_VIEWS) scripts/engine_views.tcl constraints/knn_engine.sdc
	@mkdir -p $(ENGINE_VIEWS_DIR) build/knn_engine/logs
	CORNER=$* OUT_DIR=$(ENGINE_VIEWS_DIR) TECH_DIR=$(TECH_DIR) $(PNR) scripts/engine_views.tcl \
	  > build/knn_engine/logs/engine_views_$*.log 2>&1 \
	  || { tail -20 build/knn_engine/logs/engine_views_$*.log; exit 1; }

$(ENGINE_VIEWS_DIR)/knn_engine.lef: $(ENGINE_VIEWS_DIR)/knn_engine_SS.lib

# ---------------------------------------------------------------
#  Hand-off
# ---------------------------------------------------------------
# Copies, not links, so that a later build leaves the hand-off as it was
HANDOFF_DIR := build/handoff

HANDOFF_VIEWS_knn_search := $(ABSTRACT_VIEWS)
HANDOFF_VIEWS_knn_engine := $(ENGINE_VIEWS)

define handoff_rule
handoff: $(HANDOFF_DIR)/$(1)/SHA256SUMS

$(HANDOFF_DIR)/$(1)/SHA256SUMS: build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef \
    $$(HANDOFF_VIEWS_$(1)) $(wildcard constraints/$(1)*.sdc)
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp build/$(1)/final.gds  $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/final.v    $(HANDOFF_DIR)/$(1)/$(1).v
	cp build/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $$(HANDOFF_VIEWS_$(1)) $(wildcard constraints/$(1)*.sdc) $(HANDOFF_DIR)/$(1)/
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$$$(ls | grep -v SHA256SUMS) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	@ls $(HANDOFF_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

# ---------------------------------------------------------------
#  Sign-off
# ---------------------------------------------------------------
SIGNOFF_THREADS := 8

# The engine's run is the larger one. It waits up to half an hour for
# 12 GB of free memory, to leave room for other runs on the machine.
SIGNOFF_FREE_GB := 12

wait_for_memory = for minute in $$(seq 30); do \
  [ $$(free -g | awk '/^Mem:/ {print $$7}') -ge $(SIGNOFF_FREE_GB) ] && break; sleep 60; done

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release applies
# the release bars
SIGNOFF_FLAGS :=

signoff-levels: backend gds check-bumps
	signoff run signoff/knn_search.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	@$(wait_for_memory)
	signoff run signoff/knn_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Both levels are rebuilt first, and the own scripts follow the
# sign-off command, one after the other
signoff: backend gds signoff-levels check-reset check-scan check-vt flat-timing clock-report check-floorplan
