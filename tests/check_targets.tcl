# -----------------------------------------------------------------------------
# check_targets.tcl  Floorplan targets of the final layouts of both levels
# -----------------------------------------------------------------------------

# =============================================================================
# Targets
# =============================================================================

# The specification sizes the partition for 54% on the routed database. That
# is a sizing target, not a bound. One 2.16 um row step of the core moves it
# by about a point, so a figure further off calls for a new outline.
set utilization_target    54.0
set utilization_tolerance 1.0

set slvt_max_pct          28.0
set aspect_target         1.2
set aspect_tolerance      0.05
set channel_max_um        12.0
set keepout_um            10.0

set partition_master      dsc_channel
set pll_master            dsc_pll

set root [file dirname [file dirname [file normalize [info script]]]]
set channel_database [expr {[info exists ::env(CHECK_TARGETS_CHANNEL_DB)] ? $::env(CHECK_TARGETS_CHANNEL_DB) :
  "$root/build/dsc_channel/results/asap7/dsc_channel/base/6_final.odb"}]
set top_database [expr {[info exists ::env(CHECK_TARGETS_TOP_DB)] ? $::env(CHECK_TARGETS_TOP_DB) :
  "$root/build/avezzano_dsc/results/asap7/avezzano_dsc/base/6_final.odb"}]

# =============================================================================
# Report
# =============================================================================

set misses 0
array set reported {}

proc pass {item figure} {
  set ::reported($item) 1
  puts [format "PASS  %-18s %s" $item $figure]
}

proc miss {item figure reason} {
  set ::reported($item) 1
  puts [format "MISS  %-18s %s  %s" $item $figure $reason]
  incr ::misses
}

# Items that fail to evaluate are misses, never passes
proc measure {items body} {
  if {[catch {uplevel #0 $body} reason]} {
    foreach item $items {
      if {![info exists ::reported($item)]} {
        miss $item none "cannot measure: $reason"
      }
    }
  }
}

proc counted {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc problems {found} {
  set shown [lrange $found 0 4]
  if {[llength $found] > 5} {
    lappend shown "[expr {[llength $found] - 5}] more"
  }
  join $shown {; }
}

# =============================================================================
# Geometry
# =============================================================================

proc microns {block dbu} {
  expr {double($dbu) / [$block getDbUnitsPerMicron]}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {box area} {
  lassign $box x_min y_min x_max y_max
  lassign $area area_x_min area_y_min area_x_max area_y_max
  expr {$x_min < $area_x_max && $x_max > $area_x_min && $y_min < $area_y_max && $y_max > $area_y_min}
}

proc place_text {block box} {
  format "(%.3f, %.3f)" [microns $block [lindex $box 0]] [microns $block [lindex $box 1]]
}

# Edge of the die that a port's pin shapes touch, and their centre along it
proc pin_side {block bterm} {
  set die   [$block getDieArea]
  set sides {}
  set along {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape yMin] == [$die yMin]} {
        lappend sides south
        lappend along [expr {([$shape xMin] + [$shape xMax]) / 2}]
      } elseif {[$shape yMax] == [$die yMax]} {
        lappend sides north
        lappend along [expr {([$shape xMin] + [$shape xMax]) / 2}]
      } elseif {[$shape xMin] == [$die xMin]} {
        lappend sides west
        lappend along [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } elseif {[$shape xMax] == [$die xMax]} {
        lappend sides east
        lappend along [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } else {
        lappend sides inside
      }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1 || $sides eq "inside"} {
    return [list [expr {[llength $sides] ? [join $sides {, }] : {no pin}}] {}]
  }
  list $sides [lindex $along 0]
}

# =============================================================================
# Cells
# =============================================================================

# Logic cells leave out taps, fill and decap, which the kit's LEF classes
# as CORE WELLTAP and CORE SPACER
proc is_logic {master} {
  expr {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

# Logic cells of a block and how many are SLVT, or an error for a cell
# whose threshold flavour the name does not give
proc slvt_count {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      error "no threshold flavour in [$master getName]"
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no logic cells in [$block getName]"
  }
  list $cells $slvt
}

proc check_slvt {item cells slvt} {
  global slvt_max_pct
  set share  [expr {100.0 * $slvt / $cells}]
  set figure [format "%.1f%% (%d of %d cells)" $share $slvt $cells]
  if {$share > $slvt_max_pct} {
    miss $item $figure "above $slvt_max_pct%"
  } else {
    pass $item "$figure, at most $slvt_max_pct%"
  }
}

# =============================================================================
# Wires
# =============================================================================

set wire_paths  [odb::dbWirePathItr]
set wire_path   [odb::dbWirePath]
set wire_pieces [odb::dbWirePathShape]

# Routed shapes of a net as {lowest highest box}, lowest and highest being
# the routing layers a wire lies on or a via joins
proc net_shapes {net} {
  global wire_paths wire_path wire_pieces
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_pieces]} {
        set shape [$wire_pieces cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list [$via getBottomLayer] [$via getTopLayer] [corners $shape]]
        } else {
          set layer [$shape getTechLayer]
          lappend shapes [list $layer $layer [corners $shape]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [$via getBottomLayer] [$via getTopLayer] [corners $box]]
      } else {
        lappend shapes [list [$box getTechLayer] [$box getTechLayer] [corners $box]]
      }
    }
  }
  return $shapes
}

# Signal nets with two pins or more, and how many of them carry no wire
proc routing_state {block} {
  set nets     0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
      incr unrouted
    }
  }
  list $nets $unrouted
}

# Found shapes are reported first, so a wrong wire on an unrouted database
# still shows, but a clean result there is never a pass
proc check_wires {item found nets unrouted figure} {
  if {$nets == 0} {
    miss $item none "no signal nets"
  } elseif {[llength $found]} {
    set reason "[llength $found] found: [problems $found]"
    if {$unrouted} {
      append reason "; $unrouted of $nets nets have no wire"
    }
    miss $item [counted [llength $found] shape] $reason
  } elseif {$unrouted == $nets} {
    miss $item none "no routing on any of $nets nets"
  } elseif {$unrouted} {
    miss $item none "$unrouted of $nets nets have no wire"
  } else {
    pass $item $figure
  }
}

# =============================================================================
# Pins
# =============================================================================

# Place of a partition port: {side rank}, rank being its group's order
# along the side, or mid or a quarter for ports placed by height
proc channel_pin_plan {name} {
  if {[regexp {^adc_(sample|valid|dither)(\[|$)} $name -> group]} {
    return [list south [lsearch {sample valid dither} $group]]
  }
  if {[regexp {^ser_(data|valid)(\[|$)} $name -> group]} {
    return [list north [lsearch {data valid} $group]]
  }
  if {[regexp {^(reg_req|reg_write|reg_addr|reg_wdata|reg_ack|reg_rdata|nco_ref)(\[|$)} $name -> group]} {
    return [list west [lsearch {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata nco_ref} $group]]
  }
  if {$name in {clk rst_n scan_en}} {
    return {west mid}
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    return [list west quarter$chain]
  }
  return {}
}

# Place of a top port: channel order first, then each channel's groups
proc top_pin_plan {name} {
  if {[regexp {^adc(\d)_(sample|valid|dither)(\[|$)} $name -> channel group]} {
    return [list south [expr {3 * $channel + [lsearch {sample valid dither} $group]}]]
  }
  if {$name in {adc_frame clk_south}} {
    return {south 24}
  }
  if {[regexp {^ser(\d)_(data|valid)(\[|$)} $name -> channel group]} {
    return [list north [expr {2 * $channel + [lsearch {data valid} $group]}]]
  }
  if {$name eq "clk_north"} {
    return {north 16}
  }
  if {[regexp {^scan_in\[\d+\]$} $name]} {
    return {west 0}
  }
  if {[regexp {^(pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|rst_n|scan_clk|scan_en|test_mode)(\[|$)} $name]} {
    return {west 1}
  }
  if {[regexp {^scan_out\[\d+\]$} $name]} {
    return {west 2}
  }
  if {$name eq "ref_clk"} {
    return {east 0}
  }
  return {}
}

# Sides and order of a level's signal ports against its pin plan. Along an
# edge, ranks never fall and bus bits rise from west or south.
proc check_pins {level block plan} {
  set wrong  {}
  set placed {}
  set count  0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    incr count
    lassign [$plan $name] side rank
    lassign [pin_side $block $bterm] found along
    if {$side eq ""} {
      lappend wrong "$name is not on the pin plan"
    } elseif {$found ne $side} {
      lappend wrong "$name on $found, planned $side"
    } else {
      lappend placed [list $name $side $rank $along]
    }
  }
  if {$count == 0} {
    miss ${level}_pin_sides none "no signal ports"
  } elseif {[llength $wrong]} {
    miss ${level}_pin_sides [counted [llength $wrong] port] [problems $wrong]
  } else {
    pass ${level}_pin_sides "$count signal ports on their planned sides"
  }

  set disorder {}
  foreach side {south north west east} {
    set pins [lsort -integer -index 3 [lmap pin $placed {
      expr {[lindex $pin 1] eq $side ? $pin : [continue]}
    }]]
    if {![llength $pins]} {
      continue
    }

    # Ranked groups
    set last_rank -1
    set last_name ""
    foreach pin $pins {
      lassign $pin name - rank
      if {![string is integer -strict $rank]} {
        continue
      }
      if {$rank < $last_rank} {
        lappend disorder "$name after $last_name on the $side edge"
      }
      set last_rank $rank
      set last_name $name
    }

    # Bus bits
    array unset last_bit
    array unset last_bit_name
    foreach pin $pins {
      set name [lindex $pin 0]
      if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        continue
      }
      if {[info exists last_bit($bus)] && $bit < $last_bit($bus)} {
        lappend disorder "$name after $last_bit_name($bus) on the $side edge"
      }
      set last_bit($bus)      $bit
      set last_bit_name($bus) $name
    }

    # Ports placed by height, against the span of the edge's pins. Mid-height
    # is taken as the middle eighth of that span.
    set low  [lindex $pins 0 3]
    set span [expr {[lindex $pins end 3] - $low}]
    foreach pin $pins {
      lassign $pin name - rank along
      set fraction [expr {$span > 0 ? double($along - $low) / $span : 0.5}]
      if {$rank eq "mid" && abs($fraction - 0.5) > 1.0 / 16} {
        lappend disorder [format "%s at %.2f of the %s edge, planned mid-height" $name $fraction $side]
      } elseif {[regexp {^quarter(\d+)$} $rank -> quarter] && ($fraction < $quarter / 4.0 || $fraction > ($quarter + 1) / 4.0)} {
        lappend disorder [format "%s at %.2f of the %s edge, planned in quarter %d" $name $fraction $side $quarter]
      }
    }
  }
  if {![llength $placed]} {
    miss ${level}_pin_order none "no port on its planned side"
  } elseif {[llength $disorder]} {
    miss ${level}_pin_order [counted [llength $disorder] port] [problems $disorder]
  } else {
    pass ${level}_pin_order "[llength $placed] ports in plan order along their edges"
  }
}

# =============================================================================
# Databases
# =============================================================================

proc load_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no design in $path"
  }
  $chip getBlock
}

set channel_items {utilization slvt_channel channel_pin_sides channel_pin_order channel_layers}
set top_items     {outline channels pll_cells pll_straps pll_wires slvt_top top_pin_sides top_pin_order top_layers}

set channel_block ""
set channel_cells ""
if {[catch {set channel_block [load_block $channel_database]} reason]} {
  foreach item $channel_items {
    miss $item none $reason
  }
} else {
  puts "Channel partition [$channel_block getName] from $channel_database"
}

# =============================================================================
# Channel partition
# =============================================================================

if {$channel_block ne ""} {
  set block $channel_block

  # Utilization
  measure utilization {
    set core      [$block getCoreArea]
    set cell_area 0.0
    set unplaced  {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
      }
    }
    if {[$core area] <= 0 || $cell_area <= 0} {
      error "no core or no cells"
    }
    set utilization [expr {100.0 * $cell_area / [$core area]}]
    set figure [format "%.1f%% of a %.0f um2 core" $utilization [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]]
    if {[llength $unplaced]} {
      miss utilization $figure "[llength $unplaced] cells not placed: [problems $unplaced]"
    } elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
      miss utilization $figure "target $utilization_target% within $utilization_tolerance point"
    } else {
      pass utilization "$figure, target $utilization_target% within $utilization_tolerance point"
    }
  }

  # SLVT share
  measure slvt_channel {
    set channel_cells [slvt_count $block]
    check_slvt slvt_channel {*}$channel_cells
  }

  # Pins
  measure {channel_pin_sides channel_pin_order} {
    check_pins channel $block channel_pin_plan
  }

  # Signal layers
  measure channel_layers {
    lassign [routing_state $block] nets unrouted
    set low    [[[$block getTech] findLayer M2] getRoutingLevel]
    set found  {}
    set levels {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [net_shapes $net] {
        lassign $shape bottom top box
        lappend levels [$top getRoutingLevel]
        if {$bottom eq $top && [$bottom getRoutingLevel] < $low} {
          lappend found "[$net getName] on [$bottom getName] at [place_text $block $box]"
        }
      }
    }
    set highest [lindex [lsort -integer -unique $levels] end]
    set figure "signal wires from M2"
    if {$highest ne ""} {
      append figure " to [[[$block getTech] findRoutingLayer $highest] getName]"
    }
    check_wires channel_layers $found $nets $unrouted "$figure, none on M1; sign-off's routing check holds the top at M5"
  }
}

# =============================================================================
# Top
# =============================================================================

set top_block ""
set top_cells ""
if {[catch {set top_block [load_block $top_database]} reason]} {
  foreach item $top_items {
    miss $item none $reason
  }
} else {
  puts "Top [$top_block getName] from $top_database"
}

if {$top_block ne ""} {
  set block $top_block
  set die   [$block getDieArea]

  # Outline
  measure outline {
    set width  [microns $block [$die dx]]
    set height [microns $block [$die dy]]
    set aspect [expr {$width / $height}]
    set figure [format "%.3f x %.3f um, %.3f:1" $width $height $aspect]
    if {$width <= $height} {
      miss outline $figure "the long side is not south"
    } elseif {abs($aspect - $aspect_target) > $aspect_tolerance} {
      miss outline $figure "target $aspect_target:1 within $aspect_tolerance"
    } else {
      pass outline "$figure, long side south, target $aspect_target:1 within $aspect_tolerance"
    }
  }

  # Channels between partitions
  measure channels {
    set partitions [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
    }]
    if {[llength $partitions] < 2} {
      error "[llength $partitions] placements of $partition_master"
    }
    set widths {}
    set wide   {}
    foreach west $partitions {
      set west_box [$west getBBox]
      set nearest  ""
      foreach east $partitions {
        set east_box [$east getBBox]
        if {$east eq $west || [$east_box xMin] < [$west_box xMin] \
            || [$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} {
          continue
        }
        if {$nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin]} {
          set nearest $east
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set width [microns $block [expr {[[$nearest getBBox] xMin] - [$west_box xMax]}]]
      lappend widths $width
      if {$width < 0 || $width > $channel_max_um} {
        lappend wide [format "%s to %s %.3f um" [$west getName] [$nearest getName] $width]
      }
    }
    if {![llength $widths]} {
      error "no two partitions side by side"
    }
    set widths [lsort -real $widths]
    set figure [format "%d channels, %.3f to %.3f um" [llength $widths] [lindex $widths 0] [lindex $widths end]]
    if {[llength $wide]} {
      miss channels $figure "[problems $wide], at most $channel_max_um um"
    } else {
      pass channels "$figure, at most $channel_max_um um"
    }
  }

  # PLL keep-out
  set keepout ""
  measure pll_cells {
    set plls [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $pll_master ? $inst : [continue]}
    }]
    if {[llength $plls] != 1} {
      error "[llength $plls] placements of $pll_master"
    }
    set pll     [lindex $plls 0]
    set pll_box [$pll getBBox]
    set margin  [expr {round($keepout_um * [$block getDbUnitsPerMicron])}]
    set keepout [list [expr {max([$die xMin], [$pll_box xMin] - $margin)}] [expr {max([$die yMin], [$pll_box yMin] - $margin)}] \
                      [expr {min([$die xMax], [$pll_box xMax] + $margin)}] [expr {min([$die yMax], [$pll_box yMax] + $margin)}]]
    set keepout_text [format "inside the die, (%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $keepout {microns $block $value}]]

    # Where the die edge cuts the keep-out, the rest of it lies beyond the
    # block, and the chip keeps it
    set beyond {}
    foreach side {west south east north} reach [list [expr {[$pll_box xMin] - [lindex $keepout 0]}] \
        [expr {[$pll_box yMin] - [lindex $keepout 1]}] [expr {[lindex $keepout 2] - [$pll_box xMax]}] \
        [expr {[lindex $keepout 3] - [$pll_box yMax]}]] {
      if {$reach < $margin} {
        lappend beyond [format "%s %.3f um" $side [microns $block [expr {$margin - $reach}]]]
      }
    }
    if {[llength $beyond]} {
      append keepout_text ", the chip keeping [join $beyond { and }] beyond the die"
    }

    set found {}
    foreach inst [$block getInsts] {
      set box [corners [$inst getBBox]]
      if {$inst ne $pll && [overlaps $box $keepout]} {
        lappend found "[$inst getName] at [place_text $block $box]"
      }
    }
    if {[llength $found]} {
      miss pll_cells [counted [llength $found] cell] "in the keep-out $keepout_text: [problems $found]"
    } else {
      pass pll_cells "no cell but [$pll getName] in the keep-out $keepout_text"
    }
  }

  measure pll_straps {
    if {$keepout eq ""} {
      error "no keep-out"
    }
    set pll_supplies {}
    foreach iterm [$pll getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pll_supplies [[$iterm getNet] getName]
      }
    }
    set core_supplies {}
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} || [$net getName] in $pll_supplies} {
        continue
      }
      lappend core_supplies [$net getName]
      foreach shape [net_shapes $net] {
        lassign $shape bottom top box
        if {[overlaps $box $keepout]} {
          lappend found "[$net getName] on [$top getName] at [place_text $block $box]"
        }
      }
    }
    if {![llength $core_supplies]} {
      error "no core supply net"
    }
    if {[llength $found]} {
      miss pll_straps [counted [llength $found] shape] "of the core supply in the keep-out: [problems $found]"
    } else {
      pass pll_straps "no shape of [join $core_supplies {, }] in the keep-out inside the die"
    }
  }

  # Signal wires: M7 alone crosses the keep-out, M6 and M7 alone the
  # partitions, and nothing routes on M1
  measure {pll_wires top_layers} {
    set partition_cores {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] ne $partition_master} {
        continue
      }

      # The top reaches each partition pin inside its outline, so only the
      # area beyond the deepest pin and its via is held to M6 and M7
      set reach 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            set depth [expr {min([$shape xMax], [$master getWidth] - [$shape xMin], [$shape yMax], [$master getHeight] - [$shape yMin])}]
            set reach [expr {max($reach, $depth)}]
          }
        }
      }
      set reach [expr {$reach + round(0.2 * [$block getDbUnitsPerMicron])}]
      lassign [corners [$inst getBBox]] x_min y_min x_max y_max
      lappend partition_cores [list [$inst getName] [list [expr {$x_min + $reach}] [expr {$y_min + $reach}] \
                                                        [expr {$x_max - $reach}] [expr {$y_max - $reach}]]]
    }

    set tech       [$block getTech]
    set crossing   [$tech findLayer M7]
    set low        [[$tech findLayer M2] getRoutingLevel]
    set over       [[$tech findLayer M6] getRoutingLevel]
    set in_keepout {}
    set crossings  {}
    set below      {}
    set under      {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [net_shapes $net] {
        lassign $shape bottom top box
        if {$keepout ne "" && [overlaps $box $keepout]} {
          if {$bottom eq $crossing && $top eq $crossing} {
            lappend crossings [$net getName]
          } else {
            lappend in_keepout "[$net getName] on [$bottom getName][expr {$bottom eq $top ? {} : " to [$top getName]"}] at [place_text $block $box]"
          }
        }
        if {$bottom eq $top && [$bottom getRoutingLevel] < $low} {
          lappend below "[$net getName] on [$bottom getName] at [place_text $block $box]"
        }
        if {[$bottom getRoutingLevel] < $over} {
          foreach partition $partition_cores {
            if {[overlaps $box [lindex $partition 1]]} {
              lappend under "[$net getName] on [$bottom getName] over [lindex $partition 0] at [place_text $block $box]"
            }
          }
        }
      }
    }
    lassign [routing_state $block] nets unrouted

    if {$keepout eq ""} {
      miss pll_wires none "no keep-out, as the PLL was not found"
    } else {
      set crossings [lsort -unique $crossings]
      check_wires pll_wires $in_keepout $nets $unrouted "[llength $crossings] signal nets cross the keep-out inside the die, all on M7"
    }

    if {![llength $partition_cores]} {
      miss top_layers none "no placements of $partition_master"
    } else {
      check_wires top_layers [concat $below $under] $nets $unrouted \
        "no signal wire on M1, M6 and M7 alone over [llength $partition_cores] partitions; sign-off's routing check holds the top at M7"
    }
  }

  # SLVT share of the top's own cells
  measure slvt_top {
    set top_cells [slvt_count $block]
    check_slvt slvt_top {*}$top_cells
  }

  # Pins
  measure {top_pin_sides top_pin_order} {
    check_pins top $block top_pin_plan
  }
}

# =============================================================================
# Both levels
# =============================================================================

# Every placement counts with the partition's own cells
measure slvt_total {
  if {$channel_cells eq "" || $top_cells eq ""} {
    error "needs the cell counts of both levels"
  }
  set placements [llength [lmap inst [$top_block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
  }]]
  if {$placements == 0} {
    error "no placements of $partition_master"
  }
  lassign $channel_cells cells slvt
  lassign $top_cells own_cells own_slvt
  check_slvt slvt_total [expr {$placements * $cells + $own_cells}] [expr {$placements * $slvt + $own_slvt}]
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
