# -----------------------------------------------------------------------------
# pre_global_route.tcl  Settings and edits ahead of global routing
# -----------------------------------------------------------------------------

# The repair after global routing judges slew on the global route's wires.
# On the routed top of run top_route_07, 23 pins on scan and data nets of
# the top's registers read 322 to 404 ps at SS against the 320 ps limit,
# on routed wires longer than their global routes. The repair here aims
# 30% under the limit. The stage's hook runs inside a procedure, and the
# flow's repair reads the margin from the environment when it is called.
set ::env(SLEW_MARGIN) 30

# The nets on the PLL's input pins are held through repair (pll_nets.tcl),
# so repair neither buffers them nor sizes their drivers. The placement's
# BUFx2 drivers stand about 75 um from the PLL, and two of those nets broke
# the slew limit at the PLL's pins (div[13] 391 ps, div[2] 354 ps at SS,
# run top_route_07). Each such driver, a buffer or an inverter, takes the
# strongest size of its kind and threshold voltage before the nets are held,
# and the resized cells are legalized.
set block  [ord::get_db_block]
set strong {BUF BUFx6f INV INVx6}
set resized 0
foreach iterm [[$block findInst u_pll] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
    continue
  }
  foreach driver_term [$net getITerms] {
    if {![$driver_term isOutputSignal]} {
      continue
    }
    set driver [$driver_term getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      utl::warn FLW 968 "[$net getName] on u_pll/[[$iterm getMTerm] getName] is driven by [$driver getName] ($master), which is no buffer or inverter, and keeps its size"
      continue
    }
    set target "[dict get $strong $kind]_ASAP7_75t_$vt"
    if {$target ne $master && ![$driver isDoNotTouch]} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$target] 0]
      utl::info FLW 967 "[$net getName] (u_pll/[[$iterm getMTerm] getName]): [$driver getName] $master to $target"
      incr resized
    }
  }
}
utl::info FLW 966 "Drivers of PLL input nets resized: $resized"
if {$resized > 0} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  check_placement -verbose
}

source $::env(TOP_FLOW_DIR)/pll_nets.tcl
