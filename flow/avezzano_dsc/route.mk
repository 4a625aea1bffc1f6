# -----------------------------------------------------------------------------
# route.mk  Top level routing and finishing settings
# -----------------------------------------------------------------------------

export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl

# Antennas are repaired after global routing and again after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# M8 and M9 carry the grid, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
