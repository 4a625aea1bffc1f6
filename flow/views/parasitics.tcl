# -----------------------------------------------------------------------------
# parasitics.tcl  Extracted parasitics of one level
# -----------------------------------------------------------------------------

# The database carries the platform's via resistances from the flow
read_db $::env(VIEW_DB)

# The kit has one rule set, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_spef $::env(VIEW_SPEF)
