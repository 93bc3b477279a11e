SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# SETTINGS
BUILD ?= build/flow
MATCH_ENTRIES ?= 16
NUM_CORES ?= 8
SYNTH_OPTIONS ?=                     # ORFS variables for a trial synthesis
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export NUM_CORES

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_VERILOG_FILES ?= $(DESIGN_FILES)
FLOW_SDC ?= constraints/dunlin_fxu.sdc

MACRO_DIR := $(BUILD)/macros
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/dunlin_fxu/base
ORFS_REPORTS := $(BUILD)/orfs/reports/sky130hd/dunlin_fxu/base
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

STAGE_ENV = BUILD=$(BUILD) FLOW_SDC=$(FLOW_SDC) MACRO_DIR=$(MACRO_DIR)

.PHONY: all synth floorplan place congestion image check-floorplan check-floorplan-fails macro-pins clean-flow FORCE
all: place

# CONTENT KEYS
# A stage reruns when the key of its inputs changes, never for a newer date.
# Each key holds the hashes of the stage's own files and the key of the stage
# before it, and is rewritten only when that text changes.
define write_key
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

$(BUILD)/keys/macros: FORCE
	$(call write_key, sha256sum flow/macro_views.tcl; echo PDK_ROOT=$(PDK_ROOT))

$(BUILD)/keys/synth: $(BUILD)/keys/macros FORCE
	$(call write_key, cat $<; sha256sum $(FLOW_VERILOG_FILES) $(FLOW_SDC) flow/config.mk; \
	  echo MATCH_ENTRIES=$(MATCH_ENTRIES) SYNTH_OPTIONS=$(SYNTH_OPTIONS))

$(BUILD)/keys/floorplan: $(BUILD)/keys/synth FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/floorplan.tcl)

$(BUILD)/keys/pdn: $(BUILD)/keys/floorplan FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/pdn.tcl)

$(BUILD)/keys/scan: $(BUILD)/keys/pdn FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/scan.tcl)

$(BUILD)/keys/global_place: $(BUILD)/keys/scan FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SDC))

$(BUILD)/keys/detail_place: $(BUILD)/keys/global_place FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/detail_place.tcl flow/report.tcl)

# MACRO VIEWS
$(MACRO_DIR)/.done: $(BUILD)/keys/macros
	tclsh flow/macro_views.tcl $(MACRO_DIR)
	touch $@

doc/macro_pins.rst: flow/macro_pins.tcl
	tclsh flow/macro_pins.tcl $@

macro-pins: doc/macro_pins.rst

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/keys/synth $(MACRO_DIR)/.done
	@test -n "$(FLOW_VERILOG_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	rm -rf $(BUILD)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(BUILD)/orfs) MACRO_DIR=$(abspath $(MACRO_DIR)) \
	  FLOW_VERILOG_FILES="$(abspath $(FLOW_VERILOG_FILES))" FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  MATCH_ENTRIES=$(MATCH_ENTRIES) NUM_CORES=$(NUM_CORES) $(SYNTH_OPTIONS) \
	  synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# STAGES
floorplan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_2_detail_place.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/keys/floorplan $(BUILD)/synth.v
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_pdn.odb: $(BUILD)/keys/pdn $(BUILD)/2_1_floorplan.odb
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_2_pdn.log

$(BUILD)/2_3_scan.odb: $(BUILD)/keys/scan $(BUILD)/2_2_pdn.odb
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/2_3_scan.log

$(BUILD)/3_1_global_place.odb: $(BUILD)/keys/global_place $(BUILD)/2_3_scan.odb
	$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global_place.log

$(BUILD)/3_2_detail_place.odb: $(BUILD)/keys/detail_place $(BUILD)/3_1_global_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/3_2_detail_place.log

# GLOBAL ROUTE ESTIMATE
congestion: $(BUILD)/3_3_congestion_summary.rpt

$(BUILD)/keys/congestion: $(BUILD)/keys/detail_place FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/congestion.tcl)

$(BUILD)/3_3_congestion_summary.rpt: $(BUILD)/keys/congestion $(BUILD)/3_2_detail_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/3_3_congestion.log

# PICTURE
image: runs/dunlin_fxu_placed.png runs/dunlin_fxu_routed.png

runs/dunlin_fxu_placed.png: $(BUILD)/3_2_detail_place.odb flow/image.tcl
	BUILD=$(BUILD) IMAGE=$@ openroad -no_init -exit -threads 1 flow/image.tcl

runs/dunlin_fxu_routed.png: $(BUILD)/6_final.odb flow/image.tcl
	BUILD=$(BUILD) IMAGE_DB=$(BUILD)/6_final.odb IMAGE=$@ openroad -no_init -exit -threads 1 flow/image.tcl

# CHECKS
check-floorplan: $(BUILD)/3_2_detail_place.odb
	BUILD=$(BUILD) openroad -no_init -exit -threads 1 tests/check_floorplan.tcl

# The check must reject a copy with one forward macro turned to R0.
check-floorplan-fails: $(BUILD)/3_2_detail_place.odb
	BUILD=$(BUILD) openroad -no_init -exit -threads 1 tests/check_floorplan_bad_macro.tcl
	! BUILD=$(BUILD) PLACED_DB=$(BUILD)/bad_macro_orient.odb openroad -no_init -exit -threads 1 tests/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# TIMING BY MODE
# Placed timing of each sign-off mode, with the SDC's case analysis as written.
.PHONY: mode-timing
mode-timing: $(BUILD)/3_2_detail_place.odb
	for mode in func shift capture; do \
	  $(STAGE_ENV) SIGNOFF_MODE=$$mode TIMING_DB=$(BUILD)/3_2_detail_place.odb \
	    $(OPENROAD) flow/mode_timing.tcl 2>&1 | tee $(BUILD)/timing_$$mode.log; \
	done

# BENCH AND SIGN-OFF
SIGNOFF := signoff run signoff/dunlin_fxu.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: bench function early ci signoff

bench:
	BUILD_DIR=$(abspath build/tb) JOBS=4 sh tb/run.sh

# Bench, coverage and mutants on the RTL, as sign-off judges them.
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(BUILD)/3_2_detail_place.odb
	$(SIGNOFF) --early $(BUILD)/3_2_detail_place.odb --out $(SIGNOFF_OUT)/early

ci:
	sh tests/ci.sh

# Own checks on the final database and netlist, then the whole command.
# Each check runs and is reported even when one before it failed.
signoff: views
	SIGNOFF_OUT=$(SIGNOFF_OUT) tests/signoff.sh

include flow/backend.mk
