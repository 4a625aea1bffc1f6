# -----------------------------------------------------------------------------
# cts.mk  Top level clock tree settings
# -----------------------------------------------------------------------------

# Port budgets follow the tree, so timing repair runs in POST_CTS_TCL after
# the SDC is read again with the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export DSC_FLOW_SDC           = $(DSC_CONSTRAINTS)/avezzano_dsc.flow.sdc

export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl

# A BUFx12 tree on M4 to M7. The partitions' clock pins take the insertion
# delay of their timing views, so that the tree reaches them early by it.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40

# Hold margin covers the 4 to 6 ps that flat timing loses inside a partition
export HOLD_SLACK_MARGIN  = 12
export SETUP_SLACK_MARGIN = 10
