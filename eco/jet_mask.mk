# Release 1.5: the delayed-jet mask, a metal-only change on release 1.4

# The Makefile includes this file after the release's own rules. Release
# 1.4's sources stay as they are. The patch is applied to a copy, and the
# change rewires spare cells on release 1.4's final database.
ECO := $(DESIGN)_jet_mask
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/jet_mask.patch
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_SIGNOFF_OUT := build/signoff/$(ECO)
ECO_VIEW_CORNERS := slow fast
ECO_VIEW_STAMPS := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(corner).stamp)
ECO_VIEW_LIBERTY := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib)
ECO_SPARE_MAP := $(ECO_VIEW_DIR)/$(DESIGN)_spares.csv
ECO_ARRIVALS := $(ECO_REPORT_DIR)/spare_clock_slow.csv
RELEASE_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/* doc/*.rst)
ECO_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

.PHONY: eco-build eco-source eco-synth eco-final eco-gds eco-views eco-pin-order eco-spare-map \
	eco-views-commit signoff-eco final-checks-eco ci-eco eco-paths eco-picture

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_VIEW_LIBERTY)
eco-pin-order: $(ECO_VIEW_DIR)/$(DESIGN)_north_pins.csv
eco-spare-map: $(ECO_SPARE_MAP)

# Patched copy of the sources
$(ECO_DIR)/src.stamp: FORCE
	@mkdir -p $(ECO_LOG_DIR)
	@$(STAMP) $@ $(ECO_PATCH) $(RELEASE_SOURCES)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

# Synthesis of the patched RTL, which equivalence compares with the layout
$(ECO_DIR)/1_synth.stamp: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.sv flow/setup.tcl flow/synth.tcl

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | tee $(ECO_LOG_DIR)/1_synth.log

# Spare flip-flops' clock arrival on release 1.4, for the choice of the
# mask register
$(ECO_ARRIVALS): $(BUILD_DIR)/6_final.odb scripts/spare_clock.tcl
	@mkdir -p $(ECO_REPORT_DIR) $(ECO_LOG_DIR)
	CLOCK_CORNER=slow DATABASE=$< OUTPUT=$@ \
	  $(OPENROAD) scripts/spare_clock.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_0_spare_clock.log

# The change, routed
$(ECO_DIR)/7_jet_mask_routed.stamp: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/$(DESIGN)_spares.csv $(ECO_ARRIVALS) FORCE
	@mkdir -p $(ECO_LOG_DIR)
	@$(STAMP) $@ $< $(BUILD_DIR)/views/$(DESIGN)_spares.csv $(ECO_ARRIVALS) $(BACKEND_SETUP) eco/jet_mask.tcl -- THREADS=$(THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(ECO_DIR)/7_jet_mask_routed.odb: $(ECO_DIR)/7_jet_mask_routed.stamp
	START_DATABASE=$(BUILD_DIR)/6_final.odb SPARE_MAP=$(BUILD_DIR)/views/$(DESIGN)_spares.csv \
	  SPARE_ARRIVALS=$(ECO_ARRIVALS) BUILD_DIR=$(ECO_DIR) \
	  $(OPENROAD) eco/jet_mask.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_1_jet_mask.log

# Its Via1 put back on release 1.4's Metal1, then written and extracted
$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/7_jet_mask_routed.odb FORCE
	@$(STAMP) $@ $< $(BUILD_DIR)/6_final.odb $(BACKEND_SETUP) eco/jet_mask_vias.py eco/jet_mask_final.tcl -- THREADS=$(THREADS)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@mkdir -p $(ECO_REPORT_DIR)
	START_DATABASE=$(BUILD_DIR)/6_final.odb ROUTED_DATABASE=$(ECO_DIR)/7_jet_mask_routed.odb \
	  OUTPUT_DATABASE=$(ECO_DIR)/7_jet_mask_vias.odb REPORT=$(ECO_REPORT_DIR)/7_jet_mask_vias.txt \
	  $(OPENROAD) -python eco/jet_mask_vias.py 2>&1 | tee $(ECO_LOG_DIR)/7_1_jet_mask_vias.log
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/jet_mask_final.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_1_jet_mask_final.log

$(ECO_DIR)/6_final.gds.stamp: $(ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $< $(ECO_DIR)/6_final.def flow/gds.py

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.stamp
	BUILD_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO_LOG_DIR)/7_2_gds.log

# Hand-off views, one session for each corner
$(ECO_VIEW_STAMPS): $(ECO_VIEW_DIR)/%.stamp: $(ECO_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_VIEW_DIR)
	@$(STAMP) $@ $< $(SETUP) flow/views.tcl flow/abstract.tcl -- THREADS=$(THREADS) VIEW_CORNER=$*

$(ECO_VIEW_LIBERTY): $(ECO_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO_VIEW_DIR)/%.stamp
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_views_$*.log

$(ECO_VIEW_DIR)/$(DESIGN)_north_pins.csv: $(ECO_DIR)/6_final.odb scripts/pin_order_file.tcl scripts/north_pin_order.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/pin_order_file.tcl

$(ECO_SPARE_MAP): $(ECO_DIR)/6_final.odb scripts/spare_map.tcl scripts/spare_use.tcl
	@mkdir -p $(dir $@)
	RELEASE=1.5 DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/spare_map.tcl

# Copy release 1.5's views to the committed folder
ECO_COMMITTED_VIEWS := $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_north_pins.csv $(DESIGN)_spares.csv

eco-views-commit: eco-views eco-pin-order eco-spare-map
	@mkdir -p views/release_1.5
	cp $(addprefix $(ECO_VIEW_DIR)/,$(ECO_COMMITTED_VIEWS)) views/release_1.5/

# Setup and hold of the change's paths, one session for each corner
eco-paths: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_REPORT_DIR)
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner DATABASE=$< OUTPUT=$(ECO_REPORT_DIR)/jet_mask_paths_$$corner.txt \
	    $(OPENROAD) eco/jet_mask_paths.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_paths_$$corner.log || exit 1; \
	done

# Sign-off of release 1.5 and the project's checks on its layout
eco-build: eco-synth eco-gds eco-views eco-pin-order eco-spare-map

signoff-eco: eco-build
	signoff run signoff/$(ECO).toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) final-checks-eco

ECO_FINAL_CHECKS := check-floorplan check-fanout check-spares check-metal1 scan-shift fourstate check-em check-views clock-figures

final-checks-eco: eco-source $(ECO_DIR)/6_final.odb
	@passed=0; failed=0; \
	for step in $(ECO_FINAL_CHECKS); do \
	  echo "== $$step (release 1.5)"; \
	  if $(MAKE) --no-print-directory eco-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed (release 1.5)"; fi; \
	done; \
	echo "final checks on release 1.5: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix eco-,$(ECO_FINAL_CHECKS))

eco-check-floorplan:
	FLOORPLAN_DATABASE=$(BUILD_DIR)/2_floorplan.odb DATABASE=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

eco-check-fanout:
	DATABASE=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_fanout.tcl

eco-check-spares: $(ECO_DIR)/6_final.odb $(ECO_SPARE_MAP)
	DATABASE=$(ECO_DIR)/6_final.odb SPARE_MAP=$(ECO_SPARE_MAP) $(OPENROAD) scripts/check_spares.tcl

eco-check-metal1: $(BUILD_DIR)/6_final.gds $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.odb
	REFERENCE_GDS=$(BUILD_DIR)/6_final.gds GDS=$(ECO_DIR)/6_final.gds DATABASE=$(ECO_DIR)/6_final.odb \
	  CONFIG=signoff/$(ECO).toml $(PYTHON_EXE) scripts/check_metal1.py

eco-scan-shift:
	SCAN_WORK=build/scan_shift_jet_mask scripts/scan_shift/run.sh $(ECO_DIR)/6_final.odb

eco-fourstate:
	NETLIST=$(ECO_DIR)/6_final.v FOURSTATE_WORK=build/fourstate_jet_mask scripts/fourstate.sh

eco-check-em:
	DATABASE=$(ECO_DIR)/6_final.odb CURRENT_DIR=$(ECO_SIGNOFF_OUT)/ir $(OPENROAD) scripts/check_em.tcl

eco-check-views: eco-views
	BUILD_DIR=$(ECO_DIR) VIEW_CHECKS="lef slow fast" tclsh scripts/check_views.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_check_views.log

eco-clock-figures: $(ECO_SPARE_MAP)
	@mkdir -p $(ECO_REPORT_DIR)
	for corner in $(CLOCK_CORNERS); do \
	  BUILD_DIR=$(ECO_DIR) CLOCK_CORNER=$$corner DATABASE=$(ECO_DIR)/6_final.odb SPARE_MAP=$(ECO_SPARE_MAP) \
	    OUTPUT=$(ECO_REPORT_DIR)/clock_figures_$$corner.txt \
	    $(OPENROAD) scripts/clock_figures.tcl 2>&1 | tee $(ECO_LOG_DIR)/7_clock_figures_$$corner.log || exit 1; \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(ECO_REPORT_DIR)/clock_figures_$(corner).txt)

# Continuous integration of the patch: the copy, its vectors and its bench
ci-eco: eco-source
	cd $(ECO_SRC) && python3 tests/cases/generate.py --check
	signoff run signoff/$(ECO).toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_$(ECO)

# Picture of the used spares and their wires for the run record
eco-picture: $(ECO_DIR)/6_final.odb
	DATABASE=$< PICTURE=doc/jet_mask_spares.png CHANGED_NETS=$(ECO_REPORT_DIR)/7_jet_mask_nets.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui eco/jet_mask_picture.tcl
