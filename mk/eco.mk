# ==============================================================
#  eco.mk   release 1.1 change on the routed release 1.0 engine
# ==============================================================

.PHONY: eco-sources eco-synth eco eco-frozen check-eco-frozen eco-pictures

ECO_DIR   := build/knn_engine_eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCHES := eco/tile_cycles.patch eco/bench_1_2.patch

# The patched copy holds the same files as the release
ECO_COPIED   := rtl tb model sim
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_knn_engine))
ECO_RELEASED := $(sort $(foreach folder,$(ECO_COPIED),$(shell find $(folder) -type f)))

# ---------------------------------------------------------------
#  Patched sources
# ---------------------------------------------------------------
# The released files are copied and the patches are applied to the copy
# in order, so that the release itself is never edited
eco-sources: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_RELEASED)

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# ---------------------------------------------------------------
#  Synthesis of the patched engine
# ---------------------------------------------------------------
# The release settings and constraints, on the patched RTL
eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.sha: FORCE | $(TECH_DIR)/manifest.json $(ECO_SRC)/applied
	@$(STAMP) $@ tools/synth.tcl constraints/knn_engine.sdc $(TECH_DIR)/manifest.tcl $(ECO_RTL) \
	  --text "$(SYNTH_VERSION)" --text "$(BLACKBOXES_knn_engine)"

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sha
	@mkdir -p $(ECO_DIR)/logs
	LEVEL=knn_engine BUILD_DIR=$(ECO_DIR) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(BLACKBOXES_knn_engine)" \
	  $(SYNTH) > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -30 $(ECO_DIR)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(ECO_DIR)/logs/synth.log)

# ---------------------------------------------------------------
#  Cones of the change
# ---------------------------------------------------------------
# Read from the patched netlist, written as a Tcl patch for the stage
ECO_SETTINGS := flow/knn_engine_eco.tcl flow/knn_engine.tcl $(FLOW_HELPERS)

eco_session = LEVEL=knn_engine TECH_DIR=$(TECH_DIR) BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) $(2) \
  $(PNR) flow/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -40 $(ECO_DIR)/logs/$(1).log; exit 1; }

$(ECO_DIR)/eco_cones.sha: FORCE | $(ECO_DIR)/synth.v $(STAGE_INPUTS_knn_engine)
	@$(STAMP) $@ flow/eco_cones.tcl $(ECO_SETTINGS) $(ECO_DIR)/synth.v $(STAGE_INPUTS_knn_engine) \
	  --text "$(PNR_VERSION)"

$(ECO_DIR)/eco_cones.tcl: $(ECO_DIR)/eco_cones.sha
	$(call eco_session,eco_cones)
	@grep -h "^eco cones:" $(ECO_DIR)/logs/eco_cones.log

# ---------------------------------------------------------------
#  ECO stage
# ---------------------------------------------------------------
# Starts from the routed release engine and ends with its hand-off
# files beside the stage's database
ECO_START := build/knn_engine/10_finish.odb

eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/11_eco.sha: FORCE | $(ECO_DIR)/eco_cones.tcl $(ECO_START) $(STAGE_INPUTS_knn_engine)
	@$(STAMP) $@ flow/11_eco.tcl $(ECO_SETTINGS) $(ECO_DIR)/eco_cones.tcl $(ECO_START) \
	  $(STAGE_INPUTS_knn_engine) --text "$(PNR_VERSION)" --text "$(ECO_REPAIR_ARGS)"

$(ECO_DIR)/11_eco.odb: $(ECO_DIR)/11_eco.sha
	$(call eco_session,11_eco,ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)")
	@grep -h "^eco:" $(ECO_DIR)/logs/11_eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/11_eco.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/11_eco.odb scripts/merge_gds.py build/knn_search/final.gds
	$(PYTHON) scripts/merge_gds.py --tech-dir $(TECH_DIR) --block build/knn_search/final.gds \
	  --lef $(ABSTRACT_DIR)/knn_search.lef $(ECO_DIR)/final.def $@ > $(ECO_DIR)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/merge_gds.log; exit 1; }

# ---------------------------------------------------------------
#  Frozen set
# ---------------------------------------------------------------
# The configuration's frozen table and size goals come from the
# stage's lists. check-eco-frozen stops sign-off when they drift.
ECO_FROZEN := $(ECO_DIR)/eco_frozen.toml

$(ECO_FROZEN): $(ECO_DIR)/11_eco.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --summary $(ECO_DIR)/eco_summary.txt --removed $(ECO_DIR)/eco_removed.txt \
	  --start build/knn_engine/final.def --new-flops "u_csr.tile_cycles*" $@

eco-frozen: $(ECO_FROZEN)
	cp $(ECO_FROZEN) signoff/knn_engine_eco_frozen.toml

check-eco-frozen: $(ECO_FROZEN)
	@cmp -s $(ECO_FROZEN) signoff/knn_engine_eco_frozen.toml \
	  || { diff $(ECO_FROZEN) signoff/knn_engine_eco_frozen.toml | head -20; \
	       echo "check-eco-frozen: signoff/knn_engine_eco_frozen.toml differs from the ECO stage (make eco-frozen)"; exit 1; }
	@echo "check-eco-frozen: frozen table matches the ECO stage"

# ---------------------------------------------------------------
#  Equivalence of the ECO netlist
# ---------------------------------------------------------------
# The routed netlist with its stitched chains against the patched RTL,
# with scan_out left out and scan_en held low
.PHONY: eco-equiv

eco-equiv: $(ECO_DIR)/eq_final/report.json

$(ECO_DIR)/final_proof.v: $(ECO_DIR)/11_eco.odb
	LEVEL=knn_engine DB=$(ECO_DIR)/final.odb NETLIST=$@ $(PNR) scripts/write_netlist.tcl \
	  > $(ECO_DIR)/logs/write_netlist.log 2>&1

$(ECO_DIR)/place_ref.v: $(ECO_DIR)/synth.v
	$(call synth_reference,knn_engine,$(BLACKBOXES_knn_engine),$(REFERENCE_LIBS),$@,$(ECO_RTL)) \
	  > $(ECO_DIR)/logs/place_ref.log 2>&1

$(ECO_DIR)/eq_final/report.json: $(ECO_DIR)/final_proof.v $(ECO_DIR)/place_ref.v
	$(EQUIV_JOB) --top knn_engine --reference $(ECO_DIR)/place_ref.v \
	  --netlist $(ECO_DIR)/final_proof.v --scan $(CLOCKS_knn_engine) --out $(ECO_DIR)/eq_final
	$(call equiv,$(ECO_DIR)/eq_final)

# ---------------------------------------------------------------
#  Release 1.0
# ---------------------------------------------------------------
# Builds and signs off release 1.0 as released, with its own engine
# layout, configuration and sources, into folders of its own
.PHONY: signoff-release-1.0 handoff-release-1.0

RELEASE_1_0 := ENGINE_DIR=build/knn_engine ENGINE_CONFIG=signoff/knn_engine.toml ENGINE_SOURCE=. \
  ENGINE_PREPARE= ENGINE_CHECKS= ENGINE_SCRIPTS= SEARCH_DESIGN=knn_search CHECKS_DIR=build/release_1.0/checks \
  FLAT_DIR=build/release_1.0/flat_timing HANDOFF_DIR=build/release_1.0/handoff

signoff-release-1.0:
	$(MAKE) signoff $(RELEASE_1_0)

handoff-release-1.0:
	$(MAKE) handoff handoff-selftest $(RELEASE_1_0)

# ---------------------------------------------------------------
#  Pictures
# ---------------------------------------------------------------
# The new flops and the copied cone cells in colours of their own,
# over the whole strip and over the register block
.PHONY: eco-pictures

ECO_GROUPS := --group '^u_csr\.tile_cycles' --group '^eco_' --rest

eco-pictures: $(ECO_DIR)/final.png $(ECO_DIR)/eco_cells.png

$(ECO_DIR)/final.png: $(ECO_DIR)/11_eco.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(ECO_DIR)/final.def $@ $(ECO_GROUPS) --indexed \
	  > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

$(ECO_DIR)/eco_cells.png: $(ECO_DIR)/11_eco.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(ECO_DIR)/final.def $@ $(ECO_GROUPS) --indexed \
	  --area 296 80 376 131.22 --width 1200 > $(ECO_DIR)/logs/picture_cells.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture_cells.log; exit 1; }

# ---------------------------------------------------------------
#  TILE_CYCLES proof
# ---------------------------------------------------------------
# The top of the count cannot be reached in simulation. It is proved
# on the patched csr, and the self-test sees the proof fail on copies
# that wrap or stop early.
.PHONY: check-tile-cycles check-tile-cycles-selftest

check-tile-cycles: eco-sources
	scripts/prove_tile_cycles.sh --rtl $(ECO_SRC)/rtl --build $(CHECKS_DIR)/tile_cycles

check-tile-cycles-selftest: eco-sources
	scripts/prove_tile_cycles.sh --selftest --rtl $(ECO_SRC)/rtl --build $(CHECKS_DIR)/tile_cycles_selftest

# The patched reference model's self-test
.PHONY: eco-model-test

eco-model-test: eco-sources
	$(PYTHON) -m pytest -q $(ECO_SRC)/model
