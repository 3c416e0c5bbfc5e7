# ==============================================================
#  checks.mk   reset and scan shift simulation targets
# ==============================================================

CHECKS_DIR := build/checks

.PHONY: check-reset check-reset-selftest check-reset-netlist check-reset-netlist-selftest
.PHONY: check-scan check-scan-selftest

# ---------------------------------------------------------------
#  Four-state reset simulation
# ---------------------------------------------------------------
check-reset:
	SIM="$(SIM)" scripts/reset_xsim.sh --build $(CHECKS_DIR)/reset_xsim

# Each patch under tests/cases breaks a copy of the RTL, which must fail
check-reset-selftest:
	SIM="$(SIM)" scripts/reset_xsim.sh --selftest --build $(CHECKS_DIR)/reset_selftest

# ---------------------------------------------------------------
#  Four-state reset simulation of the netlists
# ---------------------------------------------------------------
# The routed engine after the functional ECO, with the partition's
# netlist in every instance. RESET_NETLIST names another engine netlist.
RESET_NETLIST ?= build/knn_engine_eco/final.v
RESET_SIM     := SIM="$(SIM)" SIM_SDF_WARNINGS="$(SIM_SDF_WARNINGS)" scripts/reset_xsim.sh

check-reset-netlist:
	$(RESET_SIM) --netlist $(RESET_NETLIST) --build $(CHECKS_DIR)/reset_netlist

# A copy whose in_ready register keeps its start value must fail
check-reset-netlist-selftest:
	$(RESET_SIM) --netlist $(RESET_NETLIST) --selftest --build $(CHECKS_DIR)/reset_netlist_selftest

# ---------------------------------------------------------------
#  Scan shift simulation
# ---------------------------------------------------------------
# The latest layout of each level from the stitch on is simulated,
# the engine with the partition's netlist in every instance.
check-scan: build/knn_search/5_scan_stitch.odb build/knn_engine/5_scan_stitch.odb
	SIM="$(SIM)" $(PYTHON) scripts/scan_shift_sim.py --build $(CHECKS_DIR)/scan_shift

check-scan-selftest: build/knn_search/5_scan_stitch.odb
	SIM="$(SIM)" $(PYTHON) scripts/scan_shift_sim.py --selftest --build $(CHECKS_DIR)/scan_selftest
