# jxl_bsd hand-off constraints of one mode

# Write each mode in a session of its own, because read_sdc adds to the
# constraints already read
set mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_DIR)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# Load the three corners, so that the reference register of each clock is
# the one nearest its mean arrival at SS, TT and FF together
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $out/final.odb
foreach corner $corners {
  read_spef -corner $corner $views/jxl_bsd.spef
}

# Read the flow's constraints as sign-off reads them, after the tree
set source flow/constraints/jxl_bsd_$mode.sdc
set ::clock_tree_built 1
read_sdc $source
puts "handoff_sdc: read $source at [join $corners {, }]"

# Write them out with every helper call resolved
set written $views/jxl_bsd_$mode.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Reduce a constraint to its command, its flags and values, and each
# option with the sorted names of its objects, so that the flow's form and
# the written form compare equal
set annotated {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_timing_derate set_data_check}
set exceptions [lrange $annotated 0 end-2]
namespace eval key {}
proc key::names {words} {
  set names {}
  foreach word $words {
    if {[llength $word] > 1} {
      lappend names {*}[names $word]
    } elseif {[regexp {^_[0-9a-f]+_p_} $word]} {
      if {[catch {get_full_name $word} name]} {
        set name [get_name $word]
      }
      lappend names $name
    } elseif {[string is double -strict $word]} {
      lappend names [expr {double($word)}]
    } else {
      lappend names $word
    }
  }
  return [lsort -unique $names]
}
proc key::items {words} {
  set options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
    -group -name -comment -from_pins -to_pins}
  set items {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $options} {
      incr index
      lappend items [list $word {*}[names [list [lindex $words $index]]]]
    } else {
      lappend items [names [list $word]]
    }
  }
  return [lsort $items]
}
foreach command $annotated {
  proc key::$command {args} "return \[list $command {*}\[key::items \$args\]\]"
}
proc constraint_key {text} {
  return [namespace eval key $text]
}

# Split an SDC into commands. Each comes with the comment lines right
# above it and with the comment block nearest above it in its paragraph.
proc read_commands {file} {
  set commands {}
  set above {}
  set block {}
  set after_command 0
  set text ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$text ne ""} {
      append text "\n" $line
      if {![string match {*\\} $line]} {
        lappend commands [list $text $block $above]
        set text ""
        set above {}
      }
      continue
    }
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      set block {}
      set after_command 0
    } elseif {[string index $trimmed 0] eq "#"} {
      if {$after_command} {
        set block {}
        set after_command 0
      }
      lappend block $trimmed
      lappend above $trimmed
    } else {
      set after_command 1
      if {[string match {*\\} $line]} {
        set text $line
      } else {
        lappend commands [list $line $block $above]
        set above {}
      }
    }
  }
  close $channel
  return $commands
}

# Reasons from the flow's constraints
set reasons {}
foreach entry [read_commands $source] {
  lassign $entry text comment
  set command [lindex [split [string trim $text]] 0]
  if {$command ni $annotated} continue
  if {$command in $exceptions && ![llength $comment]} {
    error "handoff_sdc: $source gives no reason for: $text"
  }
  dict set reasons [constraint_key $text] $comment
}

# Header
set clocks {}
set generated {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  if {[$clock is_generated]} {
    lappend generated [get_name $clock]
  }
}
set target $views/jxl_bsd_$mode.sdc
set file [open $target w]
puts $file "# jxl_bsd constraints, $mode mode"
puts $file "#"
puts $file "# Generated by flow/stages/handoff_sdc.tcl from the final database and the"
puts $file "# flow's $mode constraints. Rerun make handoff rather than editing it."
puts $file "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty."
puts $file "#"
puts $file "# The clocks ([join $clocks {, }]) are propagated. The trees are built and routed,"
puts $file "# and every port budget counts from the clock arrival at one register"
puts $file "# inside the block (-reference_pin), the register nearest the mean"
puts $file "# arrival at SS, TT and FF. Time the block with its netlist and SPEF and"
puts $file "# keep the clocks propagated. With ideal clocks the reference arrival"
puts $file "# drops to zero, and every budget moves by the insertion delay."
if {[llength $generated]} {
  puts $file "# Generated clocks: [join $generated {, }]."
} else {
  puts $file "# The block has no generated clock. Its clock gates pass clk unchanged."
}
puts $file "#"
puts $file "# The driving cell and load of the ports are the encoder top's assumed"
puts $file "# drive and load, as the block was closed against them."
puts $file ""

# Body, with each exception's reason above it. Derates on the macro come
# once for each corner's library: write each distinct line once.
set used {}
set last {}
set seen {}
foreach entry [read_commands $written] {
  lassign $entry text block above
  if {[dict exists $seen $text]} continue
  dict set seen $text 1
  if {[llength $above]} {
    puts $file ""
    puts $file [join $above "\n"]
  }
  set command [lindex [split [string trim $text]] 0]
  if {$command in $annotated} {
    set key [constraint_key $text]
    if {[dict exists $reasons $key]} {
      if {[dict get $reasons $key] ne $last} {
        set last [dict get $reasons $key]
        puts $file ""
        puts $file [join $last "\n"]
      }
      lappend used $key
    } elseif {$command in $exceptions} {
      close $file
      error "handoff_sdc: no reason in $source for the written line: $text"
    }
  }
  puts $file $text
}
close $file
file delete $written

# Every exception of the flow must have been written
dict for {key comment} $reasons {
  if {[lindex $key 0] in $exceptions && $key ni $used} {
    error "handoff_sdc: not written: $key"
  }
}
puts "handoff_sdc: wrote $target, [llength $used] constraints with their reasons"
