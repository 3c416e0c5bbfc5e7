# ==============================================================
#  signoff.mk   flat timing, clock report, hand-off and sign-off
# ==============================================================

.PHONY: flat-timing flat-timing-selftest clock-report clock-report-selftest \
        handoff handoff-selftest engine-views signoff signoff-levels

FLAT_DIR     := build/flat_timing
FLAT_MODES   := func shift
FLAT_CORNERS := SS TT FF

# The finish writes the parasitics beside the netlist
$(foreach level,$(LEVELS),$(eval build/$(level)/final.spef: build/$(level)/10_finish.odb))

FLAT_INPUTS := $(TECH_DIR)/manifest.json scripts/flat_timing.tcl \
  build/knn_search/final.v build/knn_search/final.spef $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef

# $(1) mode, $(2) corner, $(3) output folder, $(4) further settings
flat_session = MODE=$(1) CORNER=$(2) OUT_DIR=$(3) TECH_DIR=$(TECH_DIR) ENGINE_DIR=$(ENGINE_DIR) $(4) \
  $(PNR) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# ---------------------------------------------------------------
#  Flat timing
# ---------------------------------------------------------------
# One session for each mode and corner. Every session runs and prints
# its figures before the target fails on any negative slack or port
# register outside the window.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$${mode},$${corner},$(FLAT_DIR),ARRIVALS=$$([ $$mode = func ] && echo 1 || echo 0)) \
	      || status=1; \
	    grep -h "^flat_timing: .* \(WNS\|port registers\)" $(FLAT_DIR)/$${mode}_$$corner.log \
	      || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The tight constraints leave the layout a whole period of uncertainty,
# and the window case clocks one register behind in_valid 60 ps late
flat-timing-selftest: $(FLAT_INPUTS) tests/cases/flat_tight.sdc tests/cases/flat_window_bad.sdc
	@rm -rf $(FLAT_DIR)/selftest && mkdir -p $(FLAT_DIR)/selftest/window
	! $(call flat_session,func,SS,$(FLAT_DIR)/selftest,SDC_FILE=tests/cases/flat_tight.sdc)
	grep "^flat_timing: .*FAIL (setup, hold)" $(FLAT_DIR)/selftest/func_SS.log
	! $(call flat_session,func,SS,$(FLAT_DIR)/selftest/window,SDC_FILE=tests/cases/flat_window_bad.sdc)
	grep "^flat_timing: func  SS .*FAIL (port window)$$" $(FLAT_DIR)/selftest/window/func_SS.log
	grep "^flat_timing: func SS clk_core: .* [1-9][0-9]* outside, FAIL" $(FLAT_DIR)/selftest/window/func_SS.log
	@echo "flat-timing-selftest: 2 passed, 0 failed"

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
ENGINE_VIEWS_DIR := $(ENGINE_DIR)/abstract
ENGINE_VIEWS     := $(ENGINE_VIEWS_DIR)/knn_engine.lef $(CORNERS:%=$(ENGINE_VIEWS_DIR)/knn_engine_%.lib)

engine-views: $(ENGINE_VIEWS)

$(ENGINE_VIEWS_DIR)/knn_engine_%.lib: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.spef \
    $(ABSTRACT_VIEWS) scripts/engine_views.tcl constraints/knn_engine.sdc constraints/knn_engine_views.sdc
	@mkdir -p $(ENGINE_VIEWS_DIR) $(ENGINE_DIR)/logs
	CORNER=$* ENGINE_DIR=$(ENGINE_DIR) OUT_DIR=$(ENGINE_VIEWS_DIR) TECH_DIR=$(TECH_DIR) $(PNR) scripts/engine_views.tcl \
	  > $(ENGINE_DIR)/logs/engine_views_$*.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/engine_views_$*.log; exit 1; }

$(ENGINE_VIEWS_DIR)/knn_engine.lef: $(ENGINE_VIEWS_DIR)/knn_engine_SS.lib

# ---------------------------------------------------------------
#  Hand-off
# ---------------------------------------------------------------
# Copies, not links, so that a later build leaves the hand-off as it was.
# Each level's copies are checked before their checksums are written: a
# view that is missing, empty or of another design, or an abstract whose
# pins differ from the final DEF, fails the target and leaves no
# SHA256SUMS behind.
HANDOFF_DIR := build/handoff

HANDOFF_VIEWS_knn_search := $(ABSTRACT_VIEWS)
HANDOFF_VIEWS_knn_engine := $(ENGINE_VIEWS)

ifeq ($(CURRENT),)
handoff: $(LEVELS:%=$(HANDOFF_DIR)/%/SHA256SUMS) $(HANDOFF_DIR)/tech/SHA256SUMS $(HANDOFF_DIR)/vt_report.txt
endif

LAYOUT_DIR_knn_search := build/knn_search
LAYOUT_DIR_knn_engine := $(ENGINE_DIR)

define handoff_rule
$(HANDOFF_DIR)/$(1)/SHA256SUMS: $(2)/final.gds $(2)/final.v $(2)/final.spef $(2)/final.def \
    $$(HANDOFF_VIEWS_$(1)) $(wildcard constraints/$(1)*.sdc) scripts/check_handoff.py $(TECH_DIR)/manifest.json
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/final.gds  $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/final.v    $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $$(HANDOFF_VIEWS_$(1)) $(wildcard constraints/$(1)*.sdc) $(HANDOFF_DIR)/$(1)/
	$(PYTHON) scripts/check_handoff.py --level $(1) --block knn_search --tech-dir $(TECH_DIR) \
	  --def $(2)/final.def $(HANDOFF_DIR)/$(1) > $(HANDOFF_DIR)/$(1)/check.log
	@tail -1 $(HANDOFF_DIR)/$(1)/check.log
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$$$(ls | grep -v SHA256SUMS) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level),$(LAYOUT_DIR_$(level)))))

# Technology set-up script and the listing of the views it derives
$(HANDOFF_DIR)/tech/SHA256SUMS: $(TECH_DIR)/manifest.json setup/asap7_setup.py
	rm -rf $(HANDOFF_DIR)/tech && mkdir -p $(HANDOFF_DIR)/tech
	cp setup/asap7_setup.py $(HANDOFF_DIR)/tech/
	$(PYTHON) setup/asap7_setup.py --list $(TECH_DIR) > $(HANDOFF_DIR)/tech/manifest.txt
	@grep "^SLVT:" $(HANDOFF_DIR)/tech/manifest.txt
	cd $(HANDOFF_DIR)/tech && sha256sum asap7_setup.py manifest.txt > SHA256SUMS

# Vt mix of the netlist and GDS copied for each level
HANDOFF_VT_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).gds)

$(HANDOFF_DIR)/vt_report.txt: $(LEVELS:%=$(HANDOFF_DIR)/%/SHA256SUMS) scripts/vt_report.py
	$(PYTHON) scripts/vt_report.py --min-rvt $(MIN_RVT) --block knn_search $(HANDOFF_VT_VIEWS) > $@
	@cat $@

# Each bad copy holds the good views of the engine but one, which must
# fail the check
HANDOFF_SELFTEST := build/selftest/handoff

handoff_case = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1) \
  && cp -s $(abspath $(HANDOFF_DIR)/knn_engine)/*.* $(HANDOFF_SELFTEST)/$(1)/ \
  && rm $(HANDOFF_SELFTEST)/$(1)/$(2)
handoff_check = ! $(PYTHON) scripts/check_handoff.py --level knn_engine --block knn_search --tech-dir $(TECH_DIR) \
  --def $(ENGINE_DIR)/final.def $(HANDOFF_SELFTEST)/$(1) > $(HANDOFF_SELFTEST)/$(1).log 2>&1

handoff-selftest: $(LEVELS:%=$(HANDOFF_DIR)/%/SHA256SUMS)
	$(call handoff_case,empty,knn_engine_TT.lib) && touch $(HANDOFF_SELFTEST)/empty/knn_engine_TT.lib
	$(call handoff_check,empty)
	$(call handoff_case,no_cell,knn_engine_SS.lib) && echo "library (knn_engine_SS) { }" > $(HANDOFF_SELFTEST)/no_cell/knn_engine_SS.lib
	$(call handoff_check,no_cell)
	$(call handoff_case,no_top,knn_engine.gds) && ln -s $(abspath $(HANDOFF_DIR)/knn_search/knn_search.gds) $(HANDOFF_SELFTEST)/no_top/knn_engine.gds
	$(call handoff_check,no_top)
	$(call handoff_case,missing,knn_engine.spef)
	$(call handoff_check,missing)
	$(call handoff_case,stale_lef,knn_engine.lef) && sed -e "s/\<clk_core\>/clk_swap/" -e "s/\<clk_reg\>/clk_core/" \
	  -e "s/\<clk_swap\>/clk_reg/" $(HANDOFF_DIR)/knn_engine/knn_engine.lef > $(HANDOFF_SELFTEST)/stale_lef/knn_engine.lef
	$(call handoff_check,stale_lef)
	@grep -h "FAIL" $(HANDOFF_SELFTEST)/*.log
	@echo "handoff-selftest: 5 passed, 0 failed"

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

signoff-levels: backend gds $(ENGINE_DIR)/final.gds check-bumps $(ENGINE_CHECKS) $(ENGINE_PREPARE)
	signoff run signoff/knn_search.toml $(SEARCH_VARS) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	@$(wait_for_memory)
	signoff run $(ENGINE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Both levels are rebuilt first, the ECO is applied, and the own
# scripts follow the sign-off command, one after the other
ifeq ($(CURRENT),)
signoff: backend gds signoff-levels check-reset check-scan check-vt flat-timing flat-timing-selftest \
         clock-report clock-report-selftest check-floorplan handoff handoff-selftest $(ENGINE_SCRIPTS)
endif
