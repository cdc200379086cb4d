# Design variables of the flow, read with the platform's own config.mk

export DESIGN_NAME = ffe
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# Sources and the size parameter
RTL_DIR ?= rtl
TAPS ?= 26
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_TOP_PARAMS = TAPS $(TAPS)

# Constraints by mode, the first is the one synthesis and layout work to
export SDC_FILE = constraints/ffe_func.sdc
SDC_MODES = constraints/ffe_func.sdc constraints/ffe_shift.sdc constraints/ffe_capture.sdc
SDC_SHARED = constraints/ffe_common.sdc constraints/ffe_test.sdc

# SRAM macros of the kit, slow Liberty behind the cells' own
SRAM_DIR = $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis works at the slow corner
export CORNERS = slow

# Routing layers, signals on Metal2 to Metal5 and the grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
