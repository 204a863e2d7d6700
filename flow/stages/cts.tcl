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

# Constraints again with the tree built: the port budgets now count from
# the tree's mean arrival at the registers
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage cts_before_repair

step "cts: repairing setup and hold"
repair_design
repair_both
join_regfile_group
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_stage cts
report_clock_min_period

write_db $out/cts.odb
step "cts: wrote $out/cts.odb"
