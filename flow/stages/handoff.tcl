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
