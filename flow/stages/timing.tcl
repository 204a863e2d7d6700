# Timing set-up after the clock tree

set ::env(FLOW_CORNERS) "slow fast"
source flow/stages/setup.tcl

proc read_constraints {} {
  global platform
  set ::clock_tree_built 1
  read_sdc flow/constraints/jxl_bsd_func.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
  # Flow-only fanout limit, as at placement
  set_max_fanout 24 [current_design]
  unset_case_analysis [get_ports scan_en]
}

# Setup at the slow corner and hold at the fast one, with margins that
# cover the gap to extracted parasitics. Route-3 lost 18 ps of setup on the
# register-file clock-gate enables from global route to sign-off, so setup
# keeps 20.
set setup_margin 20

# Hold margins by stage, from the hold degradation at FF between the stage's
# own estimate and the sign-off's SPEF on release 1.0, over the endpoints
# under 50 ps (scripts/hold_margin.tcl). The 99th percentile was 4.0 ps from
# the clock tree (4.5 with the final netlist on both sides) and 5.2 ps from
# global route, and the later repairs take the rest. The ECO repairs last,
# so its margin covers the worst, 5.4 ps from its own extraction.
set hold_margins {cts 5 groute 6 eco 6}

# Repair each mode with scan_en held as sign-off holds it. With scan_en
# left free, the scan-in hold checks of the register file, which stay
# timed in functional mode, were left 44 ps short at the fast corner.
proc repair_both {stage} {
  global setup_margin hold_margins
  set hold_margin [dict get $hold_margins $stage]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
  unset_case_analysis [get_ports scan_en]
  if {[isolate_scan_in_hold $hold_margin] > 0} {
    foreach mode {0 1} {
      set_case_analysis $mode [get_ports scan_en]
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
      unset_case_analysis [get_ports scan_en]
    }
  }
}

# The hold repair delays no net whose driver is short of setup slack. A
# register-file flop's QN feeds the read logic, which is setup-critical,
# and the next flop's SI, so the scan-in hold misses between clock-gate
# branches stayed (-43.8 ps at global route in route-3, RSZ-0064). A
# buffer at each such SI pin gives the scan path a net of its own, which
# the hold repair can then delay. Returns the number of pins buffered.
proc isolate_scan_in_hold {hold_margin} {
  set master BUFx2_ASAP7_75t_R
  # Collect the pins in both modes first: each buffer inserted would make
  # the next slack query retime the design
  set short {}
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports scan_en]
    foreach pin [get_pins -hierarchical */SI] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} continue
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net]] <= 2} continue
      dict set short [get_full_name $pin] [get_full_name $net]
    }
    unset_case_analysis [get_ports scan_en]
  }
  set count 0
  dict for {pin net} $short {
    insert_buffer -buffer_cell $master -net $net -load_pins [list $pin] \
      -buffer_name scan_isolate_$count -net_name scan_isolate_net_$count
    incr count
  }
  step "$count scan-in pins short of hold got a net of their own"
  return $count
}

# Slack of each corner and mode, with the scan enable held as in sign-off
proc report_stage {stage} {
  global out
  set reports $out/reports
  file mkdir $reports
  set file [open $reports/${stage}_slack.rpt w]
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports scan_en]
    foreach corner {slow fast} {
      puts $file [format "scan_en=%d %s setup %.1f ps hold %.1f ps" $mode $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  puts $file [format "scan_en=0 tns %.1f ps" [sta::total_negative_slack -max]]
  # Worst rising slew at a register's clock pin, over both corners. Sign-off
  # bounds it at 60 ps at TT. Gates driving their flops directly (run clean-5)
  # and the register file's leaf nets in a crowded fence (run clean-6) were
  # over it, and the stages did not show it.
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $file [format "clock-pin slew %.1f ps at %s, %d pins over 60 ps" $worst_slew $worst_pin $over]
  close $file
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  unset_case_analysis [get_ports scan_en]
  step "$stage: [exec cat $reports/${stage}_slack.rpt]"
}
