# -----------------------------------------------------------------------------
# write_netlist.tcl  Gate netlist from a placed database
# -----------------------------------------------------------------------------

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
