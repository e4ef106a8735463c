export DESIGN_NAME = spc_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/spc_func.sdc

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# synthesis at the slow corner; the platform adds the macro views to SLOW_LIB_FILES and FAST_LIB_FILES
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# core_clk period for abc; the flow has no CLOCK_PERIOD variable
export ABC_CLOCK_PERIOD_IN_PS = 8333

export NUM_CORES = 4
