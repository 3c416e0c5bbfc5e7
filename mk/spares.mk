# ==============================================================
#  spares.mk   spare group checks of release 1.4
# ==============================================================

.PHONY: check-spares check-spares-selftest

SPARE_CHECK := $(PYTHON) scripts/spare_check.py --tech-dir $(TECH_DIR)

# The engine's groups are judged by the engine's settings, whichever
# build folder holds the engine
check-spares: build/knn_search/final.def $(ENGINE_DIR)/final.def
	$(SPARE_CHECK) --level knn_search --def build/knn_search/final.def
	$(SPARE_CHECK) --level knn_engine --settings flow/knn_engine.tcl --def $(ENGINE_DIR)/final.def

# A copy without one group and a copy with one gate swapped must fail
check-spares-selftest: build/knn_search/6_dplace.odb
	$(SPARE_CHECK) --level knn_search --def build/knn_search/6_dplace.def --selftest build/selftest/spares

# The placed partition, for CI
.PHONY: check-spares-placed

check-spares-placed: build/knn_search/6_dplace.odb
	$(SPARE_CHECK) --level knn_search --def build/knn_search/6_dplace.def

# Release 1.3's change laid onto the engine's spares
.PHONY: check-spares-cover check-spares-cover-selftest

COVER_START := $(R14_BEFORE)/knn_engine_eco/final.def
COVER_END   := $(R14_BEFORE)/knn_engine_eco13/final.def

check-spares-cover: $(ENGINE_DIR)/final.def
	$(SPARE_CHECK) --level knn_engine --settings flow/knn_engine.tcl --def $(ENGINE_DIR)/final.def \
	  --cover $(COVER_START) $(COVER_END)

# Half the reach must leave cells of the same change without a spare
check-spares-cover-selftest: $(ENGINE_DIR)/final.def
	@mkdir -p build/selftest
	! $(SPARE_CHECK) --level knn_engine --settings flow/knn_engine.tcl --def $(ENGINE_DIR)/final.def \
	  --cover $(COVER_START) $(COVER_END) --reach 8 > build/selftest/spares_cover.log
	grep -q "FAIL .* finds no spare within reach" build/selftest/spares_cover.log
