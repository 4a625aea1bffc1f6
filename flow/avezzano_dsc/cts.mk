# -----------------------------------------------------------------------------
# cts.mk  Top level clock tree settings
# -----------------------------------------------------------------------------

# Port budgets follow the tree, so timing repair runs in POST_CTS_TCL after
# the SDC is read again with the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export DSC_FLOW_SDC           = $(DSC_CONSTRAINTS)/avezzano_dsc.flow.sdc

export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl

# =============================================================================
# Register tree
# =============================================================================

# A BUFx12 tree on M4 to M7. The partitions' branch and the forwarded
# clocks' paths use its first buffer, with a repeater every cluster
# diameter.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40

# Clock pins over this slew (ps, slow corner) after the tree move to a
# nearer leaf or get a buffer. It is 10 ps under the sign-off limit.
export CLOCK_SLEW_TARGET = 50

# =============================================================================
# Level balance and forwarded clocks
# =============================================================================

# Delay chains are mixed from these cells, whose delays scale differently
# between corners, to within the tolerance (ps) at every corner
export CTS_DELAY_CELLS       = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L \
                               BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL
export CTS_DELAY_MOST        = 12
export CLOCK_LEVEL_TOLERANCE = 3

# The partition's insertion delay is measured on its final database at
# each corner, for these slews (ps) at its clock pin. CHANNEL_INSERTION,
# as in "slow 207 fast 117", gives fixed figures instead.
export CHANNEL_FINAL_DB   ?= $(DSC_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base/6_final.odb
export CHANNEL_FINAL_SPEF ?= $(DSC_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base/6_final.spef
export CHANNEL_INSERTION_SLEWS = 0 15 30 45 60 90

CHANNEL_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CHANNEL_SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_MACRO_LIBS)
export CHANNEL_FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_MACRO_LIBS)

# =============================================================================
# Repair
# =============================================================================

# Hold margin covers the 4 to 6 ps that flat timing loses inside a
# partition, and the routed clock wires: with 12 ps, a top register path
# repaired on estimates read -3.0 ps at FF after routing (run top_route_06)
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 10
