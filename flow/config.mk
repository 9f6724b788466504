export DESIGN_NAME = csd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/csd_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8138

# MACROS
# The ORFS platform folder holds none of the three memories, so they come from the kit.
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# CORNERS
# Map at the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# -noabc drops the generic ABC pass ahead of the Liberty mapping. It took 13 of the
# 15 minutes of synthesis, and its gates are mapped again anyway.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_canonicalize.tcl)

# Only the ORFS floorplan reads this. Our scan stage removes the ABC buffers itself.
export REMOVE_ABC_BUFFERS = 1

# Only u_select keeps its hierarchy, for the change order's region and patch. slang names
# each module after its instance, and the huge keep size flattens every other module.
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = csd_select$$csd.u_select
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

export NUM_CORES = 8
