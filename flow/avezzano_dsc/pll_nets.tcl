# -----------------------------------------------------------------------------
# pll_nets.tcl  PLL signal nets held through routing repair
# -----------------------------------------------------------------------------

# The PLL's signal pins are on M7 inside the keep-out, where M1 to M6 are
# blocked. After hold repair buffered pll_frame_sync, incremental global
# routing stopped with GRT-0183 (heap underflow in the 3D maze) on it. The
# nets on the PLL's pins are held as they are.
set block [ord::get_db_block]
set held  {}
foreach iterm [[$block findInst u_pll] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getName] in $held} {
    continue
  }
  lappend held [$net getName]
}
set_dont_touch [get_nets $held]
utl::info FLW 975 "PLL nets held through repair: [llength $held]"
