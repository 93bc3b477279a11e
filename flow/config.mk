export DESIGN_NAME = dunlin_fxu
export PLATFORM = sky130hd

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FLOW_VERILOG_FILES)
export SDC_FILE = $(FLOW_SDC)
export VERILOG_TOP_PARAMS = MATCH_ENTRIES $(MATCH_ENTRIES)

# MACROS
export ADDITIONAL_LEFS = $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# SYNTHESIS
# ABC's area script, no generic ABC pass before mapping and no full-adder map.
# At the floorplan this took the worst setup slack from -1.46 to +3.02 ns on
# the counters' carry chains, for 20% more cells at the same area.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
