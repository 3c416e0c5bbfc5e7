# ==============================================================
#  checks.mk   reset and scan shift simulation targets
# ==============================================================

CHECKS_DIR := build/checks

.PHONY: check-reset check-reset-selftest check-scan check-scan-selftest

# ---------------------------------------------------------------
#  Four-state reset simulation
# ---------------------------------------------------------------
check-reset:
	SIM="$(SIM)" scripts/reset_xsim.sh --build $(CHECKS_DIR)/reset_xsim

# Each patch under tests/cases breaks a copy of the RTL, which must fail
check-reset-selftest:
	SIM="$(SIM)" scripts/reset_xsim.sh --selftest --build $(CHECKS_DIR)/reset_selftest

# ---------------------------------------------------------------
#  Scan shift simulation
# ---------------------------------------------------------------
# The latest layout of each level from the stitch on is simulated,
# the engine with the partition's netlist in every instance.
check-scan: build/knn_search/5_scan_stitch.odb build/knn_engine/5_scan_stitch.odb
	SIM="$(SIM)" $(PYTHON) scripts/scan_shift_sim.py --build $(CHECKS_DIR)/scan_shift

check-scan-selftest: build/knn_search/5_scan_stitch.odb
	SIM="$(SIM)" $(PYTHON) scripts/scan_shift_sim.py --selftest --build $(CHECKS_DIR)/scan_selftest
