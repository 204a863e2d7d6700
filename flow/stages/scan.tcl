# jxl_bsd scan stitching
#
# Nine chains by location. Chain 8 holds every pclk flop; chains 0 to 7
# split the clk flops into eight stripes of equal count from west to east.
# Each chain climbs the west half of its stripe and comes back down the east
# half, so that both its ends lie at the south edge, where its pins are put
# afterwards. A synchronizer's first stage always stands right before its
# second stage, so that its output reaches only the second stage and no
# chain ends on it. ASAP7's scan flop has only QN, so every link inverts;
# the chain list records each chain for the scan-shift simulation.

source flow/stages/setup.tcl
read_db $out/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc flow/constraints/jxl_bsd_func.sdc

set max_chain 1200
set core_chains 8
set pclk_chain 8

# Flops by clock domain
set pclk_flops {}
foreach cell [all_registers -clock pclk -edge_triggered] {
  dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set clk_flops {}
foreach cell [all_registers -clock clk -edge_triggered] {
  dict set clk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core {}
set apb {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set name [$inst getName]
  set in_pclk [dict exists $pclk_flops $name]
  set in_clk [dict exists $clk_flops $name]
  if {$in_pclk && $in_clk} {
    error "scan: $name is clocked by both clk and pclk"
  } elseif {$in_pclk} {
    lappend apb $inst
  } elseif {$in_clk} {
    lappend core $inst
  } else {
    error "scan: $name is clocked by neither clk nor pclk"
  }
}
step "scan: [llength $core] clk flops, [llength $apb] pclk flops"
if {[llength $apb] > $max_chain} {
  error "scan: [llength $apb] pclk flops do not fit one chain of $max_chain"
}
if {[llength $core] > $core_chains * $max_chain} {
  error "scan: [llength $core] clk flops do not fit $core_chains chains of $max_chain"
}

# Synchronizer stages: the first stage of each is held back and put right
# before the other flop of its module, its second stage.
set first_stages {}
foreach inst [concat $core $apb] {
  set name [$inst getName]
  if {[regexp {^(.*sync)\.first_stage} $name -> prefix]} {
    dict set first_stages $prefix $inst
  }
}
set second_of {}
foreach inst [concat $core $apb] {
  set name [$inst getName]
  if {[regexp {^(.*sync)\.} $name -> prefix] && [dict exists $first_stages $prefix]
      && ![string match "*.first_stage*" $name]} {
    if {[dict exists $second_of $name]} {
      error "scan: synchronizer $prefix has more than two flops"
    }
    dict set second_of $name [dict get $first_stages $prefix]
  }
}
if {[dict size $second_of] != [dict size $first_stages]} {
  error "scan: [dict size $first_stages] synchronizer first stages but [dict size $second_of] second stages"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bins of eight rows, bottom to top (or top to bottom),
# alternating west to east and east to west from bin to bin.
proc snake {insts upward} {
  set bin [expr {8 * 270}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $bin}]
    if {!$upward} {
      set row [expr {1000 - $row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Up the west half, down the east half
proc u_turn {insts} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [centre $inst] 0] [$inst getName] $inst]
  }
  set by_x [lsort -integer -index 0 [lsort -index 1 $by_x]]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 2]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 2]
  }
  concat [snake $west 1] [snake $east 0]
}

# Put each first stage right before its second stage
proc with_first_stages {ordered second_of first_stages} {
  set held {}
  dict for {prefix inst} $first_stages {
    dict set held [$inst getName] 1
  }
  set chain {}
  foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $held $name]} continue
    if {[dict exists $second_of $name]} {
      lappend chain [dict get $second_of $name]
    }
    lappend chain $inst
  }
  return $chain
}

# Stripes of equal count from west to east
set core_sorted {}
foreach inst $core {
  lappend core_sorted [list [lindex [centre $inst] 0] [$inst getName] $inst]
}
set core_sorted [lsort -integer -index 0 [lsort -index 1 $core_sorted]]
set chains {}
set count [llength $core_sorted]
for {set c 0} {$c < $core_chains} {incr c} {
  set first [expr {$c * $count / $core_chains}]
  set last [expr {($c + 1) * $count / $core_chains - 1}]
  set members {}
  foreach item [lrange $core_sorted $first $last] {
    lappend members [lindex $item 2]
  }
  lappend chains [with_first_stages [u_turn $members] $second_of $first_stages]
}
lappend chains [with_first_stages [u_turn $apb] $second_of $first_stages]

# Every flop in exactly one chain, none over the limit
set seen {}
foreach chain $chains {
  if {[llength $chain] > $max_chain} {
    error "scan: a chain of [llength $chain] flops, over $max_chain"
  }
  foreach inst $chain {
    if {[dict exists $seen [$inst getName]]} {
      error "scan: [$inst getName] stands in two chains"
    }
    dict set seen [$inst getName] 1
  }
}
if {[dict size $seen] != [llength $core] + [llength $apb]} {
  error "scan: [dict size $seen] flops in chains of [expr {[llength $core] + [llength $apb]}]"
}

# Pins: each chain's scan_in and scan_out on the south edge below its first
# and last flop, on a free M5 track at least 1 um from any other pin.
set m5 [[ord::get_db_tech] findLayer M5]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set track_grid [$block findTrackGrid $m5]
set m5_tracks [$track_grid getGridX]
set die_x [[$block getDieArea] xMax]
proc free_track {target} {
  global taken m5_tracks dbu die_x
  set best ""
  foreach x $m5_tracks {
    if {$x < 5 * $dbu || $x > $die_x - 5 * $dbu} continue
    set clear 1
    foreach other $taken {
      if {abs($other - $x) < $dbu} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "scan: no free M5 track on the south edge near $target"
  }
  lappend taken $best
  return $best
}
proc move_pin {name x} {
  global block dbu
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$x - $w / 2}] 0 [expr {$x - $w / 2 + $w}] $h
  $bpin setPlacementStatus FIRM
}

# Stitch: scan_in -> buffer -> first SI, each QN -> next SI, last QN ->
# buffer -> scan_out. The scan inputs' tie cells go once they drive nothing.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $out/reports/scan_chains.txt w]
puts $report "# Scan chains of jxl_bsd, written by flow/stages/scan.tcl"
puts $report "# chain INDEX CLOCK LENGTH, then one flop a line from scan_in to scan_out"
set old_ties {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  set chain [lindex $chains $c]
  set clock [expr {$c == $pclk_chain ? "pclk" : "clk"}]
  puts $report "chain $c $clock [llength $chain]"
  set in_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$c\]"]
  set out_net [$out_bterm getNet]
  # scan_out is tied low in the RTL: remove its driver
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set other 0
      foreach it [$driver getITerms] {
        if {[$it getNet] ne "NULL" && [$it getSigType] ni {POWER GROUND}} {
          incr other
        }
      }
      if {!$other} {
        odb::dbInst_destroy $driver
      }
    }
  }
  lassign [centre [lindex $chain 0]] first_x first_y
  lassign [centre [lindex $chain end]] last_x last_y
  move_pin "scan_in\[$c\]" [free_track $first_x]
  move_pin "scan_out\[$c\]" [free_track $last_x]

  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$c"]
  set link [odb::dbNet_create $block "scan_in_buffered_$c"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $link
  $in_buffer setLocation $first_x [expr {max(0, $first_y - 2 * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  set previous $link
  foreach inst $chain {
    puts $report [$inst getName]
    set si [$inst findITerm SI]
    set tie_net [$si getNet]
    if {$tie_net ne "NULL"} {
      $si disconnect
      dict set old_ties [$tie_net getName] $tie_net
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation $last_x [expr {max(0, $last_y - 2 * $dbu)}]
  $out_buffer setPlacementStatus PLACED
}
close $report

# Tie cells whose scan inputs all moved to the chains
set removed 0
dict for {name net} $old_ties {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
step "scan: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] flops; $removed tie cells removed"
global_connect

# Legalize the new buffers and repair what the chains' nets need
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_design
join_regfile_group
detailed_placement
check_placement

write_db $out/scanned.odb
step "scan: wrote $out/scanned.odb"
