# Clock tree check at one corner
# Usage: CHECK_CORNER=SS|TT|FF [CHECK_DB=final.odb] [CHECK_SPEF=file] [CHECK_BAD=1] openroad -no_init -no_splash -exit scripts/check_clocks.tcl

source [file join [file dirname [info script]] check_procs.tcl]

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set db_file [env_or CHECK_DB build/flow/jxl_bsd/final.odb]
set corner [string toupper [env_or CHECK_CORNER SS]]
set spef [env_or CHECK_SPEF ""]
set bad [expr {[env_or CHECK_BAD 0] eq "1"}]
set spread_limit 30.0
set bad_buffers 8

if {$corner ni {SS TT FF}} {
  error "check_clocks: CHECK_CORNER must be SS, TT or FF, not $corner"
}

# Liberty of the one corner, as flow/stages/setup.tcl reads it. The macro
# has one typical view, which serves every corner.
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
set dbu [$block getDbUnitsPerMicron]

# Parasitics: the SPEF, else extraction of the routed wires, else estimates
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  } elseif {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
proc estimate {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted with rcx_patterns.rules, $unrouted signal nets without wires"
} else {
  estimate
  set parasitics "placement estimates, the database has no routing"
}

set ::clock_tree_built 1
read_sdc flow/constraints/jxl_bsd_func.sdc
set_propagated_clock [all_clocks]
puts "check_clocks: $db_file, corner $corner, func mode, parasitics: $parasitics"

# Times of the STA in seconds, shown in ps
proc ps {seconds} { return [expr {$seconds * 1e12}] }

# {clock {pin seconds}} for every register and macro clock pin
proc sink_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      dict set found $clock $pin [lindex [dict values $corners] 0]
    }
  }
  return $found
}

# Clocked input ports: a data arrival at the port relative to a clock, from
# an input delay. Resets (no input delay), the scan enable (a constant) and
# the clock ports themselves are left out.
proc clocked_inputs {} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set clocked 0
    while {[$paths has_next]} {
      set tag [[$paths next] tag]
      if {[string match "*(clock*" $tag]} continue
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } $tag -> clock] && [sta::find_clock $clock] ne "NULL"} {
        set clocked 1
      }
    }
    $paths finish
    if {$clocked} {
      lappend found $port
    }
  }
  return $found
}

# Port registers by their clock pins: {pin_name {pin kind}}, kind "in",
# "out" or "in out"
proc port_registers {sinks} {
  set clock_pins {}
  dict for {clock pins} $sinks {
    dict for {pin time} $pins {
      dict set clock_pins [sta::get_full_name [$pin instance]] $pin
    }
  }
  set found {}
  foreach pin [get_fanout -from [clocked_inputs] -flat -endpoints_only] {
    set name [sta::get_full_name [$pin instance]]
    if {[get_property $pin lib_pin_name] in {SI SE} || ![dict exists $clock_pins $name]} continue
    dict set found $name [list [dict get $clock_pins $name] in]
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin instance] eq "NULL" || [$pin instance] eq [sta::top_instance]} continue
    set name [sta::get_full_name [$pin instance]]
    if {![dict exists $clock_pins $name]} continue
    if {[dict exists $found $name]} {
      set kind [lindex [dict get $found $name] 1]
      dict set found $name [list [dict get $clock_pins $name] [lsort -unique [concat $kind out]]]
    } else {
      dict set found $name [list [dict get $clock_pins $name] out]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set sinks [sink_arrivals]
set port_regs [port_registers $sinks]

# CHECK_BAD=1: a chain of buffers before the clock pin of the latest clk
# port register, a netlist change in memory
if {$bad} {
  set latest ""
  dict for {name item} $port_regs {
    lassign $item pin kind
    if {![dict exists $sinks clk $pin]} continue
    set time [dict get $sinks clk $pin]
    if {$latest eq "" || $time > $latest_time} {
      set latest $name
      set latest_pin $pin
      set latest_time $time
    }
  }
  lassign [[sta::sta_to_db_inst [$latest_pin instance]] getLocation] x y
  for {set i 0} {$i < $bad_buffers} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $latest_pin \
      -buffer_name check_bad_clock_buffer_$i -net_name check_bad_clock_net_$i -location [list [um $x] [um $y]]
  }
  puts "Damaged on purpose, in memory: $bad_buffers BUFx2_ASAP7_75t_R before $latest/CLK"
  if {$spef eq "" && !$routed} {
    estimate
  }
  set sinks [sink_arrivals]
  set port_regs [port_registers $sinks]
}

# Skew between launch and capture clock pins of each clock, as
# report_clock_skew -setup gives it, less the clock uncertainty: source
# latency, target latency and CRPR. {clock ps}
proc path_skews {} {
  sta::redirect_string_begin
  report_clock_skew -setup -digits 2
  set text [sta::redirect_string_end]
  set found {}
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set sum 0.0
    } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+) (source latency|target latency|CRPR)} $line -> value]} {
      set sum [expr {$sum + $value}]
    } elseif {$clock ne "" && [regexp {setup skew} $line]} {
      dict set found $clock [format %.1f $sum]
      set clock ""
    }
  }
  return $found
}
set skews [path_skews]

foreach clock [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $clock]
  set times [lmap time [dict values $pins] {ps $time}]
  set macros 0
  dict for {pin time} $pins {
    if {[[[$pin instance] cell] name] eq "fakeram_256x128"} {
      incr macros
    }
  }
  set min [tcl::mathfunc::min {*}$times]
  set max [tcl::mathfunc::max {*}$times]
  set all_mean [mean $times]
  info_line ${clock}_insertion [format "%s: min %.1f, mean %.1f, max %.1f ps over %d clock pins (%d macros)" \
    $corner $min $all_mean $max [dict size $pins] $macros]
  info_line ${clock}_skew [format "%s: %.1f ps between the earliest and the latest clock pin; %s ps between launch and capture (report_clock_skew -setup, without the uncertainty)" \
    $corner [expr {$max - $min}] [expr {[dict exists $skews $clock] ? [dict get $skews $clock] : "?"}]]

  set names {}
  set arrivals {}
  set inputs 0
  set outputs 0
  dict for {name item} $port_regs {
    lassign $item pin kind
    if {![dict exists $pins $pin]} continue
    lappend names $name
    lappend arrivals [ps [dict get $pins $pin]]
    if {"in" in $kind} {
      incr inputs
    }
    if {"out" in $kind} {
      incr outputs
    }
  }
  if {![llength $arrivals]} {
    check ${clock}_port_spread 0 "$corner: no port registers found"
    continue
  }
  set port_mean [mean $arrivals]
  set worst 0.0
  set worst_name ""
  set over 0
  foreach name $names time $arrivals {
    set off [expr {abs($time - $port_mean)}]
    if {$off > $spread_limit} {
      incr over
    }
    if {$off >= $worst} {
      set worst $off
      set worst_name $name
      set worst_time $time
    }
  }
  check ${clock}_port_spread [expr {$worst <= $spread_limit}] \
    [format "%s: %d port registers (%d from inputs, %d to outputs), mean %.1f ps (%+.1f ps from the mean of all clock pins), max |arrival - mean| %.1f ps (limit %.0f ps), %d over, worst %s at %.1f ps" \
      $corner [llength $names] $inputs $outputs $port_mean [expr {$port_mean - $all_mean}] $worst $spread_limit $over $worst_name $worst_time]
}
foreach clock [all_clocks] {
  if {![dict exists $sinks [get_name $clock]]} {
    check [get_name $clock]_port_spread 0 "$corner: the clock reaches no register"
  }
}

if {$failures} {
  puts "check_clocks: $failures checks failed at $corner"
  exit 1
}
puts "check_clocks: all checks passed at $corner"
