# -----------------------------------------------------------------------------
# eco.tcl  Instance names on the routed top
# -----------------------------------------------------------------------------

# The scan port buffers of the routed top were named after their ports,
# brackets and all. A SPEF names them with escaped brackets that the timer
# then cannot find, so the nets on them read no parasitics and power and
# drop cannot run. They take plain names. Nothing else changes, so the
# routing stands as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
    incr renamed
  }
}
utl::info FLW 980 "Instances renamed: $renamed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
