# -----------------------------------------------------------------------------
# config.mk  Top level settings for the flow
# -----------------------------------------------------------------------------

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DSC_ROOT        := $(abspath $(TOP_FLOW_DIR)/../..)
export DSC_CONSTRAINTS := $(DSC_ROOT)/constraints
export TOP_FLOW_DIR

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = avezzano_dsc
export DESIGN_NICKNAME = avezzano_dsc
export PLATFORM        = asap7

# The partition's RTL and the PLL's stub stay out of the top's file list, so
# that Yosys takes both as black boxes from their Liberty views
include $(DSC_ROOT)/flow/dsc_channel/sources.mk
TOP_PARTITION_RTL = $(filter-out %/dsc_pkg.sv %/dsc_clock_gate.sv,$(DSC_CHANNEL_RTL))

export VERILOG_FILES = $(filter-out $(TOP_PARTITION_RTL) $(DSC_ROOT)/rtl/dsc_pll.sv, \
                         $(sort $(wildcard $(DSC_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(DSC_CONSTRAINTS)/avezzano_dsc.flow.sdc

# =============================================================================
# Partition and PLL views
# =============================================================================

# The partition's views are written from its placed database, one corner a
# session, into the top's build folder
export CHANNEL_VIEWS ?= $(DSC_ROOT)/build/avezzano_dsc/channel_views

export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/dsc_channel.lef \
                         $(DSC_ROOT)/views/dsc_pll.lef
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/dsc_channel_tt.lib \
                         $(DSC_ROOT)/views/dsc_pll_tt.lib

# =============================================================================
# Libraries and corners
# =============================================================================

# The first flavour named gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner, and repair looks at both ends
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(CHANNEL_VIEWS)/dsc_channel_ss.lib \
                        $(DSC_ROOT)/views/dsc_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(CHANNEL_VIEWS)/dsc_channel_ff.lib \
                        $(DSC_ROOT)/views/dsc_pll_ff.lib

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# The kit's full and half adder cells make slow carry chains, so synthesis
# maps adders without them
export ADDER_MAP_FILE =

# Each sine table is a read-only memory of 512 by 11 bits as Yosys infers it,
# which it then maps to logic
export SYNTH_MEMORY_MAX_BITS = 5632

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
include $(TOP_FLOW_DIR)/finish.mk
