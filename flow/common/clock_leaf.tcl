# -----------------------------------------------------------------------------
# clock_leaf.tcl  Nearest ungated leaf of a built clock tree
# -----------------------------------------------------------------------------

# A net that reaches the root through clock buffers alone, with no gate or
# inverter on the way
proc clock_leaf_ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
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

# The clock net of the register nearest to a point whose net is an ungated
# leaf of the tree below root
proc clock_leaf_near {block x y root} {
  set best      "NULL"
  set best_dist inf
  foreach flop [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$flop getMaster] getName]]} {
      continue
    }
    set iterm [$flop findITerm CLK]
    set leaf  [$iterm getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found flop_x flop_y
    set dist [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$dist < $best_dist && [clock_leaf_ungated $leaf $root]} {
      set best      $leaf
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 923 "no ungated register clock net below [$root getName]"
  }
  return [list $best $best_dist]
}
