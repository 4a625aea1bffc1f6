# -----------------------------------------------------------------------------
# check_targets_bad.tcl  Broken copies of the final layouts
# -----------------------------------------------------------------------------

set channel_database $::env(CHECK_TARGETS_CHANNEL_DB)
set top_database     $::env(CHECK_TARGETS_TOP_DB)
set output           $::env(CHECK_TARGETS_BAD_DIR)
file mkdir $output

proc load {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}

proc save {database name} {
  odb::write_db $database [file join $::output $name.odb]
  odb::dbDatabase_destroy $database
  puts "wrote $name.odb"
}

proc um {block value} {
  expr {round($value * [$block getDbUnitsPerMicron])}
}

proc instance_of {block master} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no $master in [$block getName]"
}

proc keepout_of {block} {
  set box    [[instance_of $block dsc_pll] getBBox]
  set die    [$block getDieArea]
  set margin [um $block 10]
  list [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
       [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
}

# A new signal net holding one straight wire
proc add_wire {block name layer x_start y_start x_end y_end} {
  set net     [odb::dbNet_create $block $name]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[$block getTech] findLayer $layer] ROUTED
  $encoder addPoint $x_start $y_start
  $encoder addPoint $x_end $y_end
  $encoder end
}

# Replace a port's pin shapes with one box
proc move_pin {bterm layer box} {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus PLACED
}

proc pin_box {bterm} {
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc swap_pins {block first second} {
  set first  [$block findBTerm $first]
  set second [$block findBTerm $second]
  lassign [pin_box $first] first_layer first_box
  lassign [pin_box $second] second_layer second_box
  move_pin $first $second_layer $second_box
  move_pin $second $first_layer $first_box
}

# Swap logic cells to their SLVT twins, every step-th one, until the share
# passes the limit
proc swap_to_slvt {database step} {
  set block [[$database getChip] getBlock]
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [regexp {^(TAP|FILL|DECAP)} $name]} {
      continue
    }
    if {[incr index] % $step} {
      continue
    }
    set twin [$database findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# =============================================================================
# Top
# =============================================================================

# A logic cell in the keep-out, north of the PLL
set database [load $top_database]
set block    [[$database getChip] getBlock]
lassign [keepout_of $block] x_min y_min x_max y_max
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    $inst setLocation [expr {$x_min + [um $block 2]}] [expr {$y_max - [um $block 5]}]
    break
  }
}
save $database keepout_cell

# An M5 signal wire across the keep-out
set database [load $top_database]
set block    [[$database getChip] getBlock]
lassign [keepout_of $block] x_min y_min x_max y_max
set y [expr {$y_max - [um $block 4.008]}]
add_wire $block keepout_crossing M5 [expr {$x_min - [um $block 2]}] $y [expr {$x_max - [um $block 1]}] $y
save $database keepout_wire

# A VDD strap on M8 across the keep-out
set database [load $top_database]
set block    [[$database getChip] getBlock]
lassign [keepout_of $block] x_min y_min x_max y_max
set swire [lindex [[$block findNet VDD] getSWires] 0]
set y     [expr {$y_max - [um $block 6]}]
odb::dbSBox_create $swire [[$block getTech] findLayer M8] [expr {$x_min - [um $block 20]}] $y $x_max [expr {$y + [um $block 1.6]}] STRIPE
save $database keepout_strap

# Channel 4 moved east by six 0.432 um steps, widening its channel to 14.256 um
set database [load $top_database]
set block    [[$database getChip] getBlock]
set inst     [$block findInst u_ch4]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [um $block 2.592]}] $y
$inst setPlacementStatus FIRM
save $database channel_wide

# A converter pin on the north edge
set database [load $top_database]
set block    [[$database getChip] getBlock]
set bterm    [$block findBTerm adc3_valid]
lassign [pin_box $bterm] layer box
lassign $box x_min - x_max
set top      [[$block getDieArea] yMax]
move_pin $bterm $layer [list $x_min [expr {$top - [um $block 0.192]}] $x_max $top]
save $database top_pin_side

# Two channels' valid pins swapped
set database [load $top_database]
swap_pins [[$database getChip] getBlock] adc2_valid adc3_valid
save $database top_pin_order

# SLVT on every second logic cell of the top
set database [load $top_database]
swap_to_slvt $database 2
save $database slvt_top

# A square die
set database [load $top_database]
set block    [[$database getChip] getBlock]
set die      [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
save $database outline

# An M4 signal wire through channel 0
set database [load $top_database]
set block    [[$database getChip] getBlock]
set box      [[$block findInst u_ch0] getBBox]
set y        [expr {([$box yMin] + [$box yMax]) / 2 / [um $block 0.048] * [um $block 0.048]}]
add_wire $block partition_crossing M4 [expr {[$box xMin] - [um $block 2]}] $y [expr {[$box xMax] + [um $block 2]}] $y
save $database top_layers

# =============================================================================
# Channel partition
# =============================================================================

# A serializer pin on the south edge
set database [load $channel_database]
set block    [[$database getChip] getBlock]
set bterm    [$block findBTerm ser_valid]
lassign [pin_box $bterm] layer box
lassign $box x_min - x_max
set bottom   [[$block getDieArea] yMin]
move_pin $bterm $layer [list $x_min $bottom $x_max [expr {$bottom + [um $block 0.192]}]]
save $database channel_pin_side

# Two sample bits swapped
set database [load $channel_database]
swap_pins [[$database getChip] getBlock] {adc_sample[3]} {adc_sample[4]}
save $database channel_pin_order

# SLVT on every second logic cell of the partition
set database [load $channel_database]
swap_to_slvt $database 2
save $database slvt_channel

# A quarter of the logic cells removed
set database [load $channel_database]
set block    [[$database getChip] getBlock]
set index    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}
save $database utilization

# An M1 signal wire
set database [load $channel_database]
set block    [[$database getChip] getBlock]
set core     [$block getCoreArea]
set y        [expr {[$core yMin] + [um $block 10.8]}]
add_wire $block low_wire M1 [expr {[$core xMin] + [um $block 5]}] $y [expr {[$core xMin] + [um $block 15]}] $y
save $database channel_layers
