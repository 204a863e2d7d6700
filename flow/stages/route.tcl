# jxl_bsd detailed routing

source flow/stages/timing.tcl
# The ECO reroutes its own database with this script
set source [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "groute"}]
set target [expr {[info exists ::env(ROUTE_TARGET)] ? $::env(ROUTE_TARGET) : "routed"}]
read_db $out/$source.odb
set block [ord::get_db_block]
read_constraints
set reports $out/reports

# Route signals on M2 to M7 along the guides
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -output_drc $reports/${target}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
step "route: detailed routing"
detailed_route {*}$route_args

# Repair antennas with diodes, up to three rounds
set round 0
while {[check_antennas -report_file $reports/${target}_antennas_$round.rpt] && $round < 3} {
  incr round
  step "route: antenna round $round"
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/${target}_antennas.rpt

# Stop on any violation or unrouted net
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out/${target}_failed.odb
  error "route: $violations routing violations left, see $reports/${target}_drc.rpt"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  write_db $out/${target}_failed.odb
  error "route: $unrouted nets left unrouted"
}
global_connect
write_db $out/$target.odb
step "route: wrote $out/$target.odb"
