# -----------------------------------------------------------------------------
# channel_views.tcl  Partition abstract and timing view, one corner
# -----------------------------------------------------------------------------

# Libraries of the corner, as the partition's own flow settings name them
set corner    $::env(CHANNEL_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_db $::env(CHANNEL_VIEW_DB)
read_sdc $::env(TOP_FLOW_DIR)/channel_view.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition brings its extracted parasitics and its built tree. A
# placed one, whose views serve the top's synthesis alone, is estimated.
if {$::env(CHANNEL_VIEW_SPEF) ne ""} {
  read_spef $::env(CHANNEL_VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# One corner in the session, or the fast view takes the slow corner's
# clock-to-output
write_timing_model -library_name dsc_channel_$corner $::env(CHANNEL_VIEWS)/dsc_channel_$corner.lib

if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(CHANNEL_VIEWS)/dsc_channel.lef
}
