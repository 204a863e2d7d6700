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

# Repair slew and capacitance, then both modes, on the extracted parasitics
step "eco: repairing setup and hold"
global_route -start_incremental
repair_design
repair_both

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

# Reroute the whole block on new guides. An incremental global route in a
# new session guides every net afresh, so the old wires no longer follow
# their guides and the detailed router breaks on them (checkConnectivity).
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
step "eco: [llength $changed] cells changed, every signal wire removed for the reroute"
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out/eco_failed.odb
  error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.rpt

# Timing after the reroute
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
report_stage eco

write_db $out/eco.odb
step "eco: wrote $out/eco.odb"
