# Hold buffers by endpoint class
# Usage: make report-hold [HOLD_DB=final] [HOLD_PATHS=N] [HOLD_MAX=N], make report-hold-bad, make check-hold

source flow/stages/timing.tcl

set stage [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "cts"}]
if {$stage ni {cts final}} {
  error "hold_buffers: HOLD_DB must be cts or final, not $stage"
}
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/$stage.odb"}]
set bad [expr {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "1"}]
set path_count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 0}]
if {![file exists $db_file]} {
  error "hold_buffers: $db_file not found"
}
read_db $db_file
set block [ord::get_db_block]

# Check the stage: the clock-tree database has a tree but neither fill nor
# signal wires, the final one has all three
set tree 0
set fill 0
foreach inst [$block getInsts] {
  incr tree [string match clkbuf_* [$inst getName]]
  incr fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set expected [expr {$stage eq "cts" ? !$fill && !$routed : $fill && $routed}]
if {!$tree || !$expected} {
  error "hold_buffers: $db_file is not a $stage database ($tree clock buffers, $fill fill cells, $routed routed nets)"
}

read_constraints
estimate_parasitics -placement
step "hold_buffers: $db_file"

# The hold repair names its buffers holdN, with the path of the kept
# register file in front of those it places inside that module
set hold {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "hold_buffers: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  dict set hold [$inst getName] $inst
}
if {![dict size $hold]} {
  error "hold_buffers: no hold buffer in $db_file"
}
step "hold_buffers: [dict size $hold] hold buffers"

# Break one chain in memory, so that the walk below must fail
if {$bad} {
  set victim [lindex [dict values $hold] 0]
  foreach iterm [[[$victim findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  step "hold_buffers: [$victim getName] cut from its loads on purpose"
}

proc is_hold {inst} {
  global hold
  dict exists $hold [$inst getName]
}

# Endpoints below a hold buffer, through further hold buffers
proc sinks_below {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "hold_buffers: [$inst getName] drives no net"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend found {*}[sinks_below $load]
    } else {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found "port:[$bterm getName]"
  }
  if {![llength $found]} {
    error "hold_buffers: [$inst getName] reaches no endpoint"
  }
  return $found
}

# Head of each chain: the hold buffer whose driver is not one
proc chain_head {inst} {
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} {
      return $inst
    }
    set inst $driver
  }
}

# Class of one endpoint from its pin and the startpoint of its worst
# hold path: scan input, input port, functional data, macro input or output
# port
set endpoint_class {}
set checked {}
proc classify {sink} {
  global endpoint_class checked
  if {[dict exists $endpoint_class $sink]} {
    return [dict get $endpoint_class $sink]
  }
  if {[string match port:* $sink]} {
    set class output_port
  } else {
    set pin [get_pins -quiet $sink]
    if {![llength $pin]} {
      error "hold_buffers: no pin $sink in the timing graph"
    }
    # Search through a gate input, which ends no path, and to a timing check
    set master [[[ord::get_db_block] findInst [regsub {/[^/]+$} $sink {}]] getMaster]
    set side [expr {[$master isSequential] || [$master isBlock] ? "-to" : "-through"}]
    set path [lindex [find_timing_paths $side $pin -path_delay min] 0]
    if {$side eq "-to"} {
      dict set checked $sink $pin
    }
    set from_port 0
    if {$path ne ""} {
      set from_port [[get_property $path startpoint] is_top_level_port]
    }
    if {$from_port} {
      set class input_port
    } elseif {[regexp {/SI$} $sink]} {
      set class scan_input
    } elseif {[$master isBlock]} {
      set class macro_input
    } else {
      set class functional_data
    }
  }
  dict set endpoint_class $sink $class
  return $class
}

# Count buffers by the class of what they feed
set_case_analysis 0 [get_ports scan_en]
set classes {scan_input input_port functional_data macro_input output_port mixed}
set buffers [dict create {*}[concat {*}[lmap class $classes {list $class 0}]]]
set mixed_kinds {}
set heads {}
set done 0
dict for {name inst} $hold {
  set seen {}
  foreach sink [lsort -unique [sinks_below $inst]] {
    dict set seen [classify $sink] 1
  }
  set class [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : "mixed"}]
  dict incr buffers $class
  if {$class eq "mixed"} {
    dict incr mixed_kinds [join [lsort [dict keys $seen]] +]
  }
  dict set heads [[chain_head $inst] getName] 1
  incr done
  if {$done % 1000 == 0} {
    step "hold_buffers: $done buffers classified"
  }
}
set endpoints [dict create {*}[concat {*}[lmap class $classes {list $class 0}]]]
dict for {sink class} $endpoint_class {
  dict incr endpoints $class
}

# Scan links behind a hold buffer: launch and capture flop on one clock net or two
proc clock_net {inst} {
  set pin [$inst findITerm CLK]
  expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}
}
set same_leaf 0
set other_leaf 0
dict for {name unused} $heads {
  set head [$block findInst $name]
  set source ""
  foreach iterm [[[$head findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || [$source findITerm SI] eq "NULL"} continue
  foreach sink [lsort -unique [sinks_below $head]] {
    if {![regexp {^(.*)/SI$} $sink -> flop]} continue
    if {[clock_net $source] eq [clock_net [$block findInst $flop]]} {
      incr same_leaf
    } else {
      incr other_leaf
    }
  }
}

puts [format "%-16s %8s %10s" class buffers pins]
foreach class $classes {
  puts [format "%-16s %8d %10d" $class [dict get $buffers $class] [dict get $endpoints $class]]
}
puts [format "%-16s %8d %10d" total [dict size $hold] [dict size $endpoint_class]]
dict for {kinds count} $mixed_kinds {
  puts "mixed $kinds: $count"
}
puts "chains: [dict size $heads]"
puts "scan links behind hold buffers: $same_leaf on one clock net, $other_leaf across two"

# Hold the count to the release target where one is given
if {[info exists ::env(HOLD_MAX)] && $::env(HOLD_MAX) ne ""} {
  if {[dict size $hold] > $::env(HOLD_MAX)} {
    error "hold_buffers: [dict size $hold] hold buffers in the $stage database, more than $::env(HOLD_MAX)"
  }
  puts "hold_buffers: [dict size $hold] hold buffers in the $stage database, at most $::env(HOLD_MAX)"
}

# Worst hold paths to the timing checks of each class with the hold buffers
# taken out again, in both modes, with the clock paths expanded
if {$path_count > 0} {
  set by_class {}
  dict for {sink class} $endpoint_class {
    if {![dict exists $by_class $class]} {
      dict set by_class $class {}
    }
    if {[dict exists $checked $sink]} {
      dict lappend by_class $class [dict get $checked $sink]
    }
  }
  # Name the buffers: remove_buffers without arguments takes out every buffer
  if {[dict size $hold]} {
    remove_buffers {*}[dict keys $hold]
  }
  estimate_parasitics -placement
  foreach class [dict keys $by_class] {
    set file "$out/reports/[expr {$stage eq "cts" ? "" : "${stage}_"}]hold_${class}_paths.rpt"
    if {![llength [dict get $by_class $class]]} {
      step "hold_buffers: no $class pin ends a timing path, so no paths are reported for it"
      continue
    }
    set pins [dict get $by_class $class]
    foreach mode {0 1} {
      unset_case_analysis [get_ports scan_en]
      set_case_analysis $mode [get_ports scan_en]
      set channel [open $file [expr {$mode ? "a" : "w"}]]
      puts $channel "scan_en=$mode"
      close $channel
      report_checks -path_delay min -to $pins -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} >> $file
    }
    step "hold_buffers: $class paths in $file"
  }
}
