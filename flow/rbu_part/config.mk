export DESIGN_NAME     = rbu_part
export DESIGN_NICKNAME = rbu_part
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES ?= rtl/common/rbu_pkg.sv \
                        $(filter-out rtl/common/rbu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                        $(sort $(wildcard rtl/mem/*.sv)) \
                        $(sort $(wildcard rtl/part/*.sv))
export SDC_FILE       = flow/constraints/rbu_part.sdc
export RBU_SDC_FILE   = $(SDC_FILE)
export RBU_SDC_MODE   = flow

# MEMORY MACROS
# The macros have a typical view only, so it stands in for both corners.
RBU_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(RBU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RBU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# No adder map and no early ABC pass, so that ABC maps the arithmetic for delay at 1 GHz.
export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL     ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = flow/rbu_part/synth_names.tcl
