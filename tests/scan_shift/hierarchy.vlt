// -----------------------------------------------------------------------------
// hierarchy.vlt  Channel verilated once for all eight placements
// -----------------------------------------------------------------------------

`verilator_config

hier_block -module "dsc_channel"
