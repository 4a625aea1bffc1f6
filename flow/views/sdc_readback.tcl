# -----------------------------------------------------------------------------
# sdc_readback.tcl  Hand-off views timed in a plain OpenSTA session
# -----------------------------------------------------------------------------

# =============================================================================
# Views
# =============================================================================

foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design  $::env(READBACK_DESIGN)
read_spef    $::env(READBACK_SPEF)

puts "READBACK SDC BEGIN"
read_sdc $::env(READBACK_SDC)
puts "READBACK SDC END"

# =============================================================================
# Worst slack
# =============================================================================

# Slack in ns, as sign-off reports it
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

puts "worst\tsetup\t[ns [sta::worst_slack_cmd max]]"
puts "worst\thold\t[ns [sta::worst_slack_cmd min]]"

# =============================================================================
# Clocks
# =============================================================================

# Listed once timing is updated, since a generated clock has no period before
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  puts "clock\t[get_name $clock]\t[get_property $clock period]\t$sources"
}

# =============================================================================
# Path groups
# =============================================================================

# Setup per group: the crossings and asynchronous inputs under their
# max-delay, then each capture clock split by where its paths start and end
set ends [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set groups {}
foreach end $ends {
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  set from  [expr {[$start is_top_level_port] ? "input" : "register"}]
  set to    [expr {[$stop is_top_level_port]  ? "output" : "register"}]
  if {[$end is_path_delay]} {
    set group "max_delay"
  } else {
    set group "[get_name [get_property $end endpoint_clock]] $from-$to"
  }
  set slack [get_property $end slack]
  if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
    dict set groups $group [list $slack [get_full_name $start] [get_full_name $stop]]
  }
}
dict for {group worst} $groups {
  lassign $worst slack start stop
  puts "group\t$group\t[ns [sta::time_ui_sta $slack]]\t$start\t$stop"
}
