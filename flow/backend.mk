# BACK END
# Clock tree, routing, fill, GDS and the hand-off views, from the detailed
# placement onwards. Each stage writes its own database and reruns when the
# key of its inputs changes.
.PHONY: cts global-route route eco trim final gds views

VIEWS_DIR := $(BUILD)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
STREAM_FILES := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
  $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds
STREAM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

cts: $(BUILD)/4_2_cts_repair.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
trim: $(BUILD)/5_4_trim.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(VIEWS_DIR)/.done

# KEYS
$(BUILD)/keys/cts: $(BUILD)/keys/detail_place FORCE
	$(call write_key, cat $<; sha256sum flow/setup.tcl flow/cts.tcl flow/clock_report.tcl)

$(BUILD)/keys/cts_repair: $(BUILD)/keys/cts FORCE
	$(call write_key, cat $<; sha256sum flow/post_cts.tcl flow/cts_repair.tcl $(FLOW_SDC))

$(BUILD)/keys/global_route: $(BUILD)/keys/cts_repair FORCE
	$(call write_key, cat $<; sha256sum flow/global_route.tcl flow/long_wires.tcl)

$(BUILD)/keys/detail_route: $(BUILD)/keys/global_route FORCE
	$(call write_key, cat $<; sha256sum flow/detail_route.tcl)

$(BUILD)/keys/eco: $(BUILD)/keys/detail_route FORCE
	$(call write_key, cat $<; sha256sum flow/routed_timing.tcl flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl \
	  flow/eco_nets.tcl flow/clock_sinks.tcl flow/spef_filter.py \
	  flow/mode_timing.tcl $(FLOW_SDC))

$(BUILD)/keys/trim: $(BUILD)/keys/eco FORCE
	$(call write_key, cat $<; sha256sum flow/clock_trim.tcl flow/trim_route.tcl flow/wire_check.tcl)

$(BUILD)/keys/finish: $(BUILD)/keys/trim FORCE
	$(call write_key, cat $<; sha256sum flow/finish.tcl)

$(BUILD)/keys/gds: $(BUILD)/keys/finish FORCE
	$(call write_key, cat $<; sha256sum flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt $(STREAM_FILES))

$(BUILD)/keys/views: $(BUILD)/keys/finish FORCE
	$(call write_key, cat $<; sha256sum flow/views.tcl)

# STAGES
$(BUILD)/4_1_cts.odb: $(BUILD)/keys/cts $(BUILD)/3_2_detail_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/4_1_cts.log

$(BUILD)/4_2_cts_repair.odb: $(BUILD)/keys/cts_repair $(BUILD)/4_1_cts.odb
	$(STAGE_ENV) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/4_2_cts_repair.log

$(BUILD)/5_1_grt.odb: $(BUILD)/keys/global_route $(BUILD)/4_2_cts_repair.odb
	$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/keys/detail_route $(BUILD)/5_1_grt.odb
	$(STAGE_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_route.log

# Timing repair on extracted parasitics, hold repair in each test mode, and
# every signal net routed again
$(BUILD)/5_3_eco.odb: $(BUILD)/keys/eco $(BUILD)/5_2_route.odb
	$(STAGE_ENV) EXTRACT_DB=$(BUILD)/5_2_route.odb EXTRACT_PREFIX=$(BUILD)/5_2_route \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/5_2_extract.log
	$(STAGE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log
	input=5_3_repair.odb; \
	for mode in capture shift; do for corner in ff tt ss; do \
	  $(STAGE_ENV) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$$input \
	    $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/5_3_hold_$${mode}_$$corner.log; \
	  input=5_3_hold_$${mode}_$$corner.odb; \
	done; done
	$(STAGE_ENV) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/5_3_route.log
	$(STAGE_ENV) EXTRACT_DB=$@ EXTRACT_PREFIX=$(BUILD)/5_3_eco \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/5_3_extract.log
	for mode in func shift capture; do \
	  $(STAGE_ENV) SIGNOFF_MODE=$$mode TIMING_DB=$@ TIMING_SPEF=$(BUILD)/5_3_eco \
	    $(OPENROAD) flow/mode_timing.tcl 2>&1 | tee $(BUILD)/5_3_timing_$$mode.log; \
	done

# Clock trim on the routed ECO: delay cells measured on its extraction, hold
# in each test mode, and only the changed nets routed again
$(BUILD)/5_4_trim.odb: $(BUILD)/keys/trim $(BUILD)/5_3_eco.odb
	$(STAGE_ENV) $(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(BUILD)/5_4_trim.log
	input=5_4_repair.odb; \
	for mode in capture shift; do for corner in ff tt ss; do \
	  $(STAGE_ENV) ECO_STAGE=5_4 ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$$input \
	    $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/5_4_hold_$${mode}_$$corner.log; \
	  input=5_4_hold_$${mode}_$$corner.odb; \
	done; done
	$(STAGE_ENV) $(OPENROAD) flow/trim_route.tcl 2>&1 | tee $(BUILD)/5_4_route.log
	$(STAGE_ENV) EXTRACT_DB=$@ EXTRACT_PREFIX=$(BUILD)/5_4_trim \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/5_4_extract.log
	for mode in func shift capture; do \
	  $(STAGE_ENV) SIGNOFF_MODE=$$mode TIMING_DB=$@ TIMING_SPEF=$(BUILD)/5_4_trim \
	    $(OPENROAD) flow/mode_timing.tcl 2>&1 | tee $(BUILD)/5_4_timing_$$mode.log; \
	done

$(BUILD)/6_final.odb: $(BUILD)/keys/finish $(BUILD)/5_4_trim.odb
	$(STAGE_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/6_final.log

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written
# beside the DEF. Streamed from anywhere else the GDS loses its vias.
$(BUILD)/klayout.lyt: $(BUILD)/keys/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(BUILD) --use-relative-paths

$(BUILD)/6_final.gds: $(BUILD)/klayout.lyt $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/klayout.lyt $(BUILD)/6_final.def $@ $(STREAM_FILES) \
	  2>&1 | tee $(BUILD)/6_gds.log

# HAND-OFF VIEWS
# One openroad session per corner and per mode.
VIEW_SESSION = $(STAGE_ENV) NUM_CORES=$(NUM_CORES) openroad -no_init -exit -threads $(NUM_CORES) flow/views.tcl

$(VIEWS_DIR)/.done: $(BUILD)/keys/views $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS_DIR)/timing_model.sdc
	VIEW=netlist $(VIEW_SESSION) 2>&1 | tee $(VIEWS_DIR)/netlist.log
	for corner in ss tt ff; do \
	  VIEW=spef CORNER=$$corner $(VIEW_SESSION) 2>&1 | tee $(VIEWS_DIR)/spef_$$corner.log; \
	  VIEW=lib CORNER=$$corner $(VIEW_SESSION) 2>&1 | tee $(VIEWS_DIR)/lib_$$corner.log; \
	done
	for mode in func shift capture; do \
	  VIEW=sdc MODE=$$mode $(VIEW_SESSION) 2>&1 | tee $(VIEWS_DIR)/sdc_$$mode.log; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS_DIR)/dunlin_fxu.gds
	touch $@
