# -----------------------------------------------------------------------------
# macros.tcl  Partitions, PLL and the PLL keep-out
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# =============================================================================
# Partitions
# =============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsc_channel"} {
    if {![regexp {^u_ch(\d)$} [$inst getName] -> channel]} {
      utl::error FLW 941 "partition [$inst getName] is not named u_ch<channel>"
    }
    dict set partitions $channel $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 942 "expected eight partitions, found [dict size $partitions]"
}

# An input that is open or tied to a constant means that the partition's
# views and the top's RTL were built with different sizes, such as another
# N_SPUR, since every input of a partition comes from a register or a port
dict for {channel inst} $partitions {
  set unused {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unused [[$iterm getMTerm] getName]
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend unused [[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unused]} {
    utl::error FLW 946 "[$inst getName] has [llength $unused] inputs open or tied, first [lindex $unused 0]: its views and the top's RTL disagree"
  }
}

# Column c holds channel 2c in the lower row and 2c+1 in the upper row, all
# in R0, so that every partition has its converter pins south and its
# serializer pins north
lassign $::env(PARTITION_ORIGIN) origin_x origin_y
set master       [[dict get $partitions 0] getMaster]
set width        [ord::dbu_to_microns [$master getWidth]]
set height       [ord::dbu_to_microns [$master getHeight]]
set column_pitch [expr {$width + $::env(PARTITION_CHANNEL)}]
set row_pitch    [expr {$height + $::env(PARTITION_BAND)}]

dict for {channel inst} $partitions {
  set x [expr {$origin_x + ($channel / 2) * $column_pitch}]
  set y [expr {$origin_y + ($channel % 2) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The partition's abstract blocks M1 to M5 only as far as its core's east
# edge, which would leave a strip 1.08 um wide open to the top's lower
# layers. Each strip is blocked here, so that only M6 and M7 cross a
# partition. No partition pin lies on the east edge.
foreach layer {M1 M2 M3 M4 M5} {
  set covered 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer} {
      set covered [expr {max($covered, [$obstruction xMax])}]
    }
  }
  if {$covered >= [$master getWidth]} {
    continue
  }
  dict for {channel inst} $partitions {
    lassign [$inst getLocation] inst_x inst_y
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$inst_x + $covered}] $inst_y \
      [expr {$inst_x + [$master getWidth]}] [expr {$inst_y + [$master getHeight]}]
  }
}

set partition_east  [expr {[ord::microns_to_dbu $origin_x] + 3 * [ord::microns_to_dbu $column_pitch] + [$master getWidth]}]
set partition_north [expr {[ord::microns_to_dbu $origin_y] + [ord::microns_to_dbu $row_pitch] + [$master getHeight]}]
if {$partition_north > [$core yMax]} {
  utl::error FLW 943 "the upper row ends [ord::dbu_to_microns [expr {$partition_north - [$core yMax]}]] um above the core"
}

# =============================================================================
# PLL
# =============================================================================

# South-east corner of the core. The x step of 1.728 um keeps the PLL's M7
# pins on the M7 tracks and its edge on the site grid.
set pll        [$block findInst u_pll]
set pll_master [$pll getMaster]
set step       [ord::microns_to_dbu 1.728]
set pll_x      [expr {([$core xMax] - [$pll_master getWidth]) / $step * $step}]
set pll_y      [$core yMin]

place_macro -macro_name u_pll \
  -location [list [ord::dbu_to_microns $pll_x] [ord::dbu_to_microns $pll_y]] \
  -orientation R0 -exact
$pll setPlacementStatus FIRM

# =============================================================================
# PLL keep-out
# =============================================================================

set keepout    [ord::microns_to_dbu $::env(PLL_KEEPOUT)]
set keep_west  [expr {max([$die xMin], $pll_x - $keepout)}]
set keep_south [$die yMin]
set keep_east  [$die xMax]
set keep_north [expr {min([$die yMax], $pll_y + [$pll_master getHeight] + $keepout)}]

if {$keep_west < $partition_east} {
  utl::error FLW 944 "the PLL keep-out overlaps the partitions by [ord::dbu_to_microns [expr {$partition_east - $keep_west}]] um"
}

# No cell in the keep-out
odb::dbBlockage_create $block $keep_west $keep_south $keep_east $keep_north

# Only M7 signals may cross the PLL and its keep-out. M8 and M9, which no
# signal uses, are blocked as well, so that the grid's straps stay out.
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keep_west $keep_south $keep_east $keep_north
}

# Rows are cut back to the keep-out, so that no tap or endcap lands in it
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_south || [$box yMin] >= $keep_north || [$box xMax] <= $keep_west} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($keep_west - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
  incr cut
}
utl::info FLW 945 "PLL keep-out [ord::dbu_to_microns $keep_west] [ord::dbu_to_microns $keep_south] [ord::dbu_to_microns $keep_east] [ord::dbu_to_microns $keep_north] um, $cut rows cut."
