# jxl_bsd timing ECO on the routed database

source flow/stages/timing.tcl
read_db $out/routed.odb
set block [ord::get_db_block]
read_constraints
set reports $out/reports

# Extract the routed wires with the kit's rules, once for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_before.spef
}
report_stage eco_before

# Note every cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer each input port that still meets logic directly. Sign-off wants a
# buffer behind every port, and the timing repairs keep one only where hold
# needed it (23 APB, reset and ready inputs had none in route-5).
step "eco: buffering input ports"
global_route -start_incremental
detailed_placement
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$buffered -net_name port_buffer_net_$buffered
  incr buffered
}
step "eco: $buffered input ports buffered"

# Repair slew and capacitance, then both modes, on the extracted parasitics
step "eco: repairing setup and hold"
repair_design
repair_both eco

# Hold every unchanged cell in place while the new and resized ones are
# legalized, so that the extracted timing still holds for the rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![$inst isFixed]} {
    lappend changed $inst
  }
}
join_regfile_group
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Guide the changed nets again and drop every signal wire. The detailed
# routing runs in a fresh session (route.tcl on eco_placed.odb): routed in
# this session, after the incremental global route, the router left out its
# minimum-area patches, and sign-off's router check found 21,115 markers on
# the eco-2 database.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

# Check that every net to be routed has guides
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided nets have no route guides"
}
step "eco: [llength $changed] cells changed, every signal wire removed for the reroute"
write_db $out/eco_placed.odb
step "eco: wrote $out/eco_placed.odb"
