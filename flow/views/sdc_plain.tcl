# -----------------------------------------------------------------------------
# sdc_plain.tcl  Plain hand-off SDC and its command check
# -----------------------------------------------------------------------------

# tclsh sdc_plain.tcl plain RAW OUT TITLE
# tclsh sdc_plain.tcl check FILE

# =============================================================================
# Standard SDC commands
# =============================================================================

set commands {
  all_clocks all_inputs all_outputs all_registers current_design get_cells
  get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  list create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay
  set_propagated_clock set_sense set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}

# =============================================================================
# Check
# =============================================================================

# The file is evaluated in an interpreter that holds the SDC commands alone,
# as stubs, so that any other command, a variable or a sourced script fails
proc check {path} {
  set sandbox [interp create -safe]
  foreach command [$sandbox eval {info commands}] {
    if {$command ne "rename"} { $sandbox eval [list rename $command {}] }
  }
  foreach command $::commands {
    $sandbox alias $command apply {args { return "" }}
  }
  $sandbox eval {rename rename {}}

  set channel [open $path]
  set text [read $channel]
  close $channel

  if {[catch {$sandbox eval $text} message]} {
    puts "MISS  $path  $message"
    return 1
  }
  set count [llength [regexp -all -inline -line {^[a-z_]+} $text]]
  puts "PASS  $path  $count commands, all standard SDC"
  return 0
}

# =============================================================================
# Plain file
# =============================================================================

# A derate on a macro names the library of the corner that wrote it, so the
# library is made a wildcard to hold at every corner, and repeats are dropped
proc plain {raw out title} {
  set channel [open $raw]
  set lines [split [read $channel] \n]
  close $channel

  set output [open $out w]
  puts $output "# $title"
  puts $output "# Written by flow/views/handoff_sdc.tcl and flow/views/sdc_plain.tcl"
  puts $output "set_units -time ps -capacitance fF"
  set seen {}
  foreach line $lines {
    regsub -all {get_lib_cells \x7b[^/\x7d]+/} $line "get_lib_cells \x7b*/" line
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} continue
      dict set seen $line 1
    }
    puts $output $line
  }
  close $output
  return [check $out]
}

# =============================================================================
# Command line
# =============================================================================

switch -- [lindex $argv 0] {
  plain   { exit [plain {*}[lrange $argv 1 end]] }
  check   { exit [check [lindex $argv 1]] }
  default { puts stderr "usage: sdc_plain.tcl plain RAW OUT TITLE | check FILE"; exit 2 }
}
