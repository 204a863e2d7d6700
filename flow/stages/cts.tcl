# jxl_bsd clock trees
#
# The clk tree grows from the clk pin at the centre of the south edge; the
# pclk tree stays local to the APB bridge by the south edge. The tree
# builder would put the six macros on a macro tree of their own, clocked
# well before the flops around them, so their clock pins are taken off
# before the tree is built and each gets afterwards a leaf buffer of its own
# beside the leaf of the nearest free-running flop. The SDC is then read again with the tree
# built, so that the port budgets follow the tree's mean arrival, and setup
# and hold are repaired at the slow and fast corners together.

source flow/stages/timing.tcl
read_db $out/scanned.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# Take the macros' clock pins off the clock net
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "cts: [$inst getName] clk pin is not on the clk net"
  }
  $pin disconnect
  lappend macros $inst
}
step "cts: [llength $macros] macro clock pins taken off the tree"

# Clock wires on M5 and above, estimated with M5's resistance. Leaf
# clusters stay small so that the clock-pin slew stays low at every corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Give each macro a leaf buffer of its own, driven from the net that feeds
# the leaf buffer of the nearest flop that sits directly on a clk tree
# buffer (not behind a clock gate). The macro's clock pin (25 fF) is then
# at the same depth as the flops around it and loads no flop leaf: hung on a
# flop leaf itself, two macros on one leaf took its clock-pin slew at TT to
# 86 ps (sign-off run route-3).
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach macro $macros {
  set pin [$macro findITerm clk]
  set pin_box [$pin getBBox]
  set mx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set my [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer found for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_${index}_clk"]
  set net [odb::dbNet_create $block "clknet_macro_${index}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, west of the macro's halo; legalized below
  $buffer setLocation [expr {$mx - 4 * $dbu}] [expr {$my - $my % 270}]
  $buffer setPlacementStatus PLACED
  step [format "cts: %s on its own leaf buffer, fed from %s (the leaf of a flop %.1f um away)" \
    [$macro getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
join_regfile_group
detailed_placement

# Reorder each scan chain by clock net, now that the leaf buffers and clock
# gates exist. Stitched by location, half the links joined flops on two
# clock nets, and the hold repair delayed most of those (run record "Hold
# repair at the clock tree"). Each chain keeps its flops, its ends and its
# synchronizer pairs. The flops of one clock net follow one another, nearest
# first, each net is followed by the net with the nearest flop, and the net
# of the last flop goes last.
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Scan inputs and ends that a link net reaches, directly or through the
# buffers that the scan stage's repair put on long links
proc link_loads {net out_buffer} {
  set flops {}
  set ends 0
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[$inst getName] eq [$out_buffer getName]} {
        incr ends
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers [$inst getName]
          lappend nets $output
        }
      }
    }
  }
  list $flops $ends $buffers
}

proc trace_chain {block index} {
  set in_buffer [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "cts: scan chain $index has no scan_in or scan_out buffer"
  }
  set chain {}
  set net [[$in_buffer findITerm Y] getNet]
  while 1 {
    lassign [link_loads $net $out_buffer] next ends buffers
    lappend ::link_buffers {*}$buffers
    if {$ends == 1 && [llength $next] == 0} break
    if {[llength $next] != 1 || $ends || [llength $chain] > 2000} {
      error "cts: scan chain $index forks or breaks after [llength $chain] flops on [$net getName]"
    }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "cts: [[lindex $chain end] getName] ends scan chain $index without a net"
    }
  }
  return $chain
}

proc nearest_first {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [[lindex $units $i 0] getLocation] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set units [lreplace $units $best $best]
    lassign [[lindex $unit end] getLocation] x y
  }
  return $ordered
}

proc count_crossings {chain} {
  set count 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[clock_net [lindex $chain $i-1]] ne [clock_net [lindex $chain $i]]} {
      incr count
    }
  }
  return $count
}

set pclk_chain 8
set link_buffers {}
set chain_count 0
while {[$block findInst scan_in_buffer_$chain_count] ne "NULL"} {
  incr chain_count
}
set report [open $out/reports/scan_chains.txt w]
puts $report "# Scan chains of jxl_bsd, written by flow/stages/cts.tcl"
puts $report "# chain INDEX CLOCK LENGTH, then one flop a line from scan_in to scan_out"
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [trace_chain $block $c]

  # Group the flops by clock net, a synchronizer's first stage with its second
  set groups {}
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set unit [list [lindex $chain $i]]
    if {[string match "*sync.first_stage*" [[lindex $chain $i] getName]]} {
      incr i
      lappend unit [lindex $chain $i]
    }
    dict lappend groups [clock_net [lindex $unit end]] $unit
  }
  set first_unit [lindex [dict values $groups] 0 0]
  set last_net [clock_net [lindex $chain end]]
  set last_unit [lindex [dict get $groups $last_net] end]
  set net_count [dict size $groups]

  # Walk the flops of each net nearest first, then go on to the net with
  # the nearest flop
  set order {}
  lassign [[lindex $first_unit 0] getLocation] x y
  set net [clock_net [lindex $first_unit end]]
  while {[dict size $groups]} {
    set units [dict get $groups $net]
    dict unset groups $net
    set head [expr {$first_unit in $units ? [list $first_unit] : {}}]
    set tail [expr {$net eq $last_net && $last_unit ne $first_unit ? [list $last_unit] : {}}]
    set units [lmap unit $units {expr {$unit in [concat $head $tail] ? [continue] : $unit}}]
    foreach unit [concat $head [nearest_first $units $x $y] $tail] {
      lappend order {*}$unit
      lassign [[lindex $unit end] getLocation] x y
    }
    set best_distance -1
    dict for {other units} $groups {
      if {$other eq $last_net && [dict size $groups] > 1} continue
      foreach unit $units {
        lassign [[lindex $unit 0] getLocation] unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set net $other
          set best_distance $distance
        }
      }
    }
  }

  if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $chain {$inst getName}]]} {
    error "cts: scan chain $c lost or doubled flops in reordering"
  }

  # Relink: scan_in buffer, each QN to the next SI, last QN to the scan_out buffer
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  set out_pin [[$block findInst scan_out_buffer_$c] findITerm A]
  $out_pin disconnect
  set previous [[[$block findInst scan_in_buffer_$c] findITerm Y] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_pin connect $previous

  set clock [expr {$c == $pclk_chain ? "pclk" : "clk"}]
  puts $report "chain $c $clock [llength $order]"
  foreach inst $order {
    puts $report [$inst getName]
  }
  step "cts: scan chain $c, [llength $order] flops on $net_count clock nets,\
    [count_crossings $chain] links across two nets before reordering, [count_crossings $order] after"
}
close $report

# Remove link buffers that drive nothing after the relink
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [lsort -unique $link_buffers] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} continue
    set output [[$buffer findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
step "cts: $removed scan link buffers left without loads removed"

# Constraints again with the tree built: the port budgets now count from
# the tree's mean arrival at the registers
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage cts_before_repair

step "cts: repairing setup and hold"
repair_design
repair_both cts
join_regfile_group
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_stage cts
report_clock_min_period

write_db $out/cts.odb
step "cts: wrote $out/cts.odb"
