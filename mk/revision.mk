# ==============================================================
#  revision.mk   REVISION register tests, RTL and netlist
# ==============================================================

.PHONY: check-revision check-revision-selftest check-revision-netlist check-revision-netlist-selftest

REVISION_SIM := SIM="$(SIM)" SIM_SDF_WARNINGS="$(SIM_SDF_WARNINGS)" scripts/check_revision.sh

# The engine and partition netlists of a netlist run. Until a routed
# release holds the register, synthesized netlists can stand in.
REVISION_NETLIST   := $(ENGINE_DIR)/final.v
REVISION_PARTITION := build/knn_search/final.v

# ---------------------------------------------------------------
#  RTL
# ---------------------------------------------------------------
check-revision: $(ENGINE_PREPARE)
	$(REVISION_SIM) --root $(ENGINE_SOURCE) --build $(CHECKS_DIR)/revision

# A copy with every metal bit on its TIEHI and one with release 1.3 in
# the base field must fail
check-revision-selftest: $(ENGINE_PREPARE)
	$(REVISION_SIM) --selftest --root $(ENGINE_SOURCE) --build $(CHECKS_DIR)/revision_selftest

# ---------------------------------------------------------------
#  Netlists
# ---------------------------------------------------------------
# The engine's netlist with the partition's netlist in every instance,
# from the power-on state. The TIELO of each metal bit must reach its
# read data register, and each spare TIEHI must stand.
check-revision-netlist: $(REVISION_NETLIST) $(REVISION_PARTITION)
	$(REVISION_SIM) --netlist $(REVISION_NETLIST) --partition-netlist $(REVISION_PARTITION) \
	  --build $(CHECKS_DIR)/revision_netlist

# A copy with metal bit 1 moved to its TIEHI must fail against a metal
# field of 0 and pass against 2
check-revision-netlist-selftest: $(REVISION_NETLIST) $(REVISION_PARTITION)
	$(REVISION_SIM) --selftest --netlist $(REVISION_NETLIST) --partition-netlist $(REVISION_PARTITION) \
	  --build $(CHECKS_DIR)/revision_netlist_selftest

# Each metal bit moved alone to its TIEHI, as the next release's metal
# change would move it, must read as set and leave the other bits clear
.PHONY: check-revision-flips

check-revision-flips: $(REVISION_NETLIST) $(REVISION_PARTITION)
	@mkdir -p $(CHECKS_DIR)/revision_flips
	@status=0; \
	for bit in 0 1 2 3; do \
	  $(PYTHON) scripts/metal_bits.py move $(REVISION_NETLIST) $$bit $(CHECKS_DIR)/revision_flips/bit$$bit.v \
	    > $(CHECKS_DIR)/revision_flips/move_$$bit.txt 2>&1 || { cat $(CHECKS_DIR)/revision_flips/move_$$bit.txt; status=1; continue; }; \
	  $(REVISION_SIM) --netlist $(CHECKS_DIR)/revision_flips/bit$$bit.v --partition-netlist $(REVISION_PARTITION) \
	    --skip-trace --metal $$((1 << bit)) --build $(CHECKS_DIR)/revision_flips/bit$$bit \
	    > $(CHECKS_DIR)/revision_flips/bit$$bit.txt 2>&1 || status=1; \
	  echo "check-revision-flips: bit $$bit moved: $$(grep -h '^check_revision:' $(CHECKS_DIR)/revision_flips/bit$$bit.txt | tail -1)"; \
	done; exit $$status
