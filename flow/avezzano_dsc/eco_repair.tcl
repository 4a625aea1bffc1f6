# -----------------------------------------------------------------------------
# eco_repair.tcl  Slew and hold repair of the routed top, one mode
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW_DIR)/eco_timing.tcl

set mode $::env(ECO_MODE)
eco_load $::env(ECO_INPUT)
set block [ord::get_db_block]

# Fill comes out ahead of the parasitics, since removing cells afterwards
# leaves the estimator in a state that repair refuses (EST-0104)
remove_fillers

# =============================================================================
# Timing before repair
# =============================================================================

eco_read_mode $mode $::env(RESULTS_DIR)/$::env(ECO_SPEF)
eco_report $mode before

# =============================================================================
# Repair
# =============================================================================

source $::env(TOP_FLOW_DIR)/pll_nets.tcl

# Every cell's master and place, and every net's pins, so that the changes
# can be found afterwards
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins [$net getName] [lsort $terms]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
log_cmd global_route -start_incremental

# The nets on the PLL's pins are held, so repair does not buffer them, and
# a routed one that detours through the keep-out can break the slew limit
# at the PLL's pin (u_pll/div[13], 391 ps at SS behind a BUFx2 78 um away,
# run top_route_07). The driver of such a net, a buffer or an inverter,
# takes the strongest size of its kind instead; the net keeps its topology
# and is routed again.
proc slew_violators {} {
  with_output_to_variable violators {
    report_check_types -max_slew -violators -digits 1
  }
  set pins {}
  foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}


log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose

# repair_design judges its buffering by the estimated wire, so a net whose
# routed wire is far longer than its Steiner tree keeps its slew. The loads
# still over the limit get a buffer of their own, halfway between the
# driver and their centre. The held PLL nets are left to their drivers.
set far_loads {}
foreach pin [slew_violators] {
  set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$name ni $held} {
    dict lappend far_loads $name $pin
  }
}
set buffered 0
dict for {name loads} $far_loads {
  set driver {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {$driver eq {}} {
    continue
  }
  set centre {0 0}
  foreach pin [get_pins $loads] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set centre [list [expr {[lindex $centre 0] + $x / double([llength $loads])}] \
                     [expr {[lindex $centre 1] + $y / double([llength $loads])}]]
  }
  set location [lmap a $driver b $centre {ord::dbu_to_microns [expr {round(($a + $b) / 2)}]}]
  log_cmd insert_buffer -net [get_nets $name] -load_pins [get_pins $loads] \
    -buffer_cell BUFx4f_ASAP7_75t_L -location $location \
    -buffer_name eco_slew_buffer_$buffered -net_name eco_slew_net_$buffered
  incr buffered
}
utl::info FLW 996 "Mode $mode: $buffered of [dict size $far_loads] nets still over the slew limit buffered at their far loads"

# The flow's 20 ps of hold margin cover flat timing inside the partitions.
# This level is signed off on the partitions' views, and a few ps cover the
# step from estimated to extracted wires on the repaired nets.
set hold_margin 5
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose

# The held PLL nets' drivers are resized last, since an edit of the netlist
# between the parasitics and a repair leaves the estimator in a state that
# repair refuses (EST-0104)
set strong {BUF BUFx6f INV INVx6}
set strengthened 0
foreach pin [slew_violators] {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {$net eq "NULL" || [$net getName] ni $held} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch]} {
    utl::error FLW 970 "[$net getName] on a PLL pin breaks the slew limit at $pin and has no driver that may be resized"
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    utl::error FLW 971 "[$net getName] on a PLL pin breaks the slew limit at $pin behind [$driver getName] ($master), which is no buffer or inverter"
  }
  set target "[dict get $strong $kind]_ASAP7_75t_$vt"
  if {$target ne $master} {
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$target] 0]
    utl::info FLW 972 "[$net getName] ([get_full_name [get_pins $pin]]): [$driver getName] $master to $target"
    incr strengthened
  }
}
utl::info FLW 973 "Mode $mode: drivers of held PLL nets strengthened: $strengthened"

# =============================================================================
# Legalization
# =============================================================================

# Cells that repair left as they were are locked, so that only new and
# resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Changed cells and nets
# =============================================================================

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
    set changed($name) 1
  }
}
set removed_cells 0
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}

# A net is changed when a pin joined or left it, or when a cell on it was
# resized or moved
set changed_nets {}
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set terms {}
  set moved 0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    lappend terms $cell/[[$iterm getMTerm] getName]
    if {[info exists changed($cell)]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {![dict exists $pins $name]} {
    lappend changed_nets $net
    incr new_nets
  } elseif {$moved || [dict get $pins $name] ne [lsort $terms]} {
    lappend changed_nets $net
  }
}

# The wires of every changed net are torn up, and global routing gives them
# new guides
set unwired 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt

if {[llength $changed_cells] == 0 && $removed_cells == 0 && [llength $changed_nets] == 0} {
  utl::info FLW 977 "Mode $mode: repair found nothing to change"
} else {
  utl::info FLW 978 "Mode $mode: [llength $changed_cells] cells added, resized or moved,\
    $removed_cells removed, [llength $changed_nets] nets changed ($new_nets new,\
    $unwired with their wires torn up)"
}

# =============================================================================
# Timing after repair
# =============================================================================

# The changed nets carry placement estimates until they are routed and
# extracted
eco_report $mode repaired

log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
