# -----------------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains stitched by placed location
# -----------------------------------------------------------------------------

# The partitions' chains pass straight through the top on scan ports 0 to
# 31. The top's own flops form chains 32 to 34 on the core clock and chain
# 35 on pclk, so that no chain crosses between the shift clocks.

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global
global block buffer
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set core_chains {32 33 34}
set apb_chain   35

# Centre of a box, in database units
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock source of a flop: the port that drives its clock net, or the
# name of the cell that does, looking back through buffers and inverters
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
        return [$driver getName]
      }
      foreach input [$driver getITerms] {
        if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A port buffer 1 um inside the core from the port's pin
proc port_buffer {port input output} {
  global block buffer
  set core [$block getCoreArea]
  lassign [box_centre [$port getBBox]] x y
  set x [expr {max($x, [$core xMin] + [ord::microns_to_dbu 1.0])}]

  # Brackets in an instance name come out escaped in a SPEF, where the timer
  # then cannot find the instance
  set name [string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block $buffer "scan_port_buffer_$name"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Removes a net left without loads, with the tie cell and port buffer that
# drove it
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

# One chain through the flops in the order given, from scan_in[chain] to
# scan_out[chain]
proc stitch {chain flops} {
  global block
  set port_in  [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer $port_in $port_net $previous

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }

  # The chain output replaces the RTL's tie on the port
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tied     [$port_out getNet]
  $port_out disconnect
  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $port_out connect $port_net
  port_buffer $port_out $previous $port_net
  remove_dead $tied

  utl::info FLW 982 "Scan chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
}

# =============================================================================
# Scan flops by clock
# =============================================================================

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set entry  [list $inst {*}[box_centre [$inst getBBox]]]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq "pclk"} {
    lappend apb_flops $entry
  } elseif {[string match *u_clock_mux* $source]} {
    lappend core_flops $entry
  } else {
    utl::error FLW 981 "[$inst getName] is clocked from '$source', neither pclk nor the test clock mux"
  }
}

# =============================================================================
# Chains
# =============================================================================

# Core chain i takes the i-th share of the core flops counted from the west.
# It runs east along the lower half of its share and back west along the
# upper half, so that it starts and ends near its ports on the west edge.
set core_flops [lsort -integer -index 1 $core_flops]
set total      [llength $core_flops]
set count      [llength $core_chains]
for {set share 0} {$share < $count} {incr share} {
  set band  [lrange $core_flops [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
  set band  [lsort -integer -index 2 $band]
  set half  [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  lappend chain_orders [lindex $core_chains $share] $order
}

# The APB chain runs from west to east and back in the same way
set band  [lsort -integer -index 2 $apb_flops]
set half  [expr {[llength $band] / 2}]
lappend chain_orders $apb_chain [concat \
  [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
  [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

# No chain may end on a synchronizer's first stage, which can be metastable
# after a capture. Such a flop moves to the start of its chain.
foreach {chain order} $chain_orders {
  set flops [lmap entry $order {lindex $entry 0}]
  if {![llength $flops]} {
    utl::error FLW 983 "no flops for scan chain $chain"
  }
  for {set turn 0} {$turn < [llength $flops] && [string match *first_stage* [[lindex $flops end] getName]]} {incr turn} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  stitch $chain $flops
}

# New buffers join the supply nets by the grid's connection rules
global_connect
