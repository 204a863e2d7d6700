# Merge loop timing report
# Usage: [LOOP_DB=placed.odb] [LOOP_SPEF=file] [LOOP_CORNER=SS] openroad -no_init -no_splash -exit scripts/merge_loop.tcl

source [file join [file dirname [info script]] check_procs.tcl]

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set db_file [env_or LOOP_DB build/flow/jxl_bsd/placed.odb]
set spef [env_or LOOP_SPEF ""]
set corner [string toupper [env_or LOOP_CORNER SS]]

# Load the corner's Liberty
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $db_file
set block [ord::get_db_block]

# Take the SPEF, else extract routed wires, else estimate from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Propagate the clock once a tree drives the flops
set tree 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc flow/constraints/jxl_bsd_func.sdc
set_case_analysis 0 [get_ports scan_en]
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "merge_loop: $db_file, corner $corner, parasitics: $parasitics, clock [expr {$tree ? "propagated" : "ideal"}]"

# Find the merge register
set loop_pins [get_pins -quiet {u_merge.merge_result*/D}]
set loop_clocks [get_pins -quiet {u_merge.merge_result*/CLK}]
if {[llength $loop_pins] != 20 || [llength $loop_clocks] != 20} {
  error "merge_loop: expected 20 merge register bits, found [llength $loop_pins] D and [llength $loop_clocks] CLK pins"
}

# Report the loop and the paths into the win flags
report_checks -from $loop_clocks -to $loop_pins -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
set flag_pins [get_pins -quiet {u_merge.tall_taken*/D u_merge.tall_win*/D u_merge.wide_win*/D u_merge.square_win*/D}]
if {[llength $flag_pins] == 0} {
  error "merge_loop: no win flag found"
}
report_checks -from $loop_clocks -to $flag_pins -path_delay max -format end -group_path_count 5 -digits 1
set worst [sta::worst_slack_cmd max]
set paths [find_timing_paths -from $loop_clocks -to $loop_pins -path_delay max]
if {[llength $paths] == 0} {
  error "merge_loop: no path from the merge register back to itself"
}
set slack [get_property [lindex $paths 0] slack]
puts [format "merge_loop: loop slack %.1f ps at %s, block worst slack %.1f ps" \
  $slack $corner [expr {$worst * 1e12}]]
