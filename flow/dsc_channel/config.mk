# -----------------------------------------------------------------------------
# config.mk  Channel partition settings for the flow
# -----------------------------------------------------------------------------

CHANNEL_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DSC_ROOT        := $(abspath $(CHANNEL_FLOW_DIR)/../..)
export DSC_CONSTRAINTS := $(DSC_ROOT)/constraints

include $(CHANNEL_FLOW_DIR)/sources.mk

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = dsc_channel
export DESIGN_NICKNAME = dsc_channel
export PLATFORM        = asap7

export VERILOG_FILES   = $(DSC_CHANNEL_RTL)
export SDC_FILE        = $(DSC_CONSTRAINTS)/dsc_channel.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# =============================================================================
# Libraries and corners
# =============================================================================

# The first flavour gives the flops, ties and clock buffers
export ASAP7_USE_VT   = LVT RVT SLVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# The kit's adder map (FAx1, HAxp5) builds slow ripple carries
export ADDER_MAP_FILE =

include $(CHANNEL_FLOW_DIR)/floorplan.mk
include $(CHANNEL_FLOW_DIR)/place.mk
include $(CHANNEL_FLOW_DIR)/cts.mk
include $(CHANNEL_FLOW_DIR)/route.mk
