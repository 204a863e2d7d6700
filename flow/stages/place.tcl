# jxl_bsd placement

source flow/stages/setup.tcl
read_db $out/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

step "place: inserting taps"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Swap every flop for its scan twin. The masters differ in pin count, so each
# flop is rebuilt under its own name, with its nets and its fence group.
step "place: swapping flops for scan flops"
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
step "place: $swapped flops swapped, scan enable on [$scan_enable getName]"
global_connect

# Timing setup at the slow corner. Clock wires are estimated on M5, where the
# tree will be routed, instead of the platform's average clock layer.
read_sdc flow/constraints/jxl_bsd_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Limit fanout in the flow only. Without a limit, repair_design splits the
# scan enable and reset nets by slew alone, into chains of 60 and more large
# buffers in series, instead of trees.
set_max_fanout 24 [current_design]

# Place pins from a quick initial placement, then the cells with the pins.
# The target density stays close to the utilization. At 0.60 the field
# buffer's read trees packed into two discs, routing detoured the gates'
# clock tree round them, and one branch came 90 ps late at FF (run record
# "Release 1.1, first full run").
step "place: global placement"
set density 0.55
global_placement -skip_io -skip_nesterov_place -density $density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# Hide the input ports without loads from the placer. OpenSTA gives such a
# port minus its input delay as slack (-4.5 ns on pwdata[31:8]), and the
# placer scales every net's weight from the worst driver slack, so the
# critical nets got almost none. The ports carry no path, and the
# exception is removed again before repair.
set unloaded_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend unloaded_inputs [$bterm getName]
  }
}
step "place: [llength $unloaded_inputs] input ports without loads left out of placement timing"
if {[llength $unloaded_inputs]} {
  set_false_path -from [get_ports $unloaded_inputs]
}
global_placement -density $density -routability_driven -timing_driven
if {[llength $unloaded_inputs]} {
  unset_path_exceptions -from [get_ports $unloaded_inputs]
}

# Give every constant load its own tie cell beside it. Synthesis leaves one
# tie cell of each kind for the whole block, and repair_design leaves
# constant nets alone.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 [get_lib_pins */$tie_pin]
}

# Tie the scan inputs low until the chains are stitched. Each tie cell
# serves at most 16 flops of one 10 um square and sits at their centre.
step "place: tying scan inputs"
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set bin [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set ties 0
dict for {key flops} $bins {
  for {set first 0} {$first < [llength $flops]} {incr first 16} {
    set members [lrange $flops $first [expr {$first + 15}]]
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$ties"]
    set net [odb::dbNet_create $block "scan_tie_net_$ties"]
    [$tie findITerm L] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    incr ties
  }
}
global_connect
step "place: $ties scan tie cells"

# Free the scan enable, which the functional SDC holds at 0, so that its
# tree gets buffered and shift paths get repaired along with the rest. It
# stays held during global placement, which then weighs functional paths
# only.
unset_case_analysis [get_ports scan_en]

step "place: repairing design rules"
estimate_parasitics -placement
repair_design
join_regfile_group
detailed_placement

step "place: repairing setup"
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
repair_design
join_regfile_group
detailed_placement
check_placement
global_connect

write_db $out/placed.odb
step "place: wrote $out/placed.odb"

# Reports, with the scan enable held as in sign-off's functional mode
step "place: writing reports"
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_checks -path_group clk -group_path_count 3 -fields {fanout cap slew} > $reports/place_paths.rpt
report_checks -from [get_pins u_merge.u_regfile/*/CLK] -group_path_count 3 -fields {fanout cap slew} > $reports/place_regfile_paths.rpt
report_checks -to [get_pins u_merge.*/D] -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_merge_endpoints.rpt
report_checks -to [get_pins u_merge.*/D] -fields {fanout cap slew} >> $reports/place_merge_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
