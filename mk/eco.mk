# ==============================================================
#  eco.mk   functional ECOs on the routed engine
# ==============================================================

.PHONY: eco-sources eco-synth eco eco-frozen check-eco-frozen eco-pictures eco-equiv \
        eco13-sources eco13-synth eco13 eco13-frozen check-eco13-frozen eco13-pictures eco13-equiv eco13-equiv-synth \
        eco13-equiv-test eco13-equiv-test-selftest \
        eco21-sources eco21-synth eco21 eco21-frozen check-eco21-frozen eco21-pictures eco21-equiv eco21-equiv-synth \
        eco21-equiv-test eco21-equiv-test-selftest

# The patched copy holds the same files as the release
ECO_COPIED   := rtl tb model sim
ECO_RELEASED := $(sort $(foreach folder,$(ECO_COPIED),$(shell find $(folder) -type f)))

# Release 1.1: TILE_CYCLES on the routed release 1.0 engine; release
# 1.2 patches its testbench
ECO_DIR     := build/knn_engine_eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/tile_cycles.patch eco/bench_1_2.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_knn_engine))

ECO_START_knn_engine_eco  := build/knn_engine/10_finish.odb
ECO_FROZEN_knn_engine_eco := --start build/knn_engine/final.def --new-flops "u_csr.tile_cycles*" \
  --renew eco-frozen --checked-by signoff-release-1.2
ECO_GROUPS_knn_engine_eco := --group '^u_csr\.tile_cycles' --group '^eco_' --rest
ECO_AREA_knn_engine_eco   := 296 80 376 131.22
ECO_WIDTH_knn_engine_eco  := 1200

# Release 1.3: the register port's resets on the routed release 1.2
# engine
ECO13_DIR     := build/knn_engine_eco13
ECO13_SRC     := $(ECO13_DIR)/src
ECO13_PATCHES := $(ECO_PATCHES) eco/reset_port.patch
ECO13_RTL     := $(addprefix $(ECO13_SRC)/,$(RTL_knn_engine))

ECO_START_knn_engine_eco13  := $(ECO_DIR)/11_eco.odb
ECO_FROZEN_knn_engine_eco13 := --start $(ECO_DIR)/final.def --name knn_engine_eco13_frozen.toml \
  --renew eco13-frozen --checked-by signoff-release-1.3 \
  --reason "the removed cells are the gates and inverters of the release cones of the read data registers, the read data's clock gate and the three forced ports, which the new cones replace"
ECO_GROUPS_knn_engine_eco13 := --group '^(eco13_|u_(core|reg)_reset\.u_(early_select|async_bypass))' --rest
ECO_AREA_knn_engine_eco13   := 296 0 376 131.22 --frame 313 99 357 130.5 --frame 344 55 357 99 --frame 326 14 333 21
ECO_WIDTH_knn_engine_eco13  := 900

# Release 2.1: release 1.3's change on the grade's routed engine. Its
# rules serve the grade's copy, whose RTL already holds the release 1.1
# and 1.2 patches and the grade's own.
ECO21_DIR     := build/knn_engine_eco21
ECO21_SRC     := $(ECO21_DIR)/src
ECO21_PATCHES := eco/reset_port.patch
ECO21_RTL     := $(addprefix $(ECO21_SRC)/,$(RTL_knn_engine))

ECO_START_knn_engine_eco21  := build/knn_engine/10_finish.odb
ECO_FROZEN_knn_engine_eco21 := --start build/knn_engine/final.def --name knn_engine_eco21_frozen.toml \
  --renew grade-eco21-frozen --checked-by grade-signoff \
  --reason "the removed cells are the gates and inverters of the release cones of the read data registers, the read data's clock gate and the three forced ports, which the new cones replace"
ECO_GROUPS_knn_engine_eco21 := --group '^(eco21_|u_(core|reg)_reset\.u_(early_select|async_bypass))' --rest
ECO_AREA_knn_engine_eco21   := 296 0 376 131.22 --frame 325 0 341 6 --frame 340 60 350 97 --frame 338 115 357 130.5
ECO_WIDTH_knn_engine_eco21  := 900

# ---------------------------------------------------------------
#  Stages of an ECO
# ---------------------------------------------------------------
eco_session = LEVEL=knn_engine TECH_DIR=$(TECH_DIR) BUILD_DIR=$(1) ECO_NAME=$(2) THREADS=$(THREADS) $(4) \
  $(PNR) flow/$(3).tcl > $(1)/logs/$(3).log 2>&1 || { tail -40 $(1)/logs/$(3).log; exit 1; }

# $(1) level, $(2) folder, $(3) patches, $(4) RTL, $(5) target prefix
define eco_rules

# Patched sources. The released files are copied and the patches are
# applied to the copy in order, so that the release itself is never
# edited.
$(5)-sources: $(2)/src/applied

$(2)/src.sha: FORCE
	@mkdir -p $(2)
	@$$(STAMP) $$@ $(3) $$(ECO_RELEASED)

$(2)/src/applied: $(2)/src.sha
	rm -rf $(2)/src && mkdir -p $(2)/src
	cp -r $$(ECO_COPIED) $(2)/src/
	for patch in $(3); do patch -p1 --no-backup-if-mismatch -d $(2)/src < $$$$patch || exit 1; done
	touch $$@

# Synthesis with the release settings and constraints, on the patched RTL
$(5)-synth: $(2)/synth.v

$(2)/synth.sha: FORCE | $$(TECH_DIR)/manifest.json $(2)/src/applied
	@$$(STAMP) $$@ tools/synth.tcl constraints/knn_engine.sdc $$(TECH_DIR)/manifest.tcl $(4) \
	  --text "$$(SYNTH_VERSION)" --text "$$(BLACKBOXES_knn_engine)"

$(2)/synth.v: $(2)/synth.sha
	@mkdir -p $(2)/logs
	LEVEL=knn_engine BUILD_DIR=$(2) TECH_DIR=$$(TECH_DIR) THREADS=$$(THREADS) \
	  RTL_FILES="$(4)" BLACKBOXES="$$(BLACKBOXES_knn_engine)" \
	  $$(SYNTH) > $(2)/logs/synth.log 2>&1 || { tail -30 $(2)/logs/synth.log; exit 1; }
	@$$(call synth_summary,$(2)/logs/synth.log)

# Cones of the change, read from the patched netlist and written as a
# Tcl patch for the stage
$(2)/eco_cones.sha: FORCE | $(2)/synth.v $$(STAGE_INPUTS_knn_engine)
	@$$(STAMP) $$@ flow/eco_cones.tcl flow/$(1).tcl flow/knn_engine.tcl $$(FLOW_HELPERS) $(2)/synth.v \
	  $$(STAGE_INPUTS_knn_engine) --text "$$(PNR_VERSION)"

$(2)/eco_cones.tcl: $(2)/eco_cones.sha
	$$(call eco_session,$(2),$(1),eco_cones)
	@grep -h "^eco cones:" $(2)/logs/eco_cones.log

# The stage starts from the routed engine before it and ends with its
# hand-off files beside its database
$(5): $(2)/final.gds

$(2)/11_eco.sha: FORCE | $(2)/eco_cones.tcl $$(ECO_START_$(1)) $$(STAGE_INPUTS_knn_engine)
	@$$(STAMP) $$@ flow/11_eco.tcl flow/$(1).tcl flow/knn_engine.tcl $$(FLOW_HELPERS) $(2)/eco_cones.tcl \
	  $$(ECO_START_$(1)) $$(STAGE_INPUTS_knn_engine) --text "$$(PNR_VERSION)" --text "$$(ECO_REPAIR_ARGS)"

$(2)/11_eco.odb: $(2)/11_eco.sha
	$$(call eco_session,$(2),$(1),11_eco,ECO_REPAIR_ARGS="$$(ECO_REPAIR_ARGS)")
	@grep -h "^eco:" $(2)/logs/11_eco.log

$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/11_eco.odb

$(2)/final.gds: $(2)/11_eco.odb scripts/merge_gds.py build/knn_search/final.gds
	$$(PYTHON) scripts/merge_gds.py --tech-dir $$(TECH_DIR) --block build/knn_search/final.gds \
	  --lef $$(ABSTRACT_DIR)/knn_search.lef $(2)/final.def $$@ > $(2)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(2)/logs/merge_gds.log; exit 1; }

# Frozen set. The configuration's frozen table and size goals come from
# the stage's lists, and check-$(5)-frozen stops sign-off when they
# drift.
$(2)/eco_frozen.toml: $(2)/11_eco.odb scripts/eco_frozen.py
	$$(PYTHON) scripts/eco_frozen.py --summary $(2)/eco_summary.txt --removed $(2)/eco_removed.txt \
	  $$(ECO_FROZEN_$(1)) $$@

$(5)-frozen: $(2)/eco_frozen.toml
	cp $(2)/eco_frozen.toml signoff/$(1)_frozen.toml

check-$(5)-frozen: $(2)/eco_frozen.toml
	@cmp -s $(2)/eco_frozen.toml signoff/$(1)_frozen.toml \
	  || { diff $(2)/eco_frozen.toml signoff/$(1)_frozen.toml | head -20; \
	       echo "check-$(5)-frozen: signoff/$(1)_frozen.toml differs from the ECO stage (make $(5)-frozen)"; exit 1; }
	@echo "check-$(5)-frozen: frozen table matches the ECO stage"

# Equivalence of the routed netlist with its stitched chains to the
# patched RTL, with scan_out left out and scan_en held low
$(5)-equiv: $(2)/eq_final/report.json

$(2)/final_proof.v: $(2)/11_eco.odb
	LEVEL=knn_engine DB=$(2)/final.odb NETLIST=$$@ $$(PNR) scripts/write_netlist.tcl \
	  > $(2)/logs/write_netlist.log 2>&1

$(2)/place_ref.v: $(2)/synth.v
	$$(call synth_reference,knn_engine,$$(BLACKBOXES_knn_engine),$$(REFERENCE_LIBS),$$@,$(4)) \
	  > $(2)/logs/place_ref.log 2>&1

$(2)/eq_final/report.json: $(2)/final_proof.v $(2)/place_ref.v
	$$(EQUIV_JOB) --top knn_engine --reference $(2)/place_ref.v \
	  --netlist $(2)/final_proof.v --scan $$(CLOCKS_knn_engine) --out $(2)/eq_final
	$$(call equiv,$(2)/eq_final)

# The same proof with test_mode held high, where the reset pins bypass
# their synchronizers through the change's selector and bypass cells
$(5)-equiv-test: $(2)/eq_test/report.json

$(2)/eq_test/report.json: $(2)/final_proof.v $(2)/place_ref.v
	$$(EQUIV_JOB) --top knn_engine --reference $(2)/place_ref.v \
	  --netlist $(2)/final_proof.v --scan --hold test_mode=1 $$(CLOCKS_knn_engine) --out $(2)/eq_test
	$$(call equiv,$(2)/eq_test)

# A copy whose request bypass never acts in test mode must differ
$(5)-equiv-test-selftest: $(2)/final_proof.v $(2)/place_ref.v
	$$(PYTHON) scripts/tie_pin.py $(2)/final_proof.v u_reg_reset.u_async_bypass B 0 $(2)/bypass_off.v
	$$(EQUIV_JOB) --top knn_engine --reference $(2)/place_ref.v \
	  --netlist $(2)/bypass_off.v --scan --hold test_mode=1 $$(CLOCKS_knn_engine) --out $(2)/eq_test_selftest
	$$(call equiv_differs,$(2)/eq_test_selftest)

# Equivalence of the patched synthesis, without layout
$(5)-equiv-synth: $(2)/eq_synth/report.json

$(2)/eq_synth/report.json: $(2)/synth.v
	$$(EQUIV_JOB) --top knn_engine --reference $(2)/synth_ref.v \
	  --netlist $(2)/synth.v --stages $(2)/synth_stages $$(CLOCKS_knn_engine) --out $(2)/eq_synth
	$$(call equiv,$(2)/eq_synth)

# The copied cone cells in colours of their own, over the whole strip
# and over the register block
$(5)-pictures: $(2)/final.png $(2)/eco_cells.png

$(2)/final.png: $(2)/11_eco.odb scripts/layout_picture.py
	$$(PYTHON) scripts/layout_picture.py $(2)/final.def $$@ $$(ECO_GROUPS_$(1)) --indexed \
	  > $(2)/logs/picture.log 2>&1 || { tail -20 $(2)/logs/picture.log; exit 1; }

$(2)/eco_cells.png: $(2)/11_eco.odb scripts/layout_picture.py
	$$(PYTHON) scripts/layout_picture.py $(2)/final.def $$@ $$(ECO_GROUPS_$(1)) --indexed \
	  --area $$(ECO_AREA_$(1)) --width $$(ECO_WIDTH_$(1)) > $(2)/logs/picture_cells.log 2>&1 \
	  || { tail -20 $(2)/logs/picture_cells.log; exit 1; }
endef

$(eval $(call eco_rules,knn_engine_eco,$(ECO_DIR),$(ECO_PATCHES),$(ECO_RTL),eco))
$(eval $(call eco_rules,knn_engine_eco13,$(ECO13_DIR),$(ECO13_PATCHES),$(ECO13_RTL),eco13))
$(eval $(call eco_rules,knn_engine_eco21,$(ECO21_DIR),$(ECO21_PATCHES),$(ECO21_RTL),eco21))

# ---------------------------------------------------------------
#  Release 1.3
# ---------------------------------------------------------------
# Builds and signs off release 1.3 with this folder's settings
.PHONY: signoff-release-1.3 handoff-release-1.3 release-1.3-levels

signoff-release-1.3:
	$(MAKE) signoff CURRENT=

handoff-release-1.3:
	$(MAKE) handoff handoff-selftest CURRENT=

release-1.3-levels:
	$(MAKE) signoff-levels CURRENT=

# ---------------------------------------------------------------
#  Release 1.0
# ---------------------------------------------------------------
# Builds and signs off release 1.0 as released, with its own engine
# layout, configuration and sources, into folders of its own
.PHONY: signoff-release-1.0 handoff-release-1.0

RELEASE_1_0 := CURRENT= ENGINE_DIR=build/knn_engine ENGINE_CONFIG=signoff/knn_engine.toml ENGINE_SOURCE=. \
  ENGINE_PREPARE= ENGINE_CHECKS= ENGINE_SCRIPTS= SEARCH_DESIGN=knn_search CHECKS_DIR=build/release_1.0/checks \
  FLAT_DIR=build/release_1.0/flat_timing HANDOFF_DIR=build/release_1.0/handoff

signoff-release-1.0:
	$(MAKE) signoff $(RELEASE_1_0)

handoff-release-1.0:
	$(MAKE) handoff handoff-selftest $(RELEASE_1_0)

# ---------------------------------------------------------------
#  Release 1.2
# ---------------------------------------------------------------
# The TILE_CYCLES ECO engine as released, with its own checks, the
# timed simulation included, into folders of its own
.PHONY: signoff-release-1.2 handoff-release-1.2 release-1.2-levels

RELEASE_1_2 := CURRENT= ENGINE_DIR=$(ECO_DIR) ENGINE_CONFIG=signoff/knn_engine_eco.toml ENGINE_SOURCE=$(ECO_SRC) \
  ENGINE_PREPARE=eco-sources ENGINE_CHECKS=check-eco-frozen SEARCH_DESIGN=knn_search_eco \
  ENGINE_SCRIPTS="eco-equiv check-reset-netlist check-reset-netlist-selftest check-tile-cycles \
  check-tile-cycles-selftest strip-sim strip-sim-selftest strip-sim-selftest-sdf" \
  CHECKS_DIR=build/release_1.2/checks FLAT_DIR=build/release_1.2/flat_timing \
  HANDOFF_DIR=build/release_1.2/handoff STRIP_DIR=build/release_1.2/strip_sim

signoff-release-1.2:
	$(MAKE) signoff $(RELEASE_1_2)

handoff-release-1.2:
	$(MAKE) handoff handoff-selftest $(RELEASE_1_2)

# The sign-off command alone on release 1.2's levels
release-1.2-levels:
	$(MAKE) signoff-levels $(RELEASE_1_2)

# ---------------------------------------------------------------
#  TILE_CYCLES proof
# ---------------------------------------------------------------
# The top of the count cannot be reached in simulation. It is proved
# on the patched csr, and the self-test sees the proof fail on copies
# that wrap or stop early.
.PHONY: check-tile-cycles check-tile-cycles-selftest

check-tile-cycles: $(ENGINE_PREPARE)
	scripts/prove_tile_cycles.sh --rtl $(ENGINE_SOURCE)/rtl --build $(CHECKS_DIR)/tile_cycles

check-tile-cycles-selftest: $(ENGINE_PREPARE)
	scripts/prove_tile_cycles.sh --selftest --rtl $(ENGINE_SOURCE)/rtl --build $(CHECKS_DIR)/tile_cycles_selftest

# The patched reference model's self-test
.PHONY: eco-model-test

eco-model-test: eco-sources
	$(PYTHON) -m pytest -q $(ECO_SRC)/model
