# -----------------------------------------------------------------------------
# eco_clock_trim.tcl  Partition clock arrivals of the routed top, trimmed
# -----------------------------------------------------------------------------

# The tree stage balances the partitions' clock pins on estimated wires. The
# branch's buffers stand where the partitions leave room, so its wires differ
# in length, and once routed and extracted the pins part by up to 21 ps at
# SS (run top_route_06: u_ch3/clk 384.1 ps, u_ch7/clk 363.0 ps), which is
# the whole spread that flat timing reads between the placements' offsets.
#
# Each buffer of the branch that drives a single partition takes the
# threshold voltage whose delay brings that partition's pin nearest the
# mean of the eight, at SS and FF at once. The flavours of a cell share its
# footprint and pins, so the routed wires stay as they are and the
# extracted parasitics still hold.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW_DIR)/eco_timing.tcl
source $::env(TOP_FLOW_DIR)/clock_tree.tcl

eco_load $::env(ECO_INPUT)
eco_read_mode func $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set block  [ord::get_db_block]
set ::scenes [sta::scenes]

# =============================================================================
# Branch buffers of each partition
# =============================================================================

# The partitions' clock pins, and for each the buffers above it whose whole
# fanout is that pin, nearest the pin first
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "dsc_channel"} {
    dict set partitions [$inst getName] [$inst findITerm clk]
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 960 "[dict size $partitions] partition placements found, 8 expected"
}

proc exclusive_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {[llength [net_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    lappend found [$driver getInst]
    set net [[buffer_input [$driver getInst]] getNet]
  }
  return $found
}

# The same cell in each threshold voltage that the library holds
proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
    return [list $master]
  }
  set found {}
  foreach vt {L R SL} {
    set other [[ord::get_db] findMaster $stem$vt]
    if {$other ne "NULL"} {
      lappend found $other
    }
  }
  return $found
}

proc arrivals {pin} {
  set result {}
  foreach scene $::scenes {
    dict set result $scene [scene_arrival $pin $scene]
  }
  return $result
}

# =============================================================================
# Arrivals before, and each flavour's change of them
# =============================================================================

set ::before {}
dict for {name iterm} $partitions {
  dict set ::before $name [arrivals [sta_pin $iterm]]
}
set ::target {}
foreach scene $::scenes {
  set sum 0.0
  dict for {name times} $::before {
    set sum [expr {$sum + [dict get $times $scene]}]
  }
  dict set ::target $scene [expr {$sum / [dict size $::before]}]
}

# For each partition, a list with one entry a buffer: the buffer and the
# choices of master, each with its change of the pin's arrival per scene
set choices {}
dict for {name iterm} $partitions {
  set pin [sta_pin $iterm]
  set entries {}
  foreach inst [exclusive_buffers $iterm] {
    set original [$inst getMaster]
    set options {}
    foreach master [flavours $original] {
      if {$master eq $original} {
        set change {}
        foreach scene $::scenes {
          dict set change $scene 0.0
        }
      } else {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
        set change {}
        dict for {scene time} [arrivals $pin] {
          dict set change $scene [expr {$time - [dict get $::before $name $scene]}]
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$original getName]] 0]
      }
      lappend options [list $master $change]
    }
    lappend entries [list $inst $options]
  }
  dict set choices $name $entries
}

# =============================================================================
# Choice
# =============================================================================

# The error of a partition is its pin's distance from the target in the
# worse scene. Every combination of flavours is tried; fewer swaps win a tie
# within a tenth of a ps, and a change that gains less than 1 ps is left out.
proc combinations {entries} {
  if {![llength $entries]} {
    return [list {}]
  }
  set rest [combinations [lrange $entries 1 end]]
  set result {}
  foreach option [lindex $entries 0 1] {
    foreach tail $rest {
      lappend result [concat [list $option] $tail]
    }
  }
  return $result
}

proc combination_error {name combination} {
  set worst 0.0
  foreach scene $::scenes {
    set time [dict get $::before $name $scene]
    foreach option $combination {
      set time [expr {$time + [dict get [lindex $option 1] $scene]}]
    }
    set worst [expr {max($worst, abs($time - [dict get $::target $scene]))}]
  }
  return $worst
}

set swapped 0
dict for {name entries} $choices {
  set original [lmap entry $entries {lindex $entry 1 [lsearch -index 0 [lindex $entry 1] [[lindex $entry 0] getMaster]]}]
  set start [combination_error $name $original]
  set best [list $start 0 $original]
  foreach combination [combinations $entries] {
    set error [combination_error $name $combination]
    set swaps 0
    foreach option $combination entry $entries {
      if {[lindex $option 0] ne [[lindex $entry 0] getMaster]} {
        incr swaps
      }
    }
    if {$error < [lindex $best 0] - 0.1 || ($error < [lindex $best 0] + 0.1 && $swaps < [lindex $best 1])} {
      set best [list $error $swaps $combination]
    }
  }
  if {$start - [lindex $best 0] < 1.0} {
    utl::info FLW 961 "$name/clk left as it is, [format %.1f $start] ps from the mean"
    continue
  }
  foreach option [lindex $best 2] entry $entries {
    set inst [lindex $entry 0]
    set master [lindex $option 0]
    if {$master ne [$inst getMaster]} {
      utl::info FLW 962 "$name/clk: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
      incr swapped
    }
  }
}

# =============================================================================
# Arrivals after
# =============================================================================

puts [format "%-10s %-8s %10s %10s %10s" scene pin before after mean]
foreach scene $::scenes {
  set spread_before {}
  set spread_after {}
  dict for {name iterm} $partitions {
    set old [dict get $::before $name $scene]
    set new [scene_arrival [sta_pin $iterm] $scene]
    lappend spread_before $old
    lappend spread_after $new
    puts [format "%-10s %-8s %10.1f %10.1f %10.1f" $scene $name $old $new [dict get $::target $scene]]
  }
  puts "FIGURE trim $scene spread_before [format %.1f [expr {[tcl::mathfunc::max {*}$spread_before] - [tcl::mathfunc::min {*}$spread_before]}]]"
  puts "FIGURE trim $scene spread_after  [format %.1f [expr {[tcl::mathfunc::max {*}$spread_after] - [tcl::mathfunc::min {*}$spread_after]}]]"
}
utl::info FLW 963 "Branch buffers swapped: $swapped"

log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
