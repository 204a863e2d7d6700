# Tile-buffer macro path slacks

set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set temp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set bad [expr {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD)}]
set scratch {}

# Stop at the first failure that leaves nothing to measure
proc stop {text} {
  global scratch
  puts "macro_paths: FAIL $text"
  file delete {*}$scratch
  exit 1
}

# Setup is measured at SS and hold at FF, one corner a session, because
# with several corners loaded the worst path of each side mixes them
set sides {SS {max setup late} FF {min hold early}}
if {![dict exists $sides $corner]} {
  stop "corner $corner is neither SS nor FF"
}
lassign [dict get $sides $corner] side check lateness

# Check every input before reading any
set netlist $views/jxl_bsd.v
set spef $views/jxl_bsd.spef
set sdc $views/jxl_bsd_func.sdc
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set sequential {}
foreach vt {LVT RVT SLVT} {
  lappend sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_library $platform/lib/NLDM/fakeram_256x128.lib
foreach file [list {*}$libraries {*}$sequential $macro_library $netlist $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty: $file"
  }
}

# Take the macro's derate from the constraints, to compare later with the
# derate in effect on its read arc. A derate whose library cell is not
# found is dropped with only a warning.
set channel [open $sdc]
set text [read $channel]
close $channel
set pattern "set_timing_derate -cell_delay -$lateness (\\S+) \\\[get_lib_cells \\{\\S*fakeram_256x128\\}\\\]"
if {![regexp $pattern $text -> expected]} {
  stop "no $lateness cell-delay derate on fakeram_256x128 in $sdc"
}

# Take the clock off its port in a copy of the constraints for the -bad
# target. The copy still reads without error, and every macro pin is left
# without a clock.
if {$bad} {
  if {![regsub {(create_clock -name clk [^\n\[]*)\[get_ports \{clk\}\]} $text {\1} text]} {
    stop "no clock clk to damage in $sdc"
  }
  set sdc [file join $temp macro_paths_bad_[pid].sdc]
  lappend scratch $sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "macro_paths: clock clk taken off its port in a copy of the constraints"
}

# Read the kit's cells as the hand-off constraints check does. Its SEQ
# libraries are read from copies without the clock gate's when condition,
# as sign-off reads them.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
set condition {when : "(ENA) + (!ENA * SE)";}
foreach library $sequential {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set stripped [string map [list $condition ""] $text]
  if {[string length $stripped] == [string length $text]} {
    stop "no clock-gate condition to remove in $library"
  }
  set copy [file join $temp macro_paths_[pid]_[file tail $library]]
  lappend scratch $copy
  set channel [open $copy w]
  puts -nonewline $channel $stripped
  close $channel
  read_liberty $copy
}

# Read the macro's typical view, the netlist, SPEF and func constraints.
# The constraints carry the macro's own cell-delay derate.
read_liberty $macro_library
read_verilog $netlist
link_design jxl_bsd
read_spef $spef
read_sdc $sdc
puts "macro_paths: $corner libraries, netlist, SPEF and [file tail $sdc] read"

# Find the macros and sort their pins
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128" *]
if {![llength $macros]} {
  stop "no fakeram_256x128 macro in $netlist"
}
set clock_pins {}
set input_pins {}
set output_pins {}
foreach pin [get_pins -of_objects $macros] {
  if {[get_property $pin is_register_clock]} {
    lappend clock_pins $pin
  } elseif {[get_property $pin direction] eq "input"} {
    lappend input_pins $pin
  } else {
    lappend output_pins $pin
  }
}
set pin_count [expr {[llength $clock_pins] + [llength $input_pins] + [llength $output_pins]}]
puts "macro_paths: [llength $macros] macros, $pin_count pins"

# List the pins without a clock, or without a check on this corner's side
set unconstrained {}
foreach pin $clock_pins {
  if {![llength [get_property $pin clocks]]} {
    lappend unconstrained "[get_full_name $pin] (no clock)"
  }
}
foreach pin [concat $input_pins $output_pins] {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend unconstrained "[get_full_name $pin] (slack $slack)"
  }
}
foreach item [lrange $unconstrained 0 9] {
  puts "macro_paths: unconstrained $item"
}
if {[llength $unconstrained] > 10} {
  puts "macro_paths: [expr {[llength $unconstrained] - 10}] more unconstrained pins"
}

# Worst path of each direction, in a fixed format. The path groups are
# searched together and the lowest slack kept. Copy out the figures before
# the next search, because it frees the paths of this one.
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}
set paths [dict create \
  into [worst_path -to $input_pins -path_delay $side] \
  out [worst_path -from $clock_pins -path_delay $side]]
set missing {}
dict for {direction path} $paths {
  if {![llength $path]} {
    lappend missing [dict get {into "no path into the macros" out "no path out of the macros"} $direction]
    continue
  }
  lassign $path slack start end
  puts [format "macro_paths: %s %s %-4s %+8.1f ps  %s -> %s" $corner $check $direction $slack $start $end]
}

# Measure the derate on the read arc of the worst path out, against the
# same arc timed again with the macro's derate set to 1
set out [dict get $paths out]
if {[llength $out]} {
  set read_pin [get_pins [lindex $out 1]]
  set clock_pin [get_pins [get_full_name [get_cells -of_objects $read_pin]]/clk]
  set derated [expr {[get_property $read_pin arrival_${side}_rise] - [get_property $clock_pin arrival_${side}_rise]}]
  set_timing_derate -cell_delay -$lateness 1.0 [get_lib_cells */fakeram_256x128]
  set plain [expr {[get_property $read_pin arrival_${side}_rise] - [get_property $clock_pin arrival_${side}_rise]}]
  set factor [expr {$derated / $plain}]
  puts [format "macro_paths: %s read arc %.1f ps, %.1f ps without derate, %s derate %.3f" \
    $corner $derated $plain $lateness $factor]
  if {abs($factor - $expected) > 0.001} {
    lappend missing [format "macro derate %.3f in effect, %s in the constraints" $factor $expected]
  }
}

file delete {*}$scratch
if {[llength $unconstrained]} {
  set missing [linsert $missing 0 "[llength $unconstrained] unconstrained macro pins"]
}
if {[llength $missing]} {
  puts "macro_paths: FAIL $corner, [join $missing {, }]"
  exit 1
}
puts "macro_paths: $corner, every macro pin constrained"
