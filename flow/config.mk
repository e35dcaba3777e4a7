# ==============================================================================
# config.mk -- ORFS synthesis settings for brambling
# ==============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = brambling
export DESIGN_NICKNAME = brambling
export PLATFORM        = ihp-sg13g2

export YOSYS_EXE    ?= $(shell command -v yosys)
export OPENROAD_EXE ?= $(shell command -v openroad)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

BRAMBLING_RTL ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))

export VERILOG_FILES          = $(BRAMBLING_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = clock_gate clock_mux
export SDC_FILE               = $(FLOW_DIR)/brambling_func_layout.sdc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_hooks.tcl
export CLOCK_CELL_MAP         = $(FLOW_DIR)/clock_cells_map.v

# ------------------------------------------------------------------------------
# Macros and pads
# ------------------------------------------------------------------------------

SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef

export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Map at the slow corner, where the 10 ns clock is closed.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

export ADDITIONAL_GDS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Input pads look like buffers to ABC and would be used as such.
export DONT_USE_CELLS = sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Flat synthesis placed 0.33 ns better than hierarchical, with 9% less cell
# area.
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA               ?= 1
export SYNTH_HIERARCHICAL     ?= 0
export SYNTH_INSBUF           = 0
export DONT_BUFFER_PORTS      = 1
export NUM_CORES              = 4
