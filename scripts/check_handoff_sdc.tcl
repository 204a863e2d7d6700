# Hand-off constraints check

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $views/jxl_bsd_$mode.sdc
set temp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set failures {}

# Print the first 20 failures, and count the rest
proc fail {text} {
  global failures
  lappend failures $text
  if {[llength $failures] <= 20} {
    puts "check_handoff_sdc: FAIL $text"
  }
}

# Keep the session's whole output, so that every warning counts
set log [file join $temp check_handoff_sdc_[pid].log]
log_begin $log

# Damage a copy of the constraints for the -bad target: rename the first
# port that has an input delay
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD)} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set pattern {(set_input_delay [^\n]*\[get_ports \{)([^\}]+)\}}
  if {![regsub $pattern $text "\\1\\2_renamed\}" text]} {
    fail "no input delay to damage in $sdc"
  }
  set sdc [file join $temp check_handoff_sdc_bad_[pid].sdc]
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "check_handoff_sdc: renamed one port in a copy of the constraints"
}

# Scan the text: nothing sourced, no path of this machine
set channel [open $sdc]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {[string index [string trim $line] 0] eq "#"} continue
  if {[regexp {^\s*source\s} $line]} {
    fail "line $number sources a file: $line"
  }
  if {[regexp {(^|[\s\{\"])/[A-Za-z]} $line]} {
    fail "line $number names an absolute path: $line"
  }
}
close $channel
puts "check_handoff_sdc: scanned $number lines of $sdc"

# Leave out the kit's own Liberty warning 1212 (a timing group on an
# output pin), as the platform's liberty_suppressions.tcl does in the flow
suppress_msg 1212

# The kit's clock gate (ICG) has its clock arc under a when condition on
# ENA and SE. OpenSTA then passes no clock edge through a gate whose test
# enable is held at 1, and leaves the registers behind it untimed in shift
# mode. Read a run-time copy of each SEQ library without that condition,
# as sign-off does.
set condition {when : "(ENA) + (!ENA * SE)";}
set copies {}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set library $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $library]
  set text [read $channel]
  close $channel
  set stripped [string map [list $condition ""] $text]
  if {[string length $stripped] == [string length $text]} {
    fail "no clock-gate condition to remove in $library"
  }
  set copy [file join $temp check_handoff_sdc_[pid]_SEQ_$vt.lib]
  set channel [open $copy w]
  puts -nonewline $channel $stripped
  close $channel
  lappend copies $copy
  read_liberty $copy
}
puts "check_handoff_sdc: clock-gate condition removed in [llength $copies] SEQ libraries"
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $views/jxl_bsd.v
link_design jxl_bsd
read_spef $views/jxl_bsd.spef
puts "check_handoff_sdc: $mode at $corner, netlist and SPEF read"

if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc stopped: $message"
}

# Warnings while reading, from any reader or from the constraints
log_end
set channel [open $log]
set warnings [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(Warning|Error|\[WARNING|\[ERROR)}]
close $channel
file delete $log
foreach line $warnings {
  fail "while reading: $line"
}

# Constraint checks: no clock, no input or output delay, unconstrained
# endpoints, loops, generated clocks, several clocks on one register.
# check_setup also lists the reset inputs and the first stages of their
# synchronizers, which have no clock but a set_max_delay. Accept such an
# item only where a path-delay check passes through it.
proc bounded {name} {
  set objects [get_ports -quiet $name]
  if {![llength $objects]} {
    set objects [get_pins -quiet $name]
  }
  if {![llength $objects]} {
    return 0
  }
  foreach end [find_timing_paths -through $objects -path_delay max -group_path_count 1] {
    if {[$end is_path_delay] && ![$end is_unconstrained]} {
      return 1
    }
  }
  return 0
}
set report [file join $temp check_handoff_sdc_setup_[pid].rpt]
check_setup -verbose > $report
set channel [open $report]
set findings [split [string trim [read $channel]] "\n"]
close $channel
file delete $report
set heading ""
set listed 0
set accepted 0
foreach line $findings {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
    if {![regexp {input ports? missing set_input_delay|unconstrained endpoints?} $heading]} {
      fail "check_setup: $line"
    }
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && [regexp {input ports? missing set_input_delay|unconstrained endpoints?} $heading]} {
    incr listed
    if {$listed <= 20 && [bounded $name]} {
      incr accepted
      continue
    }
  }
  fail "check_setup: [expr {$heading eq "" ? "" : "$heading: "}][string trim $line]"
}
puts "check_handoff_sdc: check_setup listed [llength $findings] lines, $accepted items bounded by set_max_delay"

# Slack, for the record
foreach side {max min} {
  puts [format "check_handoff_sdc: $mode $corner worst %s slack %.1f ps" \
    [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side]]
}

file delete {*}$copies
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD)} {
  file delete $sdc
}
if {[llength $failures]} {
  puts "check_handoff_sdc: $mode $corner, [llength $failures] failures"
  exit 1
}
puts "check_handoff_sdc: $mode $corner, all checks passed"
