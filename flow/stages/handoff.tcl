# jxl_bsd hand-off views

source flow/stages/setup.tcl
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(HANDOFF_DIR)
file mkdir $views

# Abstract, netlist and layout. The constraints are written by
# handoff_sdc.tcl, one mode a session.
write_abstract_lef -bloat_occupied_layers $views/jxl_bsd.lef

# Open the north-east keep-out below M6 in the abstract. The writer
# obstructs each layer over the whole outline, but the keep-out holds the
# encoder's monitor, which the top places there and wires below M6.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set keepout_x [expr {$width - 20.0}]
set keepout_y [expr {$height - 20.0}]
set whole [format "RECT  0 0 %g %g ;" $width $height]
set open_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5}
set lef [open $views/jxl_bsd.lef]
set lines [split [read $lef] "\n"]
close $lef
set layer ""
set opened {}
set edited {}
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  }
  if {$layer in $open_layers && [string trim $line] eq $whole} {
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    lappend edited [format "%sRECT  0 0 %g %g ;" $indent $width $keepout_y]
    lappend edited [format "%sRECT  0 %g %g %g ;" $indent $keepout_y $keepout_x $height]
    lappend opened $layer
    continue
  }
  lappend edited $line
}
if {[lsort $opened] ne [lsort $open_layers]} {
  error "handoff: keep-out opened on [lsort $opened] of [lsort $open_layers] in the LEF"
}
set lef [open $views/jxl_bsd.lef w]
puts -nonewline $lef [join $edited "\n"]
close $lef
step "handoff: keep-out opened below M6 in the LEF, on [llength $opened] layers"
file copy -force $out/final.v $views/jxl_bsd.v
file copy -force $out/final.gds $views/jxl_bsd.gds

# Scan chains as stitched, one flop a line from scan_in to scan_out
file copy -force $out/reports/scan_chains.txt $views/jxl_bsd_scan_chains.txt

# Parasitics from the kit's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/jxl_bsd.spef

# Pin list: name, interface, direction, edge, layer and centre in um
proc interface {name} {
  foreach {pattern group} {coef_* coef qf_* qf wc_* wc dec_* dec scan_* scan clk core rst_n core p* apb} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "handoff: port $name belongs to no interface"
}
set die [$block getDieArea]
set file [open $views/jxl_bsd_pins.csv w]
puts $file "name,interface,direction,edge,layer,x_um,y_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge north
      }
      puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [interface [$bterm getName]] \
        [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
close $file

# Supply straps on M8 and M9, the block's supply pins, with the centre
# line across the strap and the span along it
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      if {[$box getDX] > [$box getDY]} {
        set line [list horizontal [$box getDY] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box xMin] [$box xMax]]
      } else {
        set line [list vertical [$box getDX] [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box yMax]]
      }
      lassign $line direction width centre from to
      lappend straps [list $net [[$box getTechLayer] getName] $direction [expr {double($width) / $dbu}] \
        [expr {$centre / $dbu}] [expr {double($from) / $dbu}] [expr {double($to) / $dbu}]]
    }
  }
}
if {![llength $straps]} {
  error "handoff: no supply strap on M8 or M9"
}
set file [open $views/jxl_bsd_straps.csv w]
puts $file "net,layer,direction,width_um,centre_um,from_um,to_um"
foreach strap [lsort -index 1 [lsort -index 0 [lsort -real -index 4 $straps]]] {
  puts $file [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" {*}$strap]
}
close $file
set straps [llength $straps]
step "handoff: wrote the LEF, netlist, GDS, scan chains, SPEF, pin list and $straps M8 and M9 straps in $views"
