# jxl_bsd hand-off views

source flow/stages/setup.tcl
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(HANDOFF_DIR)
file mkdir $views

# Abstract, netlist and constraints
write_abstract_lef -bloat_occupied_layers $views/jxl_bsd.lef
file copy -force $out/final.v $views/jxl_bsd.v
file copy -force $out/final.gds $views/jxl_bsd.gds
foreach mode {func shift} {
  file copy -force flow/constraints/jxl_bsd_$mode.sdc $views/jxl_bsd_$mode.sdc
}

# Parasitics from the kit's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/jxl_bsd.spef

# Pin list: name, direction, edge, layer and centre in um
set die [$block getDieArea]
set file [open $views/jxl_bsd_pins.csv w]
puts $file "name,direction,edge,layer,x_um,y_um"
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
      puts $file [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
close $file
step "handoff: wrote the LEF, netlist, GDS, SDC, SPEF and pin list in $views"
