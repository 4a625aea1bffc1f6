# -----------------------------------------------------------------------------
# cts_repair.tcl  Forwarded clocks, port budgets and repair after the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Forwarded clocks onto the register tree
# =============================================================================

# Each forwarded clock's buffer takes the ungated leaf net of the register
# nearest to it, so that the clock leaves about when the registers see it
source $::env(DSC_ROOT)/flow/common/clock_leaf.tcl

set root [$block findNet $::core_clock_root]
foreach name $::forwarded_clocks {
  set input [[$block findInst $name] findITerm A]
  lassign [$input getAvgXY] found x y
  lassign [clock_leaf_near $block $x $y $root] leaf distance
  $input connect $leaf
  utl::info FLW 974 "$name joins [$leaf getName], [ord::dbu_to_microns $distance] um away"
}

# =============================================================================
# Budgets against the built tree, then repair
# =============================================================================

set ::clock_tree_built 1
source $::env(DSC_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
