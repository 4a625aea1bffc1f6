# -----------------------------------------------------------------------------
# route.mk  Channel partition routing settings
# -----------------------------------------------------------------------------

# Layer adjustments replace the platform's flat 0.25
export FASTROUTE_TCL = $(CHANNEL_FLOW_DIR)/fastroute.tcl

# Antennas are repaired after global routing and again after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
