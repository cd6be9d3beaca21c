# Delayed-jet timing combiner

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := djc_top
export BUILD_DIR := build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs

# Flow settings that change results
export THREADS ?= 8
export REMOVE_ABC_BUFFERS ?= 1

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP := tclsh flow/stamp.tcl
SETUP := flow/setup.tcl constraints/func.sdc

.PHONY: all synth floorplan scan pdn place spares repair report early lock checks check-floorplan check-fanout check-fanout-final scan-shift fourstate power-up ci ci-model ci-vectors ci-signoff ci-flow ci-early power-sources pin-order spare-map signoff signoff-base final-checks check-spares check-spares-final scan-shift-final check-em check-antenna-gds antenna-fault proofs clean FORCE

all: report

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
pdn: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_1_place_gp.odb
spares: $(BUILD_DIR)/3_2_spares.odb
repair: $(BUILD_DIR)/3_place.odb
report: $(BUILD_DIR)/reports/3_place_timing.txt

$(LOG_DIR):
	mkdir -p $@ $(BUILD_DIR)/reports

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE | $(LOG_DIR)
	@$(STAMP) $@ design.json $(RTL_FILES) flow/setup.tcl flow/synth.tcl

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	yosys -c flow/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log

# Floorplan
$(BUILD_DIR)/2_1_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SETUP) flow/floorplan.tcl scripts/north_pin_order.tcl -- THREADS=$(THREADS) REMOVE_ABC_BUFFERS=$(REMOVE_ABC_BUFFERS)

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log

# Scan replacement
$(BUILD_DIR)/2_2_scan.stamp: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/scan.tcl -- THREADS=$(THREADS)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_2_scan.stamp
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/2_2_scan.log

# Power grid
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/pdn.tcl -- THREADS=$(THREADS)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_3_pdn.log

# Global placement and scan stitching
$(BUILD_DIR)/3_1_place_gp.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/place.tcl -- THREADS=$(THREADS)

$(BUILD_DIR)/3_1_place_gp.odb: $(BUILD_DIR)/3_1_place_gp.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_1_place_gp.log

# Spare groups, legalization and scan stitching
$(BUILD_DIR)/3_2_spares.stamp: $(BUILD_DIR)/3_1_place_gp.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/spares.tcl flow/stitch.tcl -- THREADS=$(THREADS)

$(BUILD_DIR)/3_2_spares.odb: $(BUILD_DIR)/3_2_spares.stamp
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOG_DIR)/3_2_spares.log

# Repair and detailed placement
$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/3_2_spares.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/repair.tcl -- THREADS=$(THREADS)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/3_3_repair.log

# Placement reports
$(BUILD_DIR)/3_report.stamp: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/report.tcl -- THREADS=$(THREADS)

$(BUILD_DIR)/reports/3_place_timing.txt: $(BUILD_DIR)/3_report.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOG_DIR)/3_4_report.log

# Supply feed points for the IR-drop analysis
# signoff/djc_top.power.toml is generated from the floorplan by this rule and
# committed; sign-off's rebuilt check holds it to the current floorplan.
$(BUILD_DIR)/power_sources.toml: $(BUILD_DIR)/2_floorplan.odb scripts/power_sources.tcl
	DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/power_sources.tcl

power-sources: $(BUILD_DIR)/power_sources.toml
	cp $< signoff/$(DESIGN).power.toml

# North-edge pin order file for the hand-off, read from the final layout
$(BUILD_DIR)/views/$(DESIGN)_north_pins.csv: $(BUILD_DIR)/6_final.odb scripts/pin_order_file.tcl scripts/north_pin_order.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/pin_order_file.tcl

pin-order: $(BUILD_DIR)/views/$(DESIGN)_north_pins.csv

# Spare cell map for the hand-off, read from the final layout
$(BUILD_DIR)/views/$(DESIGN)_spares.csv: $(BUILD_DIR)/6_final.odb scripts/spare_map.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/spare_map.tcl

spare-map: $(BUILD_DIR)/views/$(DESIGN)_spares.csv

# Sign-off checks on the placed design
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

lock:
	signoff run signoff/$(DESIGN).toml --only lock,design --out build/signoff_lock

# Project checks on the placed design
checks: check-floorplan check-fanout check-spares scan-shift fourstate power-up

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-fanout: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_fanout.tcl

check-spares: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_spares.tcl

scan-shift: $(BUILD_DIR)/3_place.odb
	scripts/scan_shift/run.sh $<

fourstate:
	scripts/fourstate.sh

power-up:
	scripts/power_up.sh

# Equivalence proofs of mutants and gate enables that no port can see
# Each proof must end in PASS. The entries of PROOF_COUNTEREXAMPLES apply a
# change that the ports do see and must end in a counterexample, which shows
# that the method fails where it should. The drivers in formal/ports and
# formal/moment run their own lists the same way. Not part of CI.
PROOF_DRIVERS := formal/ports/run.sh formal/moment/run.sh
PROOFS := crossing_last_read crossing_clear_rules lane_cal_accept weight_reset_accept cone_acc_enable cone_xb_enable jet_count_enable regs_threshold_gate moment_threshold moment_gate_idle rank_entry_reset
PROOF_COUNTEREXAMPLES := crossing_phase_stuck cone_xb_gate_faults jet_count_gate_faults rank_entry_exposed

proofs:
	@passed=0; failed=0; \
	for proof in $(PROOFS); do \
	  if formal/run.sh $$proof PASS; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	for proof in $(PROOF_COUNTEREXAMPLES); do \
	  if formal/run.sh $$proof FAIL; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	for driver in $(PROOF_DRIVERS); do \
	  if $$driver; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "proofs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off from a clean checkout
# Builds every stage to GDS and the hand-off views, runs the sign-off command
# on the final database, then the project's own checks on the final layout.
SIGNOFF_OUT := build/signoff/$(DESIGN)

# The final checks read sign-off's current maps, so they run after it.
signoff: gds views pin-order spare-map $(BUILD_DIR)/power_sources.toml
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory final-checks

signoff-base:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT)

final-checks:
	@passed=0; failed=0; \
	for step in check-floorplan check-fanout-final check-spares-final scan-shift-final fourstate power-up check-em check-views clock-figures check-antenna-gds; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "final checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-fanout-final: $(BUILD_DIR)/6_final.odb
	DATABASE=$< $(OPENROAD) scripts/check_fanout.tcl

check-spares-final: $(BUILD_DIR)/6_final.odb
	DATABASE=$< $(OPENROAD) scripts/check_spares.tcl

scan-shift-final: $(BUILD_DIR)/6_final.odb
	scripts/scan_shift/run.sh $<

# Antenna ratios on the final GDS, with the SRAMs' own gates and wires
check-antenna-gds: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.odb
	python3 scripts/check_antenna_gds.py $(BUILD_DIR)/6_final.gds $(DESIGN) $(BUILD_DIR)/antenna $(BUILD_DIR)/6_final.odb

# The same check, seen to fail on a small layout with one gate whose Metal1
# ratio is about 460 (tests/faults/antenna_gate.py)
antenna-fault:
	python3 tests/faults/antenna_gate.py
	@if python3 scripts/check_antenna_gds.py build/faults/antenna_gate.gds antenna_fault build/faults/antenna \
	    | tee build/faults/antenna_check.log; then \
	  echo "FAIL: the antenna check passed a layout with a gate over the ratio limit"; exit 1; fi
	@grep -q "^FAIL: 1 gates over an antenna ratio of 220" build/faults/antenna_check.log \
	  || { echo "FAIL: the antenna check failed for another reason"; exit 1; }
	@echo "PASS: the antenna check fails on a gate with a Metal1 ratio over 220"

check-em: $(BUILD_DIR)/6_final.odb
	DATABASE=$< CURRENT_DIR=$(SIGNOFF_OUT)/ir $(OPENROAD) scripts/check_em.tcl

# Continuous integration
# Every step runs even after an earlier one failed, and the last line counts
# them in the form that CI reads.
CI_STEPS := ci-model ci-vectors ci-signoff ci-flow ci-early check-floorplan check-fanout check-spares scan-shift fourstate power-up antenna-fault

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model -v

ci-vectors:
	python3 tests/cases/generate.py --check

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-flow: $(BUILD_DIR)/reports/3_place_timing.txt

ci-early: early

include flow/backend.mk
include flow/views.mk

clean:
	rm -rf $(BUILD_DIR)

FORCE:
