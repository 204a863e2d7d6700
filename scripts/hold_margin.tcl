# Hold degradation from a stage to sign-off
# Usage: [HOLD_STAGE=cts|groute|eco] [HOLD_STAGE_DB=db] [HOLD_FINAL_DB=db] [HOLD_SPEF_DIR=dir]
#   [HOLD_OUT=dir] [HOLD_NEAR=ps] [HOLD_BAD=1] openroad -no_init -no_splash -exit -threads N scripts/hold_margin.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc step {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
  flush stdout
}

set stage [env_or HOLD_STAGE cts]
set stage_files {cts cts.odb groute groute.odb eco routed.odb}
if {![dict exists $stage_files $stage]} {
  error "hold_margin: HOLD_STAGE must be cts, groute or eco, not $stage"
}
set final_db [env_or HOLD_FINAL_DB build/flow/jxl_bsd/final.odb]
set stage_db [env_or HOLD_STAGE_DB [file dirname $final_db]/[dict get $stage_files $stage]]
set spef_dir [env_or HOLD_SPEF_DIR build/signoff/jxl_bsd/parasitics]
set out_dir [file normalize [env_or HOLD_OUT build/flow/jxl_bsd/reports/hold_margin_$stage]]
set near [env_or HOLD_NEAR 50]
set part [env_or HOLD_PART ""]

# Write {endpoint slack} of every hold check at one corner, the worst path
# of each endpoint
proc write_slacks {file args} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set channel [open $file w]
  dict for {pin slack} $slacks {
    puts $channel [list $pin $slack]
  }
  close $channel
  step "hold_margin: [dict size $slacks] endpoints in $file"
}

proc read_pairs {file} {
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set found [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $found
}

# Stage session: the stage's database (cts.odb, groute.odb or routed.odb
# unless HOLD_STAGE_DB names another) timed as the stage times it, both
# corners in one session. HOLD_STAGE_DB=final.odb times one netlist both
# ways, which measures the estimate alone.
if {$part eq "stage"} {
  set ::env(FLOW_OUT) $out_dir
  source flow/stages/timing.tcl
  read_db $stage_db
  set block [ord::get_db_block]
  read_constraints
  switch $stage {
    cts {
      estimate_parasitics -placement
    }
    groute {
      set_global_routing_layer_adjustment M2-M7 0.25
      set_global_routing_layer_adjustment M2 0.40
      global_route -congestion_iterations 50
      estimate_parasitics -global_routing
    }
    eco {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $out_dir/stage.spef
      foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/stage.spef
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  step "hold_margin: $stage_db timed as the $stage stage times it"
  write_slacks $out_dir/stage_SS.txt -corner slow
  write_slacks $out_dir/stage_FF.txt -corner fast

  # Cells and masters, to find what later stages changed
  set channel [open $out_dir/stage_cells.txt w]
  foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $channel
  exit
}

# Sign-off session: one corner, the final database and the sign-off's SPEF
if {$part eq "final"} {
  set corner [env_or HOLD_CORNER SS]
  set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_db $final_db
  set block [ord::get_db_block]
  # HOLD_BAD=1 reads a copy of the SPEF without the first clock net, so that
  # the check of the annotation below must fail
  set spef $spef_dir/$corner.spef
  if {[env_or HOLD_BAD 0] eq "1"} {
    set input [open $spef]
    set spef $out_dir/bad_$corner.spef
    set output [open $spef w]
    set victim ""
    set state keep
    while {[gets $input line] >= 0} {
      if {$victim eq "" && [regexp {^(\*[0-9]+) clknet} $line -> index]} {
        set victim [lindex $line 1]
      }
      if {$state eq "keep" && $victim ne "" && [lindex $line 0] eq "*D_NET" && [lindex $line 1] eq $index} {
        set state skip
      }
      if {$state ne "skip"} {
        puts $output $line
      } elseif {[string match "\*END*" $line]} {
        set state done
      }
    }
    close $input
    close $output
    if {$state ne "done"} {
      error "hold_margin: no clock net found to leave out of $spef"
    }
    step "hold_margin: $victim left out of $spef on purpose"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc flow/constraints/jxl_bsd_func.sdc
  set_propagated_clock [all_clocks]
  step "hold_margin: $final_db with $spef"

  # Every driver with a timing check in its fanout must have parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set missing {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend missing $name
    } elseif {[lsearch -exact -not -all -inline [lmap end [get_fanout -from $pin -endpoints_only -flat] {get_full_name $end}] $name] ne ""} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "hold_margin: [llength $missing] drivers ahead of a timing check have no parasitics, for example [lindex $missing 0]"
  }
  write_slacks $out_dir/final_$corner.txt

  # Endpoints behind a cell that is new or of another master since the stage
  set before [read_pairs $out_dir/stage_cells.txt]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst findITerm Y] eq "NULL" && [$inst findITerm QN] eq "NULL"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set behind {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        dict set behind [get_full_name $end] 1
      }
    }
  }
  set channel [open $out_dir/final_changed_$corner.txt w]
  foreach pin [dict keys $behind] {
    puts $channel [list $pin 1]
  }
  close $channel
  step "hold_margin: [llength $changed] cells new or changed since the stage, [dict size $behind] endpoints behind them"
  exit
}

# Main session: the three timing sessions, then the degradation of each
# endpoint's hold slack, the stage's less the sign-off's. Endpoints behind a
# cell that a later stage added or resized are counted apart.
file mkdir $out_dir
foreach file [list $stage_db $final_db $spef_dir/SS.spef $spef_dir/FF.spef] {
  if {![file exists $file]} {
    error "hold_margin: $file not found"
  }
}
set threads [env_or FLOW_THREADS 4]
foreach {name corner} {stage "" final SS final FF} {
  set log $out_dir/$name$corner.log
  step "hold_margin: $name session $corner, log in $log"
  if {[catch {exec env HOLD_PART=$name HOLD_CORNER=$corner HOLD_STAGE=$stage HOLD_STAGE_DB=$stage_db \
                HOLD_FINAL_DB=$final_db HOLD_SPEF_DIR=$spef_dir HOLD_OUT=$out_dir HOLD_BAD=[env_or HOLD_BAD 0] FLOW_THREADS=$threads \
                openroad -no_init -no_splash -exit -threads $threads [info script] > $log 2>@1}]
      || ![file exists $out_dir/$name[expr {$name eq "stage" ? "_FF" : "_$corner"}].txt]} {
    error "hold_margin: the $name session $corner failed, see $log"
  }
}

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, min([llength $sorted] - 1, $index))}]]
}

puts "hold_margin: $stage_db ($stage estimate) against $final_db (SPEF), degradation in ps"
puts [format "%-6s %-24s %7s %8s %8s %8s %8s" corner endpoints count median p95 p99 worst]
foreach corner {FF SS} {
  set stage_slacks [read_pairs $out_dir/stage_$corner.txt]
  set final_slacks [read_pairs $out_dir/final_$corner.txt]
  set changed [read_pairs $out_dir/final_changed_$corner.txt]
  set groups {}
  set common 0
  dict for {pin slack} $stage_slacks {
    if {![dict exists $final_slacks $pin]} continue
    incr common
    set drift [expr {$slack - [dict get $final_slacks $pin]}]
    set kind [expr {[dict exists $changed $pin] ? "changed" : "kept"}]
    dict lappend groups "$kind, all" $drift
    if {$slack < $near} {
      dict lappend groups "$kind, under $near ps" $drift
    }
  }
  if {$common < 0.95 * [dict size $stage_slacks]} {
    error "hold_margin: only $common of [dict size $stage_slacks] endpoints of the stage are timed at sign-off at $corner"
  }
  foreach label [list "kept, all" "kept, under $near ps" "changed, all" "changed, under $near ps"] {
    if {![dict exists $groups $label]} continue
    set sorted [lsort -real [dict get $groups $label]]
    puts [format "%-6s %-24s %7d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $sorted] \
      [percentile $sorted 0.5] [percentile $sorted 0.95] [percentile $sorted 0.99] [lindex $sorted end]]
  }
}
