# Helpers of the layout checks

set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

proc info_line {name detail} {
  puts [format "INFO  %-24s %s" $name $detail]
}

# An environment variable, or a default when it is unset or empty
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {value} { return [expr {double($value) / $::dbu}] }

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc inside {box x1 y1 x2 y2} {
  return [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
}

# The 20 x 20 um keep-out at the north-east die corner: x1 y1 x2 y2 in
# database units
proc keepout_box {block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}] [$die xMax] [$die yMax]
}

# Names of the instances whose outline overlaps the box
proc insts_in_box {block x1 y1 x2 y2} {
  set found {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# The bottom layer of a via: the block via's when there is one, else the
# tech via's
proc via_bottom {tech_via block_via} {
  return [expr {$block_via eq "NULL" ? [$tech_via getBottomLayer] : [$block_via getBottomLayer]}]
}

# Special-wire boxes (supply straps, rails and via arrays) that overlap the
# box on a routing level below lowest_level; a via counts by its bottom
# layer. Returns a list of {net layer} pairs.
proc swire_shapes_below {block lowest_level x1 y1 x2 y2} {
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $x1 $y1 $x2 $y2]} continue
        if {[$box isVia]} {
          set layer [via_bottom [$box getTechVia] [$box getBlockVia]]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] < $lowest_level} {
          lappend found [list [$net getName] [$layer getName]]
        }
      }
    }
  }
  return $found
}

# Die and core squares, with their sides in the detail
proc check_square_outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  check square_outline [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}

# The share of the core a region's boxes take, in percent
proc region_share {block region} {
  set core [$block getCoreArea]
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

# The instances of the list that no box of the region holds entirely
proc outside_region {region insts} {
  set outside {}
  foreach inst $insts {
    set inst_box [$inst getBBox]
    set held 0
    foreach box [$region getBoundaries] {
      if {[inside $inst_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set held 1
        break
      }
    }
    if {!$held} {
      lappend outside $inst
    }
  }
  return $outside
}

# Vt flavour of a cell master from its name: L, R, SL, or "" for macros
proc master_vt {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    return $vt
  }
  return ""
}
