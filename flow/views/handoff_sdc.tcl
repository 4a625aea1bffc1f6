# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Plain SDC of one mode from the final database
# -----------------------------------------------------------------------------

# =============================================================================
# Corners
# =============================================================================

# All three corners are loaded, so that each port budget's reference register
# is the one nearest the mean clock arrival at every corner
set corners   {ss tt ff}
set libraries {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat $::env([dict get $libraries $corner]) $::env(VIEW_MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $library
  }
}

read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# =============================================================================
# Mode
# =============================================================================

# As at sign-off, the tree is built and every clock is propagated
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(VIEW_RAW_SDC)

# =============================================================================
# Clocks
# =============================================================================

# The read-back holds the file to these, so that a clock left out of it fails
set manifest [open $::env(VIEW_CLOCKS) w]
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  puts $manifest [list [get_name $clock] [get_property $clock period] $sources]
}
close $manifest
