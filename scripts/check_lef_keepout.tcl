# Hand-off abstract keep-out check

set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lef $views/jxl_bsd.lef
set temp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "check_lef_keepout: FAIL $text"
}

if {![file exists $lef]} {
  puts "check_lef_keepout: FAIL $lef not found"
  exit 1
}

# Damage a copy for the -bad target: obstruct the keep-out on M3 again
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD)} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
  set pattern {(\n\s*LAYER M3 ;\n)}
  set whole [format "     RECT  0 0 %g %g ;\n" $width $height]
  if {![regsub $pattern $text "\\1$whole" text]} {
    puts "check_lef_keepout: FAIL no M3 obstruction to damage in $lef"
    exit 1
  }
  set lef [file join $temp check_lef_keepout_bad_[pid].lef]
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "check_lef_keepout: obstructed the keep-out on M3 in a copy of the abstract"
}

# Read the abstract as a library macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster jxl_bsd]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "check_lef_keepout: FAIL no macro jxl_bsd in $lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set side [expr {round(20.0 * $dbu)}]
set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
puts [format "check_lef_keepout: jxl_bsd %.2f x %.2f um, keep-out from (%.2f, %.2f)" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [expr {double([lindex $keepout 0]) / $dbu}] [expr {double([lindex $keepout 1]) / $dbu}]]

proc overlap {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc covers {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}
}

# Group the obstructions by layer
set boxes [dict create]
foreach box [$master getObstructions] {
  dict lappend boxes [[$box getTechLayer] getName] $box
}

# Below M6: open over the keep-out, obstructed everywhere else
set open_area [expr {double($width) * $height - double($side) * $side}]
foreach layer {M1 M2 M3 M4 M5} {
  set layer_boxes [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}]
  if {![llength $layer_boxes]} {
    fail "$layer has no obstruction"
    continue
  }
  set area 0.0
  set count [llength $layer_boxes]
  for {set i 0} {$i < $count} {incr i} {
    set box [lindex $layer_boxes $i]
    if {[overlap $box $keepout]} {
      fail [format "%s obstruction (%.2f %.2f %.2f %.2f) enters the keep-out" $layer \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [lindex $layer_boxes $j]
      if {[overlap $box [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]]} {
        fail "$layer obstructions overlap, so their area does not measure the cover"
      }
    }
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  if {abs($area - $open_area) > 1.0} {
    fail [format "%s obstructions cover %.1f um2, the outline less the keep-out is %.1f um2" $layer \
      [expr {$area / $dbu / $dbu}] [expr {$open_area / $dbu / $dbu}]]
  } else {
    puts "check_lef_keepout: $layer open over the keep-out and obstructed elsewhere"
  }
}

# M6 and above: obstructed over the keep-out, where the straps cross it
foreach layer {M6 M7 M8 M9} {
  set covered 0
  if {[dict exists $boxes $layer]} {
    foreach box [dict get $boxes $layer] {
      if {[covers $box $keepout]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    puts "check_lef_keepout: $layer obstructed over the keep-out"
  } else {
    fail "$layer is not obstructed over the keep-out"
  }
}

# No pin inside the keep-out below M6. The M8 and M9 supply straps cross it.
set pins 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pins
      set layer [[$box getTechLayer] getName]
      if {$layer in {M1 M2 M3 M4 M5} && [overlap $box $keepout]} {
        fail "pin [$mterm getName] lies in the keep-out on $layer"
      }
    }
  }
}
if {!$pins} {
  fail "the abstract has no pin shapes"
}
puts "check_lef_keepout: $pins pin shapes read"

if {$failures} {
  puts "check_lef_keepout: FAIL ($failures)"
  exit 1
}
puts "check_lef_keepout: PASS"
