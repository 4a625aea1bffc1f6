# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with every partition
# -----------------------------------------------------------------------------

# =============================================================================
# Report
# =============================================================================

set corner $::env(FLAT_TIMING_CORNER)
set mode   $::env(FLAT_TIMING_MODE)
set misses 0
array set reported {}

proc pass {item figure {note ""}} {
  set ::reported($item) 1
  puts [string trimright [format "PASS  %-32s %10s  %s" $item $figure $note]]
}

proc miss {item figure reason} {
  set ::reported($item) 1
  puts [format "MISS  %-32s %10s  %s" $item $figure $reason]
  incr ::misses
}

# A figure that is not a finite number is a miss, never a pass
proc figure {value} {
  if {![string is double -strict $value] || [string match -nocase "*inf*" $value] || [string match -nocase "*nan*" $value]} {
    error "unparsed figure '$value'"
  }
  return [format "%.1f" $value]
}

# Items that fail to evaluate are misses
proc measure {items body} {
  if {[catch {uplevel 1 $body} reason]} {
    foreach item $items {
      if {![info exists ::reported($item)]} {
        miss $item none "cannot measure: $reason"
      }
    }
  }
}

proc finish {} {
  puts "flat timing $::corner $::mode: $::misses [expr {$::misses == 1 ? "miss" : "misses"}]"
  exit [expr {$::misses ? 1 : 0}]
}

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

# =============================================================================
# Inputs
# =============================================================================

set libraries $::env(FLAT_TIMING_LIBS)
set inputs [list \
  channel_netlist $::env(FLAT_TIMING_CHANNEL_NETLIST) \
  channel_spef    $::env(FLAT_TIMING_CHANNEL_SPEF) \
  top_netlist     $::env(FLAT_TIMING_TOP_NETLIST) \
  top_spef        $::env(FLAT_TIMING_TOP_SPEF) \
  sdc             $::env(FLAT_TIMING_SDC)]

set missing {}
foreach path [concat $libraries [dict values $inputs]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {![llength $libraries] || [llength $missing]} {
  miss inputs [llength $missing] "missing: [join $missing {, }]"
  finish
}
pass inputs [llength [concat $libraries [dict values $inputs]]] "files"

# =============================================================================
# Libraries and netlists
# =============================================================================

foreach library $libraries {
  read_liberty $library
}
read_verilog [dict get $inputs channel_netlist]
read_verilog [dict get $inputs top_netlist]
link_design avezzano_dsc

# Each placement must become the partition's netlist, and every leaf cell a
# Liberty cell
set partition_master   dsc_channel
set placements_planned 8

measure link {
  set placements [lsort [names [get_cells -filter "ref_name == $partition_master" *]]]
  set unlinked {}
  foreach placement $placements {
    if {![get_property [get_cells $placement] is_hierarchical]} {
      lappend unlinked $placement
    }
  }
  set references {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    dict set references [get_property $cell ref_name] 1
  }
  set black_boxes {}
  foreach reference [dict keys $references] {
    if {![llength [get_lib_cells -quiet */$reference]]} {
      lappend black_boxes $reference
    }
  }
  if {[llength $placements] != $placements_planned || [llength $unlinked] || [llength $black_boxes]} {
    miss link [llength $placements] "placements of $partition_master (planned $placements_planned), unlinked: {$unlinked}, no Liberty cell: {$black_boxes}"
  } else {
    pass link [llength $placements] "placements of $partition_master, each its netlist"
  }
}
if {$misses} {
  finish
}

# =============================================================================
# Parasitics
# =============================================================================

read_spef [dict get $inputs top_spef]
foreach placement $placements {
  read_spef -path $placement [dict get $inputs channel_spef]
}

# =============================================================================
# Constraints
# =============================================================================

# Nothing is timed before the SDC, whose port loads must be set ahead of the
# first update. It creates the forwarded clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# =============================================================================
# Annotation
# =============================================================================

# Only a few loaded drivers may go without wire parasitics. Drivers with no
# load, such as the dummy loads of the partition's clock tree, have no net
# to annotate.
set unannotated_limit 10

measure parasitics {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    error "unparsed report_parasitic_annotation"
  }
  set loaded {}
  set floating 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
        lappend loaded $name
      } else {
        incr floating
      }
    }
  }
  set note "loaded drivers not fully annotated, $floating without load"
  if {[llength $loaded] > $unannotated_limit} {
    miss parasitics [llength $loaded] "$note, limit $unannotated_limit, such as [lrange $loaded 0 4]"
  } else {
    pass parasitics [llength $loaded] "$note: $loaded"
  }
}

# =============================================================================
# Core clock
# =============================================================================

# The clock of the partitions' registers in this mode: clk_core in the
# functional mode, scan_clk through the test clock mux while shifting
set core_clock ""
set most 0
foreach clock [names [all_clocks]] {
  set count 0
  foreach pin [names [all_registers -rise_clock $clock -edge_triggered -clock_pins]] {
    if {[string match "[lindex $placements 0]/*" $pin]} {
      incr count
    }
  }
  if {$count > $most} {
    set core_clock $clock
    set most $count
  }
}
if {$core_clock eq ""} {
  miss clock none "no clock reaches the registers of [lindex $placements 0]"
  finish
}
pass clock $most "registers of [lindex $placements 0] on $core_clock"

# =============================================================================
# Slack
# =============================================================================

# Worst path of a delay type, empty when no path is constrained
proc worst_path {delay arguments} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc slack_item {item delay arguments} {
  measure $item {
    set path_end [worst_path $delay $arguments]
    if {$path_end eq ""} {
      miss $item none "no constrained path"
    } else {
      set slack [figure [get_property $path_end slack]]
      set ends "ps, [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
      if {$slack < 0} {
        miss $item $slack $ends
      } else {
        pass $item $slack $ends
      }
    }
  }
}

proc owner {name placements} {
  foreach placement $placements {
    if {[string match "$placement/*" $name]} {
      return $placement
    }
  }
  return ""
}

set top_registers {}
set partition_registers {}
foreach register [all_registers] {
  if {[owner [get_full_name $register] $placements] eq ""} {
    lappend top_registers $register
  } else {
    lappend partition_registers $register
  }
}

foreach delay {max min} check {setup hold} {
  slack_item $check $delay {}
  slack_item $check/top_to_partition $delay [list -from $top_registers -to $partition_registers]
  slack_item $check/partition_to_top $delay [list -from $partition_registers -to $top_registers]
}

# =============================================================================
# Clock arrival between levels
# =============================================================================

# Mean of the early and late arrival of the rising clock edge, over pins.
# A pin's arrival is read only after a search, which crashes OpenSTA before.
proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "no register"
  }
  set total 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set total [expr {$total + ([figure $early] + [figure $late]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, and leaves the registers behind it without arrival
set clock_pins {}
set untimed {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  if {[catch {figure [get_property $pin arrival_min_rise]; figure [get_property $pin arrival_max_rise]}]} {
    lappend untimed [get_full_name $pin]
  } else {
    lappend clock_pins $pin
  }
}
if {[llength $untimed]} {
  miss untimed [llength $untimed] "registers on $core_clock without a rising clock edge, such as [lindex $untimed 0]"
} else {
  pass untimed 0 "registers on $core_clock without a rising clock edge"
}

set top_clock_pins {}
array set placement_clock_pins {}
foreach pin $clock_pins {
  set owner [owner [get_full_name $pin] $placements]
  if {$owner eq ""} {
    lappend top_clock_pins $pin
  } else {
    lappend placement_clock_pins($owner) $pin
  }
}

# Levels' mean register arrivals agree within this at every placement
set offset_limit_ps 10.0

measure [concat arrival/top [lmap placement $placements {string cat offset/$placement}]] {
  set top_mean [mean_arrival $top_clock_pins]
  pass arrival/top [figure $top_mean] "ps, mean of [llength $top_clock_pins] registers on $core_clock"
  foreach placement $placements {
    measure offset/$placement {
      set offset [figure [expr {[mean_arrival $placement_clock_pins($placement)] - $top_mean}]]
      set note "ps, [llength $placement_clock_pins($placement)] registers"
      if {abs($offset) > $offset_limit_ps} {
        miss offset/$placement $offset "$note, limit $offset_limit_ps"
      } else {
        pass offset/$placement $offset $note
      }
    }
  }
}

# =============================================================================
# Forwarded clocks
# =============================================================================

# The converters and the serializer time their side of the port budgets
# from the forwarded clocks, so each is held to the spread that the port
# registers themselves may have about their mean
set forwarded_limit_ps 30.0

# Each forwarded clock against the registers of its own edge's ports
set port_groups {
  clk_south {inputs {adc*_sample[*] adc*_valid} outputs {adc*_dither[*] adc_frame}}
  clk_north {inputs {}                          outputs {ser*_data[*] ser*_valid}}
}

set registers_on_clock {}
foreach pin $clock_pins {
  dict set registers_on_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

dict for {forwarded group} $port_groups {
  measure skew/$forwarded {
    set port_pins {}
    set cells {}
    if {[llength [dict get $group inputs]]} {
      lappend cells {*}[get_fanout -from [get_ports [dict get $group inputs]] -endpoints_only -only_cells -flat]
    }
    lappend cells {*}[get_fanin -to [get_ports [dict get $group outputs]] -startpoints_only -only_cells -flat]
    foreach cell [lsort -unique [names $cells]] {
      if {[dict exists $registers_on_clock $cell]} {
        lappend port_pins [dict get $registers_on_clock $cell]
      }
    }
    set skew [figure [expr {[mean_arrival [sta::find_pin $forwarded]] - [mean_arrival $port_pins]}]]
    set note "ps, against [llength $port_pins] port registers on $core_clock"
    if {abs($skew) > $forwarded_limit_ps} {
      miss skew/$forwarded $skew "$note, limit $forwarded_limit_ps"
    } else {
      pass skew/$forwarded $skew $note
    }
  }
}

finish
