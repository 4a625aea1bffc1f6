# -----------------------------------------------------------------------------
# cts_repair.tcl  SRAM clock, port budgets and repair after the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins onto the register tree
# =============================================================================

source $::env(DSC_ROOT)/flow/common/clock_leaf.tcl

# Each SRAM takes the ungated leaf net of the nearest register
set root [[$block findBTerm clk] getNet]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found sram_x sram_y
  lassign [clock_leaf_near $block $sram_x $sram_y $root] leaf distance
  $iterm connect $leaf
  utl::info FLW 921 "$inst_name clk joins [$leaf getName], [ord::dbu_to_microns $distance] um away"
}

# =============================================================================
# Budgets against the built tree, then repair
# =============================================================================

set ::clock_tree_built 1
source $::env(DSC_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
