# Iliamna-PC synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

# Design
export PLATFORM = ihp-sg13g2
# DESIGN is iliamna_pc (four lanes) or iliamna_pc_2l (the two-lane derivative, a wrapper of the same RTL)
DESIGN ?= iliamna_pc
export DESIGN_NAME = $(DESIGN)
export DESIGN_NICKNAME = $(DESIGN)
DERIVATIVE_TOP := $(PROJECT_ROOT)/rtl/iliamna_pc_2l.v
ifeq ($(DESIGN),iliamna_pc_2l)
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
else
export VERILOG_FILES = $(filter-out $(DERIVATIVE_TOP),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/iliamna_pc.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Lane count: the derivative's wrapper sets two lanes itself
ifeq ($(DESIGN),iliamna_pc_2l)
export FLOW_VARIANT = lanes2
else
export VERILOG_TOP_PARAMS = LANES 4
export FLOW_VARIANT = lanes4
endif
export WORK_HOME = $(PROJECT_ROOT)/build/flow

# SRAM views
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Mapping
# The area script still maps against the clock period given above.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
