# -----------------------------------------------------------------------------
# cts_prepare.tcl  Clock wire model and SRAM clock pin before the tree
# -----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is for the thin layers. The
# tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAM on a macro tree of its own, clocked well
# before the flops. Its clock pin is cut here and joined to the register
# tree by cts_repair.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 920 "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"
