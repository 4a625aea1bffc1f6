# -----------------------------------------------------------------------------
# cts.mk  Channel partition clock tree settings
# -----------------------------------------------------------------------------

# Port budgets follow the tree, so timing repair runs in POST_CTS_TCL after
# the SDC is read again with the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export DSC_FLOW_SDC           = $(DSC_CONSTRAINTS)/dsc_channel.flow.sdc

export PRE_CTS_TCL  = $(CHANNEL_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW_DIR)/cts_repair.tcl

# A BUFx12 tree on the low-resistance layers
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
export MIN_CLK_ROUTING_LAYER = M4

# Hold margin covers the 4 to 6 ps that flat timing loses inside a block
export HOLD_SLACK_MARGIN  = 12
export SETUP_SLACK_MARGIN = 10
