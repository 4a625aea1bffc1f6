# -----------------------------------------------------------------------------
# bump_sources.tcl  Core supply bumps as feed points on M9
# -----------------------------------------------------------------------------

# Writes the [power] sources of the sign-off configuration. VDD and VSS
# bumps of 16 um each stand on a 50 um grid, the two grids offset by half a
# pitch both ways. Bumps over the PLL keep-out are left out, since the core
# straps stop short of it and the PLL's own bumps stand there. Each bump
# feeds every M9 strap of its net that runs under it, at five points 4 um
# apart along the strap.

read_db $::env(BUMP_DATABASE)
set out   [open $::env(BUMP_SOURCES) w]
set block [ord::get_db_block]
set die   [$block getDieArea]

set pitch   50.0
set pad     16.0
set keepout {275.12 0.0 332.64 52.16}
set origin  {VDD {20.0 18.0} VSS {45.0 43.0}}

# M9 straps of a net, as x centre and y extent in um
proc straps {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2e3}] \
                          [expr {[$box yMin] / 1e3}] [expr {[$box yMax] / 1e3}]]
    }
  }
  return $found
}

set width  [expr {[$die xMax] / 1e3}]
set height [expr {[$die yMax] / 1e3}]
lassign $keepout keep_west keep_south keep_east keep_north

foreach name {VDD VSS} {
  set net    [$block findNet $name]
  set points {}
  set bumps  0
  lassign [dict get $origin $name] x0 y0
  for {set x $x0} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      if {$x + $pad / 2 > $keep_west && $y - $pad / 2 < $keep_north} {
        continue
      }
      incr bumps
      foreach strap [straps $net] {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach step {-8 -4 0 4 8} {
          set point_y [expr {$y + $step}]
          if {$point_y >= $strap_low && $point_y <= $strap_high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts $out "# $name: $bumps bumps, [llength $points] feed points"
  puts $out "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
close $out
