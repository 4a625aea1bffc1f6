# -----------------------------------------------------------------------------
# placed_inputs.tcl  Netlist and estimated parasitics of a placed level
# -----------------------------------------------------------------------------

foreach library $::env(FLAT_TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(FLAT_TIMING_DATABASE)

# Tap cells have no Liberty view and would link as black boxes
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {![llength $signal_pins] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLAT_TIMING_OUTPUT).v

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_TIMING_OUTPUT).spef
