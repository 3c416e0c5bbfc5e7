# ==============================================================
#  backend.mk   clock tree, routing, finish and stream rules
# ==============================================================

BACKEND_STAGES := 7_cts 8_groute 9_droute eco 10_finish

.PHONY: backend routed gds pictures bump-sources check-bumps

backend: gds pictures

routed: $(LEVELS:%=build/%/10_finish.odb)

# ---------------------------------------------------------------
#  Layout stages
# ---------------------------------------------------------------
PREVIOUS_7_cts     := 6_dplace.odb
PREVIOUS_8_groute  := 7_cts.odb
PREVIOUS_9_droute  := 8_groute.odb
PREVIOUS_eco       := 9_droute.odb
PREVIOUS_10_finish := eco.odb

# As stage_rules, with the tree builder's options from the tool make
# include passed on and counted as an input
define backend_rules
build/$(1)/$(2).sha: FORCE | build/$(1)/$(3) $$(STAGE_INPUTS_$(1))
	@$$(STAMP) $$@ flow/$(2).tcl flow/$(1).tcl $$(FLOW_HELPERS) build/$(1)/$(3) $$(STAGE_INPUTS_$(1)) \
	  --text "$$(PNR_VERSION)" --text "$$(CTS_ARGS)"

build/$(1)/$(2).odb: build/$(1)/$(2).sha
	$$(call run_pnr,$(1),$(2),CTS_ARGS="$$(CTS_ARGS)")
endef

$(foreach level,$(LEVELS),$(foreach stage,$(BACKEND_STAGES),\
  $(eval $(call backend_rules,$(level),$(stage),$(PREVIOUS_$(stage))))))

# The finish writes the hand-off files beside its database
$(foreach level,$(LEVELS),$(eval build/$(level)/final.def build/$(level)/final.v: build/$(level)/10_finish.odb))

# ---------------------------------------------------------------
#  Partition views from the routed partition
# ---------------------------------------------------------------
# The engine is placed and routed against views of the routed
# partition (ABSTRACT_STAGE), so its stages follow every change there

# ---------------------------------------------------------------
#  Bump feed points
# ---------------------------------------------------------------
# The IR analysis reads its feed points from a committed file, which
# is written from the bump settings and the engine's grid. check-bumps
# stops sign-off when the two have drifted apart.
BUMP_SOURCES := build/knn_engine/bump_sources.toml

$(BUMP_SOURCES): build/knn_engine/3_pdn.odb flow/bump_sources.tcl flow/common.tcl flow/knn_engine.tcl
	$(call run_pnr,knn_engine,bump_sources)

bump-sources: $(BUMP_SOURCES)
	cp $(BUMP_SOURCES) signoff/knn_engine_power.toml

check-bumps: $(BUMP_SOURCES)
	@cmp -s $(BUMP_SOURCES) signoff/knn_engine_power.toml \
	  || { diff $(BUMP_SOURCES) signoff/knn_engine_power.toml | head -20; \
	       echo "check-bumps: signoff/knn_engine_power.toml differs from the grid's bumps (make bump-sources)"; exit 1; }
	@echo "check-bumps: feed points match the bump settings and the grid"

# ---------------------------------------------------------------
#  Stream
# ---------------------------------------------------------------
# The engine's GDS takes in the partition's as the cell of the block
gds: $(LEVELS:%=build/%/final.gds)

GDS_BLOCKS_knn_search :=
GDS_BLOCKS_knn_engine := build/knn_search/final.gds

define gds_rule
build/$(1)/final.gds: build/$(1)/10_finish.odb scripts/merge_gds.py $(GDS_BLOCKS_$(1))
	$$(PYTHON) scripts/merge_gds.py --tech-dir $$(TECH_DIR) $(GDS_BLOCKS_$(1):%=--block %) \
	  $(if $(GDS_BLOCKS_$(1)),--lef $(ABSTRACT_DIR)/knn_search.lef) \
	  build/$(1)/final.def $$@ > build/$(1)/logs/merge_gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/merge_gds.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# ---------------------------------------------------------------
#  Pictures
# ---------------------------------------------------------------
pictures: $(LEVELS:%=build/%/final.png)

build/%/final.png: build/%/10_finish.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py build/$*/final.def $@ > build/$*/logs/picture.log 2>&1 \
	  || { tail -20 build/$*/logs/picture.log; exit 1; }
