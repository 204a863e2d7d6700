# Final database check
# Usage: CHECK_DB=final.odb [CHECK_BAD=1] openroad -no_init -no_splash -exit scripts/check_final.tcl

source [file join [file dirname [info script]] check_procs.tcl]

set db_file [env_or CHECK_DB build/flow/jxl_bsd/final.odb]
set bad [expr {[env_or CHECK_BAD 0] eq "1"}]

# Limits of the specification
set slvt_limit 35.0
set region_limit 12.0
set chain_count 9
set chain_limit 1200
set pclk_chain 8

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check_final: $db_file"

# Taps, decaps and fillers have no signal pin
set physical_masters {}
proc is_physical {master} {
  global physical_masters
  set name [$master getName]
  if {![dict exists $physical_masters $name]} {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    dict set physical_masters $name [expr {!$signal}]
  }
  return [dict get $physical_masters $name]
}

# Register-file flops and clock gates, by name and by sequential master
proc regfile_insts {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "u_merge.u_regfile/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# Cells of the netlist by kind, from the master's name, for the traces:
# buffers (and hold buffers), inverters and clock gates
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  } elseif {[regexp {^ICG} $name]} {
    return gate
  }
  return other
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# CHECK_BAD=1: damage the design in memory, one fault for each check

if {$bad} {
  puts "Damaging the final design on purpose, in memory only"
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [keepout_box $block] keep_x1 keep_y1 keep_x2 keep_y2
  set regfile_set {}
  foreach inst [regfile_insts $block] {
    dict set regfile_set [$inst getName] 1
  }

  # SLVT: swap L and R cells to their SLVT twins until 40% are SLVT
  set logic {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set vt [master_vt $master]
    if {$vt eq ""} continue
    lappend logic $inst
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  set swapped 0
  foreach inst $logic {
    if {$slvt >= 0.40 * [llength $logic]} break
    set master [$inst getMaster]
    if {[master_vt $master] eq "SL"} continue
    regsub {_(L|R)$} [$master getName] {_SL} twin
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
      incr slvt
      incr swapped
    }
  }
  puts "  $swapped cells swapped to SLVT"

  # A register-file flop moved to the south-west corner of the core
  set flop ""
  foreach inst [regfile_insts $block] {
    if {[$inst findITerm SI] ne "NULL"} {
      set flop $inst
      break
    }
  }
  $flop setLocation [expr {[$core xMin] + $dbu}] [expr {[$core yMin] + $dbu}]
  puts "  [$flop getName] moved out of the register-file region"

  # A buffer moved into the keep-out
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "buffer" && ![dict exists $regfile_set [$inst getName]]} {
      $inst setLocation [expr {$keep_x1 + 5 * $dbu}] [expr {$keep_y1 + 5 * $dbu}]
      puts "  [$inst getName] moved into the keep-out"
      break
    }
  }

  # An M3 wire across the keep-out, ending in a via up to M4, on a net of
  # its own
  set m3 [$tech findLayer M3]
  set via ""
  foreach tech_via [$tech getVias] {
    if {[[$tech_via getBottomLayer] getName] eq "M3" && [[$tech_via getTopLayer] getName] eq "M4"} {
      set via $tech_via
      break
    }
  }
  set net [odb::dbNet_create $block check_bad_keepout_wire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m3 ROUTED
  set y [expr {$keep_y1 + 10 * $dbu}]
  $encoder addPoint [expr {$keep_x1 - 2 * $dbu}] $y
  $encoder addPoint [expr {$keep_x1 + 8 * $dbu}] $y
  $encoder addTechVia $via
  $encoder end
  puts "  an M3 wire with a [$via getName] via put into the keep-out on net [$net getName]"

  # A broken chain link: one mid-chain flop's SI taken off its net
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [dict exists $regfile_set [$inst getName]]} continue
    set driver ""
    foreach iterm [[$si getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SI] eq "NULL"} continue
    $si disconnect
    puts "  [$inst getName]/SI taken off the QN of [$driver getName]"
    break
  }

  # Outline: die and core cut by 100 um from the south, so that the block
  # is no square and the cells no longer fit the core. The keep-out corner
  # stays where it was.
  set cut [expr {100 * $dbu}]
  $block setDieArea [odb::new_Rect [$die xMin] [expr {[$die yMin] + $cut}] [$die xMax] [$die yMax]]
  $block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] + $cut}] [$core xMax] [$core yMax]]
  puts "  die and core cut by 100 um from the south"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ---------------------------------------------------------------------------
# Vt mix of the cells of the netlist; taps, decaps and fillers left out

set counts {L 0 R 0 SL 0}
set cells 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    incr physical
    continue
  }
  set vt [master_vt $master]
  if {$vt ne ""} {
    dict incr counts $vt
    incr cells
  }
}
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
check slvt_share [expr {$cells > 0 && $slvt <= $slvt_limit}] \
  [format "SLVT %.1f%% of %d cells (limit %.0f%%): LVT %d, RVT %d, SLVT %d; %d taps, decaps and fillers left out" \
    $slvt $cells $slvt_limit [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical]

# ---------------------------------------------------------------------------
# Register-file region: its share of the core, and every register-file flop
# and clock gate inside it

set region [$block findRegion regfile]
if {$region eq "NULL"} {
  check regfile_region 0 "no region named regfile"
} else {
  set share [region_share $block $region]
  set members [regfile_insts $block]
  set gates 0
  foreach inst $members {
    if {[cell_kind $inst] eq "gate"} {
      incr gates
    }
  }
  set outside [lmap inst [outside_region $region $members] {$inst getName}]
  check regfile_region [expr {$share <= $region_limit && [llength $members] > 0 && ![llength $outside]}] \
    [format "%.1f%% of the core (limit %.0f%%), %d flops and %d clock gates of u_merge.u_regfile, %d outside %s" \
      $share $region_limit [expr {[llength $members] - $gates}] $gates [llength $outside] [join [lrange $outside 0 2] " "]]
}

# ---------------------------------------------------------------------------
# Utilization: the netlist's cells and the macros over the core, and with
# taps, decaps and fillers

set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_physical $master]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100.0 * $cell_area / $core_area}]
set filled [expr {100.0 * ($cell_area + $fill_area) / $core_area}]
check utilization [expr {$used < 100.0 && $filled <= 100.0}] \
  [format "cells and macros %.1f%% of the %.0f um2 core, %.1f%% with taps, decaps and fillers; the 52%% start is checked by check_floorplan.tcl on floorplan.odb" \
    $used $core_area $filled]

# ---------------------------------------------------------------------------
# Outline

check_square_outline $block

# ---------------------------------------------------------------------------
# Keep-out at the north-east die corner: no cell, and no wire, via or pin
# shape below M6

lassign [keepout_box $block] keep_x1 keep_y1 keep_x2 keep_y2
set intruders [insts_in_box $block $keep_x1 $keep_y1 $keep_x2 $keep_y2]
check keepout_cells [expr {![llength $intruders]}] \
  "[llength $intruders] cells in the 20 x 20 um corner [join [lrange $intruders 0 2] " "]"

set lowest_level [[$tech findLayer M6] getRoutingLevel]
set signal_shapes {}
set walked 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr walked
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![overlaps $shape $keep_x1 $keep_y1 $keep_x2 $keep_y2]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] eq "NULL" ? [$shape getVia] : [$shape getTechVia]}]
        set layer [$via getBottomLayer]
        set label [$via getName]
      } else {
        set layer [$shape getTechLayer]
        set label [$layer getName]
      }
      if {[$layer getRoutingLevel] < $lowest_level} {
        lappend signal_shapes "[$net getName]:$label"
      }
    }
  }
}
set supply_shapes [lmap item [swire_shapes_below $block $lowest_level $keep_x1 $keep_y1 $keep_x2 $keep_y2] {join $item :}]
set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2] && [[$box getTechLayer] getRoutingLevel] < $lowest_level} {
        lappend pin_shapes "[$bterm getName]:[[$box getTechLayer] getName]"
      }
    }
  }
}
set all_shapes [concat $signal_shapes $supply_shapes $pin_shapes]
check keepout_wires [expr {![llength $all_shapes]}] \
  [format "below M6 in the corner: %d wire and via shapes of %d routed nets, %d special-wire shapes, %d pin shapes %s" \
    [llength $signal_shapes] $walked [llength $supply_shapes] [llength $pin_shapes] [join [lrange $all_shapes 0 2] " "]]

# ---------------------------------------------------------------------------
# Scan chains, traced from each scan_in port forward through buffers and
# inverters to an SI pin, then from each flop's QN to the next SI, until a
# scan_out port is reached.

# SI pins and scan_out ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $inst]
      } elseif {[cell_kind $inst] in {buffer inverter}} {
        set out [signal_iterm $inst out]
        if {$out ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# The clock port a clock pin hangs on, back through clock buffers,
# inverters and clock gates; else what stops the trace
set clock_roots {}
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set visited {}
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      set root "open"
      break
    }
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
      set root [dict get $clock_roots $name]
      break
    }
    lappend visited $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq ""} {
      set root "undriven"
      break
    }
    switch [cell_kind $driver] {
      buffer - inverter { set net [[signal_iterm $driver in] getNet] }
      gate { set net [[$driver findITerm CLK] getNet] }
      default {
        set root "[[$driver getMaster] getName]"
        break
      }
    }
  }
  foreach name $visited {
    dict set clock_roots $name $root
  }
  return $root
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins [list $index $bterm]
  }
}
set scan_ins [lsort -integer -index 0 $scan_ins]

set problems {}
set lengths {}
set in_chain {}
set chain_clocks {}
set ends {}
if {[llength $scan_ins] != $chain_count} {
  lappend problems "[llength $scan_ins] scan_in ports, not $chain_count"
}
foreach item $scan_ins {
  lassign $item index bterm
  set chain {}
  set loads [scan_loads [$bterm getNet]]
  set end ""
  while 1 {
    set sis {}
    set ports {}
    foreach load $loads {
      lassign $load kind what
      if {$kind eq "si"} {
        lappend sis $what
      } else {
        lappend ports $what
      }
    }
    set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$index\]"}]
    if {[llength $sis] + [llength $ports] == 0} {
      lappend problems "chain $index broken after [llength $chain] flops: $last reaches no SI and no scan_out"
      break
    }
    if {[llength $sis] + [llength $ports] > 1} {
      lappend problems "chain $index forks after $last into [llength $sis] SI pins and ports $ports"
      break
    }
    if {[llength $ports]} {
      set end [lindex $ports 0]
      break
    }
    set flop [lindex $sis 0]
    set name [$flop getName]
    if {[dict exists $in_chain $name]} {
      lappend problems "$name in chain $index is already in chain [dict get $in_chain $name]"
      break
    }
    dict set in_chain $name $index
    lappend chain $flop
    set loads [scan_loads [[signal_iterm $flop out] getNet]]
  }
  lappend lengths [llength $chain]
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at $end"
  }
  if {[llength $chain] > $chain_limit} {
    lappend problems "chain $index holds [llength $chain] flops"
  }
  # Clocks
  set expected [expr {$index == $pclk_chain ? "pclk" : "clk"}]
  set roots {}
  foreach flop $chain {
    dict incr roots [clock_root [$flop findITerm CLK]]
  }
  dict set chain_clocks $index $roots
  if {[dict size $roots] && [dict keys $roots] ne $expected} {
    lappend problems "chain $index clocked by [join [lmap {root n} $roots {expr {"$n on $root"}}] {, }], not all on $expected"
  }
  # End
  if {[llength $chain]} {
    set last [[lindex $chain end] getName]
    lappend ends $last
    if {[string match "*sync.first_stage*" $last]} {
      lappend problems "chain $index ends on the synchronizer first stage $last"
    }
  }
}
set missing {}
dict for {name inst} $scan_flops {
  if {![dict exists $in_chain $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  lappend problems "[llength $missing] scan flops in no chain ([lindex $missing 0] ...)"
}
set clocks_seen [lsort -unique [concat {*}[lmap {index roots} $chain_clocks {dict keys $roots}]]]
check scan_chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : \
    [format "%d chains of %s flops (limit %d), chains 0-7 on clk and 8 on pclk (clocks seen: %s), none ends on a synchronizer first stage, %d of %d scan flops in one chain each" \
      [llength $lengths] [join $lengths {, }] $chain_limit $clocks_seen [dict size $in_chain] [dict size $scan_flops]]}]

# Local density of the west third of the band below the macro row
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set west_x2 [expr {[$core xMin] + [$core dx] / 3}]
set west_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [is_physical [$inst getMaster]]} continue
  if {![overlaps $box [$core xMin] [$core yMin] $west_x2 $band_top]} continue
  set width [expr {min([$box xMax], $west_x2) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], $band_top) - max([$box yMin], [$core yMin])}]
  set west_area [expr {$west_area + [um $width] * [um $height]}]
}
set band_area [expr {[um [expr {$west_x2 - [$core xMin]}]] * [um [expr {$band_top - [$core yMin]}]]}]
puts [format "INFO  west_band_density      %.1f%% of %.0f um2 below the macro row, west third, without taps and fill" \
  [expr {100.0 * $west_area / $band_area}] $band_area]

if {$failures} {
  puts "check_final: $failures checks failed"
  exit 1
}
puts "check_final: all checks passed"
