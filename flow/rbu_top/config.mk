export DESIGN_NAME     = rbu_top
export DESIGN_NICKNAME = rbu_top
export PLATFORM        = asap7

# SOURCES
# The partition's RTL gives its ports, and synthesis keeps it as a black box. The memory models only
# name the macros inside it, since the top reads no memory views.
export VERILOG_FILES ?= rtl/common/rbu_pkg.sv \
                        $(filter-out rtl/common/rbu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                        $(sort $(wildcard rtl/mem/*.sv)) \
                        $(sort $(wildcard rtl/mem/models/*.v)) \
                        $(sort $(wildcard rtl/part/*.sv)) \
                        $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE       = flow/constraints/rbu_top.sdc
export RBU_SDC_FILE   = $(SDC_FILE)
export RBU_SDC_MODE   = flow

# PARTITION VIEWS
# Once the partition flow has written its abstract, the top reads it in place of the black box.
RBU_PART_VIEWS ?= build/rbu_part
ifneq ($(wildcard $(RBU_PART_VIEWS)/rbu_part.lef),)
export ADDITIONAL_LEFS = $(RBU_PART_VIEWS)/rbu_part.lef
export ADDITIONAL_LIBS = $(RBU_PART_VIEWS)/rbu_part_typ.lib
RBU_PART_SLOW = $(RBU_PART_VIEWS)/rbu_part_slow.lib
RBU_PART_FAST = $(RBU_PART_VIEWS)/rbu_part_fast.lib
export ADDITIONAL_GDS  = $(RBU_PART_VIEWS)/6_final.gds
else
export SYNTH_BLACKBOXES = rbu_part
endif

# CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RBU_PART_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RBU_PART_FAST)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL     ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
