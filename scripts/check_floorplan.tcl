# jxl_bsd floorplan and scan check

set out $::env(FLOW_OUT)
set bad [expr {[info exists ::env(CHECK_FLOORPLAN_BAD)] && $::env(CHECK_FLOORPLAN_BAD) eq "1"}]
source [file join [file dirname [info script]] check_procs.tcl]

# Measure the start utilization on the floorplan, in a database of its own
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out/floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set start [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
check start_utilization [expr {$start <= 52.0 && $start >= 50.0}] [format "%.1f%% (target 52%%, at most 2 points under)" $start]

# Placed design
read_db $out/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# With CHECK_FLOORPLAN_BAD=1, turn a macro, put a cell in the keep-out and
# a pin on the north edge, in memory only, so that the check is seen to fail
if {$bad} {
  puts "Damaging the placed design on purpose"
  [lindex $macros 0] setPlacementStatus PLACED
  [lindex $macros 0] setOrient R0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      $inst setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
      break
    }
  }
  set pin [lindex [[$block findBTerm coef_tvalid] getBPins] 0]
  set pin_box [lindex [$pin getBoxes] 0]
  set layer [$pin_box getTechLayer]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create [$block findBTerm coef_tvalid]]
  odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 100}] \
    [expr {[$die xMax] / 2 + 24}] [$die yMax]
  $pin setPlacementStatus PLACED
}

# Outline
check_square_outline $block

# Keep-out at the north-east corner
lassign [keepout_box $block] keep_x1 keep_y1 keep_x2 keep_y2
set intruders [insts_in_box $block $keep_x1 $keep_y1 $keep_x2 $keep_y2]
check keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells in the 20 x 20 um corner [lrange $intruders 0 2]"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    set hard_blockage 1
  }
}
check keepout_blockage $hard_blockage "hard placement blockage over the corner"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
check keepout_routing [expr {![llength $missing]}] "routing blockages on [lsort $blocked], missing [expr {[llength $missing] ? $missing : "none"}]"

set lowest_allowed [[$tech findLayer M6] getRoutingLevel]
set grid_shapes [llength [swire_shapes_below $block $lowest_allowed $keep_x1 $keep_y1 $keep_x2 $keep_y2]]
check keepout_grid [expr {$grid_shapes == 0}] "$grid_shapes supply shapes below M6 in the corner"

# Pin sides
set sides {west {coef_* qf_*} east {wc_* dec_*} south {p* clk rst_n scan_*}}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {$side ne $expected} {
      lappend wrong "$name:$side"
    }
  }
}
check pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 3]"

# Macro row: order, orientation, grid and channels
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set expected_order {i_0 MY i_1 R0 x_0 MY x_1 R0 y_0 MY y_1 R0}
set found {}
foreach inst $row {
  regexp {u_ram_([ixy]_[01])} [$inst getName] -> suffix
  lappend found $suffix [$inst getOrient]
}
check macro_order [expr {$found eq $expected_order}] "west to east: $found"

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set problems {}
foreach inst $row {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "[$inst getName] off the site grid"
  }
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $row_height} {
    lappend problems "[$inst getName] not flush with the north edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
}
for {set index 0} {$index < [llength $row] - 1} {incr index} {
  set gap [um [expr {[[[lindex $row [expr {$index + 1}]] getBBox] xMin] - [[[lindex $row $index] getBBox] xMax]}]]
  if {$gap < 0} {
    lappend problems "macros $index and [expr {$index + 1}] overlap"
  }
  if {$index % 2 == 0 && ($gap < 9.0 || $gap > 11.0)} {
    lappend problems [format "channel %d is %.2f um" [expr {$index / 2}] $gap]
  }
}
set east_margin [um [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]]
if {$east_margin < 20.0} {
  lappend problems [format "Y ends %.2f um from the east edge" $east_margin]
}
check macro_placement [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems ", "] : [format "on the grid, flush north, channels about 10 um, Y %.1f um from the east edge" $east_margin]}]

# Register-file region
set region [$block findRegion regfile]
if {$region eq "NULL"} {
  check regfile_region 0 "no region named regfile"
} else {
  set box [lindex [$region getBoundaries] 0]
  set share [region_share $block $region]
  set group_insts {}
  foreach group [$region getGroups] {
    lappend group_insts {*}[$group getInsts]
  }
  set members [llength $group_insts]
  set outside [llength [outside_region $region $group_insts]]
  set centre_offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  check regfile_region [expr {$share <= 12.0 && $members > 0 && $outside == 0 && $centre_offset < 1.0}] \
    [format "%.1f%% of the core, %d members, %d outside, %.2f um off the centre line" $share $members $outside $centre_offset]
}

# Routing layers
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
set top_signal [[$tech findLayer M7] getRoutingLevel]
check routing_layers [expr {$max_layer > 0 && $max_layer <= $top_signal && $min_layer >= 1}] \
  "signal layers [[$tech findRoutingLayer $min_layer] getName] to [[$tech findRoutingLayer $max_layer] getName]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
check supply_pins [expr {$supply_pins eq {M8 M9}}] "block supply pins on $supply_pins"

# Supplies, placement and taps
set unconnected {}
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supplies [expr {![llength $unconnected]}] "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 2]"
check taps [expr {$taps > 0}] "$taps tap cells"

set legal [expr {![catch {check_placement -verbose} message]}]
check legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]

# Scan flops and enables
proc driver_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set plain 0
set scan 0
set free_enable 0
set free_input 0
set enable_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr free_enable
    } else {
      dict set enable_nets [$enable getName] $enable
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr free_input
    }
  } elseif {[string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr free_enable
    } else {
      dict set enable_nets [$enable getName] $enable
    }
  }
}
set foreign {}
dict for {name net} $enable_nets {
  if {[driver_port $net] ne "scan_en"} {
    lappend foreign $name
  }
}
check scan_flops [expr {$plain == 0 && $scan > 0 && $free_input == 0}] \
  "$scan scan flops, $plain plain flops, $free_input scan inputs open"
check scan_enable [expr {$free_enable == 0 && ![llength $foreign]}] \
  "[dict size $enable_nets] enable nets, [llength $foreign] not driven from scan_en, $free_enable open"

# Vt mix of the placed cells
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set vt [master_vt [$inst getMaster]]
  if {$vt ne ""} {
    dict incr counts $vt
    incr cells
  }
}
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
check vt_mix [expr {$slvt <= 35.0}] [format "SLVT %.1f%%, LVT %d, RVT %d, SLVT %d cells" $slvt \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

# Local density of the west third of the band below the macro row
set band_top [expr {[[[lindex $row 0] getBBox] yMin]}]
set west_x2 [expr {[$core xMin] + [$core dx] / 3}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![overlaps $box [$core xMin] [$core yMin] $west_x2 $band_top]} continue
  set width [expr {min([$box xMax], $west_x2) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], $band_top) - max([$box yMin], [$core yMin])}]
  set cell_area [expr {$cell_area + [um $width] * [um $height]}]
}
set band_area [expr {[um [expr {$west_x2 - [$core xMin]}]] * [um [expr {$band_top - [$core yMin]}]]}]
puts [format "INFO  west_band_density      %.1f%% of %.0f um2 below the macro row, west third" \
  [expr {100.0 * $cell_area / $band_area}] $band_area]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
