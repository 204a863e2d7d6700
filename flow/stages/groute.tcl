# jxl_bsd global routing
#
# Signals on M2 to M7 and clocks on M4 to M7, as set at the floorplan. The
# stage fails on any overflow, after writing the congestion report. Setup
# and hold are repaired again on global-route parasitics at both corners,
# and antennas are repaired on the guides.

source flow/stages/timing.tcl
read_db $out/cts.odb
set block [ord::get_db_block]
read_constraints

# Every routing layer keeps a quarter of its tracks free for the detailed
# router and M2 keeps 40%, for the pin access under the M1 and M2 rails.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.40
set reports $out/reports
file mkdir $reports

# global_route stops with an error on any overflow, after writing the
# congestion report; the database is kept for the congestion map.
proc route_or_fail {report args} {
  global out
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report {*}$args} message]} {
    write_db $out/groute_failed.odb
    error "groute: $message; congestion in $report, database in $out/groute_failed.odb"
  }
}

step "groute: routing"
pin_access
route_or_fail $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute_before_repair

step "groute: repairing on global-route parasitics"
repair_design
global_route -start_incremental
join_regfile_group
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_both groute
global_route -start_incremental
join_regfile_group
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair_timing.rpt

# Slew again on the rerouted nets. In route-3 the register-file outputs
# that the router had taken round a congested ring kept 327 slew misses
# after the first pass.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
join_regfile_group
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair_slew.rpt

step "groute: repairing antennas"
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $reports/groute_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_stage groute
write_guides $out/route.guide
write_db $out/groute.odb
step "groute: wrote $out/groute.odb"
