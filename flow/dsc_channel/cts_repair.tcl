# -----------------------------------------------------------------------------
# cts_repair.tcl  SRAM clock, port budgets and repair after the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins onto the register tree
# =============================================================================

# A leaf net that reaches the clock port through buffers alone, with no
# clock gate on the way
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each SRAM takes the ungated leaf net of the nearest register
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found sram_x sram_y
  set best      "NULL"
  set best_dist inf
  foreach flop [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$flop getMaster] getName]]} {
      continue
    }
    set flop_iterm [$flop findITerm CLK]
    set leaf       [$flop_iterm getNet]
    if {$leaf eq "NULL" || ![ungated $leaf]} {
      continue
    }
    lassign [$flop_iterm getAvgXY] found x y
    set dist [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$dist < $best_dist} {
      set best      $leaf
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 922 "no register clock net found for $inst_name"
  }
  $iterm connect $best
  utl::info FLW 921 "$inst_name clk joins [$best getName], [ord::dbu_to_microns $best_dist] um away"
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
