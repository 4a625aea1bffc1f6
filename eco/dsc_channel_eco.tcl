# -----------------------------------------------------------------------------
# dsc_channel_eco.tcl  OUT_SAT qualified by valid on the routed channel
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc
set block [ord::get_db_block]
set start_time [clock seconds]

# =============================================================================
# Start state
# =============================================================================

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

set start_cells {}
set start_wires {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}

# =============================================================================
# Registers
# =============================================================================

proc find_register {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] registers match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set out_sat   [find_register $block {^u_regs\.out_sat\$}]
set valid     [find_register $block {^u_subtractor\.valid\$}]
set ser_valid [find_register $block {^u_subtractor\.ser_valid\$}]
set out_sat_d [$out_sat findITerm D]
set next_net  [$out_sat_d getNet]
set valid_net [output_net $valid]
utl::info FLW 902 "OUT_SAT [$out_sat getName] ([[$out_sat getMaster] getName]), D on [$next_net getName]"
utl::info FLW 903 "Valid [$valid getName] ([[$valid getMaster] getName]), output [$valid_net getName]"

# =============================================================================
# Private cone of OUT_SAT
# =============================================================================

# A cell of the fan-in of D is private when its every load is D or another
# private cell. Only those may change, since the rest also feeds ser_data.
set cone {}
set queue [list $next_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

set private {}
set grown 1
while {$grown} {
  set grown 0
  dict for {name inst} $cone {
    if {[dict exists $private $name]} {
      continue
    }
    set net [output_net $inst]
    set inside [expr {[llength [$net getBTerms]] == 0}]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || $load eq $out_sat_d} {
        continue
      }
      if {![dict exists $private [[$load getInst] getName]]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set private $name $inst
      set grown 1
    }
  }
}
utl::info FLW 904 "D cone of OUT_SAT: [dict size $cone] cells, [dict size $private] of them private"

# Registers and ports behind each net of the cone
proc support {net} {
  set name [$net getName]
  if {[info exists ::support_of($name)]} {
    return $::support_of($name)
  }
  set inst [driver_inst $net]
  if {$inst eq "NULL"} {
    set found [lmap bterm [$net getBTerms] {string cat port: [$bterm getName]}]
  } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    set found [list [$inst getName]]
  } else {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[support [$iterm getNet]]
      }
    }
    set found [lsort -unique $found]
  }
  set ::support_of($name) $found
  return $found
}

# Clip nets depend on the subtractor's operands alone, the hold net on
# OUT_SAT itself and the clear, the reset net on neither
set operands {u_subtractor.sample* u_term_gen.term*}
proc net_class {net} {
  set clip 0
  set other 0
  set own 0
  foreach point [support $net] {
    set operand 0
    foreach pattern $::operands {
      if {[string match $pattern $point]} {
        set operand 1
      }
    }
    if {$operand} {
      incr clip
    } elseif {$point eq [$::out_sat getName]} {
      incr own
    } else {
      incr other
    }
  }
  if {$clip > 0 && $own + $other == 0} {
    return clip
  }
  if {$own > 0 && $clip == 0} {
    return hold
  }
  if {$clip + $own == 0} {
    return reset
  }
  return mixed
}

# =============================================================================
# Where the clips meet the sticky logic
# =============================================================================

# The clips of the four phases and the hold term are joined by OR cells ahead
# of one AND2 with the reset. The edit below relies on that shape, so any
# other shape stops the script.
set clip_nets {}
set hold_nets {}
set reset_nets {}
set join_cells {}
dict for {name inst} $private {
  set class [net_class [output_net $inst]]
  if {$class ne "mixed"} {
    continue
  }
  lappend join_cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    switch [net_class $net] {
      clip  { lappend clip_nets $net }
      hold  { lappend hold_nets $net }
      reset { lappend reset_nets $net }
    }
  }
}
set clip_nets  [lsort -unique $clip_nets]
set hold_nets  [lsort -unique $hold_nets]
set reset_nets [lsort -unique $reset_nets]

set last [driver_inst $next_net]
foreach inst $join_cells {
  set master [[$inst getMaster] getName]
  if {$inst eq $last} {
    set shape [regexp {^AND2x} $master]
  } else {
    set shape [regexp {^OR[2-5]x} $master]
  }
  if {!$shape} {
    utl::error FLW 905 "[$inst getName] ($master) joins the clips to the sticky logic in an unexpected way"
  }
}
if {[llength $hold_nets] != 1 || [llength $reset_nets] != 1 || [llength $clip_nets] == 0} {
  utl::error FLW 906 "Expected one hold and one reset net beside the clips, found\
    [llength $hold_nets] and [llength $reset_nets]"
}
set hold_net  [lindex $hold_nets 0]
set reset_net [lindex $reset_nets 0]
foreach iterm [$last getITerms] {
  if {[$iterm isInputSignal] && [net_class [$iterm getNet]] ni {reset mixed}} {
    utl::error FLW 921 "[$last getName] takes [[$iterm getNet] getName] beside the reset and the OR tree"
  }
}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] in $join_cells && [$iterm getInst] ne $last} {
    utl::error FLW 922 "The reset [$reset_net getName] enters the OR tree at [[$iterm getInst] getName]"
  }
}

foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clip_nets] {
  set driver [driver_inst $net]
  set samples [lsearch -all -inline [support $net] u_subtractor.sample*]
  utl::info FLW 907 "Clip net [$net getName] from [$driver getName] ([[$driver getMaster] getName]),\
    [llength [support $net]] registers, samples [join [lmap point $samples {regsub {\$.*} $point {}}] { }]"
}
foreach inst $join_cells {
  utl::info FLW 908 "Join cell [$inst getName] ([[$inst getMaster] getName]) drives [[output_net $inst] getName]"
}
utl::info FLW 909 "Hold net [$hold_net getName], reset net [$reset_net getName]"

# =============================================================================
# Valid of the same sample
# =============================================================================

# The scan flops have QN alone, so valid itself exists only where ser_valid's
# D is formed, as NOR2 of the valid QN and the inverted reset. That net
# carries reset AND valid, which is as good as valid here because the D of
# OUT_SAT is already gated by the reset.
set valid_tap NULL
set net [[$ser_valid findITerm D] getNet]
while {$valid_tap eq "NULL"} {
  set inst [driver_inst $net]
  if {$inst eq "NULL"} {
    break
  }
  set master [[$inst getMaster] getName]
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getNet
  }]
  if {[regexp {^BUFx} $master]} {
    set net [lindex $inputs 0]
  } elseif {[regexp {^NOR2x} $master] && $valid_net in $inputs} {
    set other [lindex [lsearch -inline -all -not -exact $inputs $valid_net] 0]
    if {[support $other] ne [support $reset_net]} {
      utl::error FLW 910 "[$inst getName] gates valid with [$other getName], which is not the reset"
    }
    set valid_tap $net
  } else {
    break
  }
}
if {$valid_tap eq "NULL"} {
  utl::error FLW 911 "No NOR2 of [$valid_net getName] and the reset found ahead of [$ser_valid getName]/D"
}
utl::info FLW 912 "Valid AND reset taken from [$valid_tap getName], driven by [[driver_inst $valid_tap] getName]"

# =============================================================================
# Netlist edit
# =============================================================================

# D = reset & (hold | clips) becomes D & (hold | valid), which equals
# reset & (hold | valid & clips): one OA21 after the existing AND2, and no
# cell of the shared cone or of the join changes.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
log_cmd global_route -start_incremental

set gate_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_R]
set gate       [odb::dbInst_create $block $gate_master eco_out_sat_valid]
set gated_net  [odb::dbNet_create $block eco_out_sat_next]
$out_sat_d disconnect
[$gate findITerm A1] connect $hold_net
[$gate findITerm A2] connect $valid_tap
[$gate findITerm B]  connect $next_net
[$gate findITerm Y]  connect $gated_net
$out_sat_d connect $gated_net
utl::info FLW 913 "[$gate getName] ([$gate_master getName]): A1 [$hold_net getName], A2 [$valid_tap getName],\
  B [$next_net getName], Y [$gated_net getName] to [$out_sat getName]/D"

# =============================================================================
# Placement
# =============================================================================

# Fill comes out for legalization and routing, as in the flow's own routing
# step. The filler placer names each cell by its row and site, so only the
# fill beside the new cell differs once it is put back.
set fill_masters $::env(FILL_CELLS)
set start_fill {}
dict for {name cell} $start_cells {
  if {[lindex $cell 0] in $fill_masters} {
    dict set start_fill $name $cell
  }
}
remove_fillers

lassign [$out_sat_d getAvgXY] found target_x target_y
$gate setLocation $target_x $target_y
$gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$inst ne $gate && $status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
log_cmd detailed_placement -max_displacement {10 2}
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

lassign [$gate getLocation] gate_x gate_y
utl::info FLW 914 "[$gate getName] at ([$block dbuToMicrons $gate_x], [$block dbuToMicrons $gate_y]),\
  [format %.2f [$block dbuToMicrons [expr {abs($gate_x - $target_x) + abs($gate_y - $target_y)}]]] um from OUT_SAT/D"

# =============================================================================
# Global routing of the changed nets
# =============================================================================

set changed_nets [list $next_net $hold_net $valid_tap $gated_net]
set changed_names [lmap net $changed_nets {$net getName}]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# =============================================================================
# Detailed routing
# =============================================================================

set drt_args ""
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend drt_args -verbose 1 -drc_report_iter_step 5
set drt_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt] $drt_args]

# On this block the router reroutes some 45 untouched nets, the clock trunks
# among them, in a run as long as a full route. It does the same on the start
# database with no edit at all, so this is not caused by the change.
#
# Routing on a routed block can stop with DRT-1231 at a pin of a net that
# the edit did not touch. That net loses its wires as well, and routing runs
# again, which is far quicker than tearing up the block.
set access_nets {}
proc route_eco {block drt_args} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$drt_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set net [[$block findBTerm $pin] getNet]
      } else {
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::access_nets [$net getName]
      utl::info FLW 915 "Attempt $attempt: $pin has no access point, [$net getName] unrouted"
    }
  }
  utl::error FLW 916 "Detailed routing still finds pins without access after three attempts"
}

route_eco $block $drt_args

# Antennas as the flow's routing step repairs them
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
    && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_eco $block $drt_args
    incr iterations
  }
}

set violations [drt::detailed_route_num_drvs]
utl::info FLW 917 "Detailed routing violations: $violations"
if {$violations > 0} {
  utl::error FLW 918 "Detailed routing left $violations violations, see 6_eco_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 919 "The design has unrouted nets"
}

# =============================================================================
# Fill and output
# =============================================================================

log_cmd filler_placement $fill_masters
check_placement
global_connect

# The flow's final report and GDS merge take it from here
orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# =============================================================================
# Change list
# =============================================================================

set added   {}
set removed {}
set resized {}
set moved   {}
set fill_changed {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    if {![dict exists $start_fill $name]} {
      lappend fill_changed "$name $master new"
    } elseif {[dict get $start_fill $name] ne [list $master {*}[$inst getLocation]]} {
      lappend fill_changed "$name [lindex [dict get $start_fill $name] 0] to $master"
    }
    dict unset start_fill $name
  } elseif {![dict exists $start_cells $name]} {
    lappend added "$name $master"
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    lappend resized "$name [lindex [dict get $start_cells $name] 0] $master"
  } elseif {[lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
    lappend moved $name
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL" && [lindex $cell 0] ni $fill_masters} {
    lappend removed "$name [lindex $cell 0]"
  }
}
dict for {name cell} $start_fill {
  lappend fill_changed "$name [lindex $cell 0] gone"
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    lappend rerouted "$name new"
  } elseif {[dict get $start_wires $name] ne [wire_signature $net]} {
    if {$name in $changed_names} {
      set reason edited
    } elseif {$name in $access_nets} {
      set reason DRT-1231
    } else {
      set reason router
    }
    lappend rerouted "$name $reason"
  }
}

set report [open $::env(REPORTS_DIR)/6_eco_changes.rpt w]
foreach {title items} [list "cell added" $added "cell removed" $removed "cell resized" $resized \
                            "cell moved" $moved "fill" $fill_changed "net rerouted" $rerouted] {
  foreach item $items {
    puts $report [format "%-14s%s" $title $item]
  }
}
close $report

utl::info FLW 920 "Cells added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved]; fill cells changed [llength $fill_changed]; nets rerouted [llength $rerouted];\
  [expr {[clock seconds] - $start_time}] s"
