# ==============================================================
#  checks.mk   reset, scan shift and lane bound simulation targets
# ==============================================================

CHECKS_DIR := build/checks

.PHONY: check-reset check-reset-selftest check-reset-netlist check-reset-netlist-selftest
.PHONY: check-scan check-scan-selftest
.PHONY: check-lane-bound check-lane-bound-selftest

# ---------------------------------------------------------------
#  Four-state reset simulation
# ---------------------------------------------------------------
check-reset: $(ENGINE_PREPARE)
	SIM="$(SIM)" scripts/reset_xsim.sh --root $(ENGINE_SOURCE) --build $(CHECKS_DIR)/reset_xsim

# Each patch under tests/cases breaks a copy of the RTL, which must fail
check-reset-selftest: $(ENGINE_PREPARE)
	SIM="$(SIM)" scripts/reset_xsim.sh --selftest --root $(ENGINE_SOURCE) --build $(CHECKS_DIR)/reset_selftest

# ---------------------------------------------------------------
#  Four-state reset simulation of the netlists
# ---------------------------------------------------------------
# The engine's routed netlist, with the partition's netlist in every
# instance, from the power-on state that the interface allows: both pins
# low from the start. From an unknown state with both pins high, which it
# does not allow, the register handshake leaves reset unknown at gate
# level (lags 0 and -16), though the RTL hides it.
RESET_SIM := SIM="$(SIM)" SIM_SDF_WARNINGS="$(SIM_SDF_WARNINGS)" scripts/reset_xsim.sh

check-reset-netlist: $(ENGINE_DIR)/final.v build/knn_search/final.v
	$(RESET_SIM) --netlist $(ENGINE_DIR)/final.v --partition-netlist build/knn_search/final.v --power-on \
	  --build $(CHECKS_DIR)/reset_netlist

# A copy whose in_ready register keeps its start value must fail
check-reset-netlist-selftest: $(ENGINE_DIR)/final.v build/knn_search/final.v
	$(RESET_SIM) --netlist $(ENGINE_DIR)/final.v --partition-netlist build/knn_search/final.v --selftest \
	  --build $(CHECKS_DIR)/reset_netlist_selftest

# ---------------------------------------------------------------
#  Scan shift simulation
# ---------------------------------------------------------------
# The partition's latest layout from the stitch on and the engine's
# final layout are simulated, the engine with the partition's netlist
# in every instance.
check-scan: build/knn_search/5_scan_stitch.odb $(ENGINE_DIR)/final.def
	SIM="$(SIM)" $(PYTHON) scripts/scan_shift_sim.py --engine $(ENGINE_DIR)/final.def --build $(CHECKS_DIR)/scan_shift

check-scan-selftest: build/knn_search/5_scan_stitch.odb
	SIM="$(SIM)" $(PYTHON) scripts/scan_shift_sim.py --selftest --build $(CHECKS_DIR)/scan_selftest

# ---------------------------------------------------------------
#  Lane exit bound
# ---------------------------------------------------------------
check-lane-bound: $(ENGINE_PREPARE)
	SIM="$(SIM)" scripts/check_lane_bound.sh --rtl $(ENGINE_SOURCE)/rtl --build $(CHECKS_DIR)/lane_bound

# A copy of lane.sv with bit 7 of the high face distances held at 1 in
# the nearest face compare must fail
check-lane-bound-selftest: $(ENGINE_PREPARE)
	SIM="$(SIM)" scripts/check_lane_bound.sh --selftest --rtl $(ENGINE_SOURCE)/rtl --build $(CHECKS_DIR)/lane_bound_selftest

# ---------------------------------------------------------------
#  Reset pin windows
# ---------------------------------------------------------------
# The capture and recovery windows of the reset pins on the final engine
# layout, at each timing corner, with the synchronizers' set and clear
# arcs timed
.PHONY: reset-windows reset-windows-selftest

RESET_WINDOW_CORNERS := SS FF

reset-windows: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.spef
	@mkdir -p $(CHECKS_DIR)/reset_windows
	@for corner in $(RESET_WINDOW_CORNERS); do \
	  LEVEL=knn_engine TECH_DIR=$(TECH_DIR) BUILD_DIR=$(ENGINE_DIR) CORNER=$$corner \
	    OUT_FILE=$(CHECKS_DIR)/reset_windows/windows_$$corner.txt $(PNR) scripts/reset_windows.tcl \
	    > $(CHECKS_DIR)/reset_windows/windows_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/reset_windows/windows_$$corner.log; exit 1; }; \
	  grep -h "^reset_windows:" $(CHECKS_DIR)/reset_windows/windows_$$corner.log; \
	done

# A floor above every port's slack must fail the run with its message
reset-windows-selftest: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.spef
	@mkdir -p $(CHECKS_DIR)/reset_windows_selftest
	! LEVEL=knn_engine TECH_DIR=$(TECH_DIR) BUILD_DIR=$(ENGINE_DIR) CORNER=SS RESOLVE_FLOOR_PS=100000 \
	  OUT_FILE=$(CHECKS_DIR)/reset_windows_selftest/windows_SS.txt $(PNR) scripts/reset_windows.tcl \
	  > $(CHECKS_DIR)/reset_windows_selftest/windows_SS.log 2>&1
	grep "first plain flop less than 100000 ps" $(CHECKS_DIR)/reset_windows_selftest/windows_SS.log
	@echo "reset-windows-selftest: 1 passed, 0 failed"

