# Release 1.1: the delayed-jet counter, as an ECO on release 1.0's layout

# The Makefile includes this file after the release's own rules. Release
# 1.0's sources stay as they are; the patch is applied to a copy, and the
# ECO starts from release 1.0's final database.
ECO := $(DESIGN)_jet_count
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/jet_count.patch
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_SIGNOFF_OUT := build/signoff/$(ECO)
ECO_VIEW_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(corner).stamp)
ECO_VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib)
ECO_SCRIPTS := eco/jet_count.tcl eco/jet_count_trees.tcl eco/jet_count_scan.tcl
RELEASE_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*)
ECO_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

.PHONY: eco-source eco-synth eco-patch eco-repair eco-final eco-gds eco-views eco-pin-order \
	eco-views-commit eco-picture signoff-eco final-checks-eco ci-eco

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-patch: $(ECO_DIR)/5_route.odb
eco-repair: $(ECO_DIR)/5_eco.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_VIEW_LIBERTY)
eco-pin-order: $(ECO_VIEW_DIR)/$(DESIGN)_north_pins.csv

# Patched copy of the sources
$(ECO_DIR)/src.stamp: FORCE
	@mkdir -p $(ECO_LOG_DIR)
	@$(STAMP) $@ $(ECO_PATCH) $(RELEASE_SOURCES)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

# Synthesis of the patched RTL, which equivalence compares with the layout
$(ECO_DIR)/1_synth.stamp: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.sv flow/setup.tcl flow/synth.tcl

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | tee $(ECO_LOG_DIR)/1_synth.log

# Patch of release 1.0's final database, placed and routed
$(ECO_DIR)/5_route.stamp: $(BUILD_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_LOG_DIR)
	@$(STAMP) $@ $< $(BACKEND_SETUP) $(ECO_SCRIPTS) -- THREADS=$(THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/5_route.stamp
	START_DATABASE=$(BUILD_DIR)/6_final.odb BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/jet_count.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_1_jet_count.log

# Repair of the touched paths, by the release's own ECO stage
$(ECO_DIR)/5_eco.stamp: $(ECO_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_DIR)/5_route_slow.spef $(ECO_DIR)/5_route_fast.spef $(BACKEND_SETUP) flow/eco.tcl -- THREADS=$(THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/5_eco.stamp
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_2_repair.log

# Fill, final database and GDS, by the release's own stages
$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/5_eco.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_SETUP) flow/finish.tcl -- THREADS=$(THREADS)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_3_final.log

$(ECO_DIR)/6_final.gds.stamp: $(ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $< $(ECO_DIR)/6_final.def flow/gds.py

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.stamp
	BUILD_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO_LOG_DIR)/7_4_gds.log

# Hand-off views, one session for each corner
$(ECO_VIEW_STAMPS): $(ECO_VIEW_DIR)/%.stamp: $(ECO_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_VIEW_DIR)
	@$(STAMP) $@ $< $(SETUP) flow/views.tcl -- THREADS=$(THREADS) VIEW_CORNER=$*

$(ECO_VIEW_LIBERTY): $(ECO_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO_VIEW_DIR)/%.stamp
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_views_$*.log

$(ECO_VIEW_DIR)/$(DESIGN)_north_pins.csv: $(ECO_DIR)/6_final.odb scripts/pin_order_file.tcl scripts/north_pin_order.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/pin_order_file.tcl

# Copy release 1.1's views to the committed folder
ECO_COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_north_pins.csv

eco-views-commit: eco-views eco-pin-order
	@mkdir -p views/release_1.1
	cp $(addprefix $(ECO_VIEW_DIR)/,$(ECO_COMMITTED_VIEWS)) views/release_1.1/

# Picture of the patch for the README, at 1.2 um a pixel
eco-picture: $(ECO_DIR)/6_final.odb
	DATABASE=$< PICTURE=doc/eco_layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui eco/jet_count_picture.tcl

# Sign-off of release 1.1 and the project's checks on its layout
signoff-eco: eco-synth eco-gds eco-views eco-pin-order
	signoff run signoff/$(ECO).toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) final-checks-eco

final-checks-eco: eco-source $(ECO_DIR)/6_final.odb
	@passed=0; failed=0; \
	for step in check-floorplan check-fanout scan-shift fourstate check-em check-views clock-figures; do \
	  echo "== $$step (release 1.1)"; \
	  if $(MAKE) --no-print-directory eco-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed (release 1.1)"; fi; \
	done; \
	echo "final checks on release 1.1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: eco-check-floorplan eco-check-fanout eco-scan-shift eco-fourstate eco-check-em eco-check-views eco-clock-figures

eco-check-floorplan:
	FLOORPLAN_DATABASE=$(BUILD_DIR)/2_floorplan.odb DATABASE=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

eco-check-fanout:
	DATABASE=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_fanout.tcl

eco-scan-shift:
	SCAN_WORK=build/scan_shift_jet_count scripts/scan_shift/run.sh $(ECO_DIR)/6_final.odb

eco-fourstate:
	DESIGN_JSON=$(ECO_SRC)/design.json FOURSTATE_WORK=build/fourstate_jet_count scripts/fourstate.sh

eco-check-em:
	DATABASE=$(ECO_DIR)/6_final.odb CURRENT_DIR=$(ECO_SIGNOFF_OUT)/ir $(OPENROAD) scripts/check_em.tcl

eco-check-views: eco-views
	BUILD_DIR=$(ECO_DIR) tclsh scripts/check_views.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_check_views.log

eco-clock-figures:
	@mkdir -p $(ECO_DIR)/reports
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner DATABASE=$(ECO_DIR)/6_final.odb OUTPUT=$(ECO_DIR)/reports/clock_figures_$$corner.txt \
	    $(OPENROAD) scripts/clock_figures.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_clock_figures_$$corner.log || exit 1; \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(ECO_DIR)/reports/clock_figures_$(corner).txt)

# Continuous integration of the patch: the copy, its vectors and its bench
ci-eco: eco-source
	cd $(ECO_SRC) && python3 tests/cases/generate.py --check
	signoff run signoff/$(ECO).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_$(ECO)
