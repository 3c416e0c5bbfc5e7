# ==============================================================
#  strip_sim.mk   timed gate-level simulation of the strip
# ==============================================================

.PHONY: strip-sdf strip-sim strip-sim-selftest strip-sim-selftest-sdf strip-sim-power-on

STRIP_DIR     := build/strip_sim
STRIP_CORNERS := SS FF
STRIP_TESTS   := registers,reset_core,reset_min,workload,basic,reset_reg
STRIP_JOBS    := 12
STRIP_TIMEOUT := 3600
# The self-test's --period-ns comes later on the command line and wins
STRIP_PERIOD_NS := 1.25
ENGINE_NAME   := $(basename $(notdir $(ENGINE_CONFIG)))

# The delay files take the parasitics that the sign-off command
# extracted from each level, so sign-off must have run first
SIGNOFF_PARASITICS = build/signoff/$(1)/parasitics/$(2).spef

# $(1) level, $(2) corner, $(3) netlist, $(4) parasitics, $(5) constraints
strip_sdf = LEVEL=$(1) CORNER=$(2) NETLIST=$(3) SPEF=$(4) SDC_FILE=$(5) TECH_DIR=$(TECH_DIR) \
  OUT_FILE=$(STRIP_DIR)/sdf/$(1)_$(2).sdf $(PNR) scripts/write_sdf.tcl > $(STRIP_DIR)/sdf/$(1)_$(2).log 2>&1 \
  || { tail -20 $(STRIP_DIR)/sdf/$(1)_$(2).log; exit 1; }

strip-sdf:
	@rm -rf $(STRIP_DIR)/sdf && mkdir -p $(STRIP_DIR)/sdf
	for corner in $(STRIP_CORNERS); do \
	  $(call strip_sdf,knn_search,$$corner,build/knn_search/final.v,$(call SIGNOFF_PARASITICS,knn_search,$$corner),constraints/knn_search_func.sdc); \
	  $(call strip_sdf,knn_engine,$$corner,$(ENGINE_DIR)/final.v,$(call SIGNOFF_PARASITICS,$(ENGINE_NAME),$$corner),constraints/knn_engine_func.sdc); \
	done
	@grep -h "^write_sdf:" $(STRIP_DIR)/sdf/*.log

strip_sim = SIM_TIMED="$(SIM_TIMED)" SIM_SDF_WARNINGS="$(SIM_SDF_WARNINGS)" SIM_SDF_SUMMARY='$(SIM_SDF_SUMMARY)' \
  $(PYTHON) scripts/strip_sim.py --engine $(ENGINE_DIR)/final.v --partition build/knn_search/final.v \
  --sdf-dir $(STRIP_DIR)/sdf --source $(ENGINE_SOURCE) --period-ns $(STRIP_PERIOD_NS)

# Every run has its own time-out, past which it fails
strip-sim: strip-sdf $(ENGINE_PREPARE)
	$(strip_sim) --corners $(shell echo $(STRIP_CORNERS) | tr ' ' ,) --tests $(STRIP_TESTS) \
	  --timeout $(STRIP_TIMEOUT) --jobs $(STRIP_JOBS) --out $(STRIP_DIR)/runs

# Below the period that the slow corner's setup slack allows (the runs
# apply no derate and no uncertainty), the same netlist and delay files
# must report violations or fail the bench
STRIP_SELFTEST_NS       := 1.0
STRIP_SELFTEST_INPUT_NS := 0.3

strip-sim-selftest: strip-sdf $(ENGINE_PREPARE)
	$(strip_sim) --corners SS --tests basic --period-ns $(STRIP_SELFTEST_NS) --core-input-ns $(STRIP_SELFTEST_INPUT_NS) \
	  --expect-fail \
	  --timeout $(STRIP_TIMEOUT) --jobs 1 --out $(STRIP_DIR)/selftest

# A delay file applied in part must fail a run, which stops early
strip-sim-selftest-sdf: strip-sdf $(ENGINE_PREPARE)
	$(strip_sim) --corners FF --tests reset_reg --expect-fail --break-wire \
	  --timeout 120 --jobs 1 --out $(STRIP_DIR)/selftest_sdf

# The core reset case from unknown registers, without the scan preload,
# at both corners (the empty lanes' exit bound, review R4-01)
strip-sim-power-on: strip-sdf $(ENGINE_PREPARE)
	$(strip_sim) --corners $(shell echo $(STRIP_CORNERS) | tr ' ' ,) --tests reset_core --power-on reset_core \
	  --timeout $(STRIP_TIMEOUT) --jobs 2 --out $(STRIP_DIR)/power_on

# ---------------------------------------------------------------
#  Register port reset test
# ---------------------------------------------------------------
# Reset pins stepped across the edges that decide the register port's
# and the stream handshakes' outcome, on the strip with its delays and
# on the RTL. The forced ports are judged by release 1.3's rule.
.PHONY: port-reset-sim port-reset-sim-selftest port-reset-rtl port-reset-rtl-selftest

PORT_DIR  := $(STRIP_DIR)/port_reset
PORT_RULE := --early-ports --early-band-ps 60
PORT_JOBS := 4

port_reset = SIM="$(SIM)" SIM_TIMED="$(SIM_TIMED)" SIM_SDF_WARNINGS="$(SIM_SDF_WARNINGS)" \
  SIM_SDF_SUMMARY='$(SIM_SDF_SUMMARY)' $(PYTHON) scripts/port_reset_sim.py --period-ns $(STRIP_PERIOD_NS) $(PORT_RULE)

port-reset-sim: strip-sdf $(ENGINE_PREPARE)
	$(port_reset) --engine $(ENGINE_DIR)/final.v --partition build/knn_search/final.v --sdf-dir $(STRIP_DIR)/sdf \
	  --source $(ENGINE_SOURCE) --corners SS,FF --jobs $(PORT_JOBS) --timeout $(STRIP_TIMEOUT) --out $(PORT_DIR)/runs

# The release before the change holds the faults and must fail: release
# 1.2's routed engine, or release 2.0's on the grade. Its delay files
# come from the parasitics that its last stage wrote.
PORT_SELFTEST_DIR     := $(ECO_DIR)
PORT_SELFTEST_SOURCE  := $(ECO_SRC)
PORT_SELFTEST_PREPARE := eco-sources
PORT_SELFTEST_SDF     := $(PORT_DIR)/sdf_before

port-reset-sim-selftest: strip-sdf $(PORT_SELFTEST_PREPARE) $(PORT_SELFTEST_DIR)/final.v
	@rm -rf $(PORT_SELFTEST_SDF) && mkdir -p $(PORT_SELFTEST_SDF)
	for corner in $(STRIP_CORNERS); do \
	  LEVEL=knn_engine CORNER=$$corner NETLIST=$(PORT_SELFTEST_DIR)/final.v SPEF=$(PORT_SELFTEST_DIR)/final.spef \
	    SDC_FILE=constraints/knn_engine_func.sdc TECH_DIR=$(TECH_DIR) OUT_FILE=$(PORT_SELFTEST_SDF)/knn_engine_$$corner.sdf \
	    $(PNR) scripts/write_sdf.tcl > $(PORT_SELFTEST_SDF)/knn_engine_$$corner.log 2>&1 \
	    || { tail -20 $(PORT_SELFTEST_SDF)/knn_engine_$$corner.log; exit 1; }; \
	  cp $(STRIP_DIR)/sdf/knn_search_$$corner.sdf $(PORT_SELFTEST_SDF)/; \
	done
	$(port_reset) --engine $(PORT_SELFTEST_DIR)/final.v --partition build/knn_search/final.v --sdf-dir $(PORT_SELFTEST_SDF) \
	  --source $(PORT_SELFTEST_SOURCE) --corners SS,FF --jobs $(PORT_JOBS) --timeout $(STRIP_TIMEOUT) --expect-fail \
	  --out $(PORT_DIR)/selftest

port-reset-rtl: $(ENGINE_PREPARE)
	$(port_reset) --rtl --source $(ENGINE_SOURCE) --jobs $(PORT_JOBS) --out $(CHECKS_DIR)/port_reset_rtl

# Copies whose early reset or whose request gate's asynchronous term
# never acts, or whose held read word reloads one bit in reset, must
# each fail with the reports that the patch names
PORT_MUTANTS := early_off async_off read_reload

port-reset-rtl-selftest: $(ENGINE_PREPARE)
	for mutant in $(PORT_MUTANTS); do \
	  $(port_reset) --rtl --source $(ENGINE_SOURCE) --mutate tests/cases/port_reset_$$mutant.patch --expect-fail \
	    --jobs $(PORT_JOBS) --out $(CHECKS_DIR)/port_reset_rtl_selftest/$$mutant || exit 1; \
	done
