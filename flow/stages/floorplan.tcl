# jxl_bsd floorplan

source flow/stages/setup.tcl

step "floorplan: reading the netlist"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $out/synth.v
link_design jxl_bsd

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
step [format "floorplan: %d cells, %.0f um2 of cells, %d macros, %.0f um2 of macros" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Size a square core for 52% utilization with the macros counted. The macros
# must start on a row boundary (0.27 um) and on an M4 track of their pins
# (0.048 um), so their y is a multiple of 2.16 um. The core side is a whole
# number of rows that leaves 0.24 um above the macros, the least that fits.
set utilization 0.52
set grid 2.16
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set needed [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set top_gap 0.24
set core_side [expr {$macro_height + $top_gap + ceil(($needed - $macro_height - $top_gap) / $grid) * $grid}]
set margin $grid
set die_side [expr {$core_side + 2 * $margin}]
set core_top [expr {$margin + $core_side}]
step [format "floorplan: core %.2f um square, die %.2f um, utilization %.1f%%" \
  $core_side $die_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin $core_top $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the tile buffers along the north edge in facing pairs: I at the west
# end, then X, then Y. The west macro of each pair is mirrored, so both pin
# edges face the pair's channel. Pairs abut back to back.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
proc snap {value} { return [expr {int(ceil(round($value * $::dbu) / double($::site))) * $::site}] }
set channel 10.0
set macro_y [dbu [expr {$core_top - $top_gap - $macro_height}]]
set x [dbu $margin]
foreach buffer {i x y} {
  foreach index {0 1} orient {MY R0} {
    set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*u_ram_${buffer}_${index}*"]
    if {[llength $matches] != 1} {
      error "floorplan: expected one macro for u_ram_${buffer}_${index}, found [llength $matches]"
    }
    set inst [$block findInst [lindex $matches 0]]
    $inst setOrient $orient
    $inst setLocation $x $macro_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [snap $macro_width]}]
    if {$index == 0} {
      set x [expr {$x + [snap $channel]}]
    }
  }
}
set macro_east [um $x]
step [format "floorplan: macro row from %.2f to %.2f um, %.2f um from the east edge" \
  $margin $macro_east [expr {$die_side - $macro_east}]]
if {$die_side - $macro_east < 20.0} {
  error "floorplan: the Y pair ends less than 20 um from the east edge"
}

# Keep-out at the north-east corner: no cells, no wires up to M5
set keepout [list [dbu [expr {$die_side - 20.0}]] [dbu [expr {$die_side - 20.0}]] [dbu $die_side] [dbu $die_side]]
odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Cut the rows under the keep-out, so that neither cells nor rails enter it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / $site}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $site
}

# Cut the rows around the macros, leaving a 2 um halo on every side
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence the register file, flops, clock gates and read and write logic, in
# one region centred in x and in the band below the macro row. With only the
# flops fenced, every read multiplexer input crossed the fence edge and the
# logic round it overflowed global routing.
set regfile {}
set regfile_area 0.0
foreach inst [$block getInsts] {
  if {![string match "u_merge.u_regfile/*" [$inst getName]]} continue
  set master [$inst getMaster]
  lappend regfile $inst
  set regfile_area [expr {$regfile_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    set regfile_area [expr {$regfile_area + 0.27 * 0.27}]
  }
}
if {![llength $regfile]} {
  error "floorplan: no cells under u_merge.u_regfile"
}

# Size the fence at 45%. Global placement counts the row gaps under the
# keep-out (323 um2) as fixed cells inside the fence as well and raises the
# fence's target density to its apparent fill (0.72 at 55%), which spreads
# the register file evenly over the whole square. At 55% the rebuilt file's
# one-hot read trees filled the fence to 56% at global route, and its
# clock-tree leaf nets were guided up to M7 and back round the crowded
# gcells: 251 um of guides for 13 flops in a 25 x 41 um box, where release
# 1.0 had 95 um on M1 to M4. Their clock pins then estimated 173 ps at SS
# on the global route (run clean-6), against 60 ps at TT at sign-off.
set core_area [expr {$core_side * $core_side}]
set region_area [expr {$regfile_area / 0.45}]
if {$region_area > 0.12 * $core_area} {
  error [format "floorplan: the register file needs %.1f%% of the core, over 12%%" [expr {100.0 * $region_area / $core_area}]]
}
set region_side [expr {sqrt($region_area)}]
set band_top [expr {[um $macro_y] - $halo}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_x [expr {$die_side / 2.0 - $region_side / 2.0}]
set region_y [expr {($margin + $band_top) / 2.0 - $region_side / 2.0}]
set region_bottom [expr {[dbu $margin] + round(([dbu $region_y] - [dbu $margin]) / double($row_height)) * $row_height}]
set region_top [expr {$region_bottom + int(ceil([dbu $region_side] / double($row_height))) * $row_height}]
set region [odb::dbRegion_create $block regfile]
odb::dbBox_create $region [snap $region_x] $region_bottom [snap [expr {$region_x + $region_side}]] $region_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile {
  $group addInst $inst
}
step [format "floorplan: register file, %d cells of %.0f um2, in a %.1f um square (%.1f%% of the core) at (%.1f, %.1f)" \
  [llength $regfile] $regfile_area $region_side [expr {100.0 * $region_area / $core_area}] $region_x $region_y]

# Pins: streams in on the west, streams out on the east, APB, clocks, resets
# and scan on the south, with clk at the centre of the south edge. West pins stay below the macro row and east pins
# below the keep-out.
set west_top [expr {$band_top - 2.0}]
set east_top [expr {$die_side - 22.0}]
set_io_pin_constraint -region left:0-$west_top -pin_names [get_ports {coef_* qf_*}]
set_io_pin_constraint -region right:0-$east_top -pin_names [get_ports {wc_* dec_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {p* rst_n scan_*}]
# The clk tree is built from the centre of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_side / 2.0}] 0] -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal M2-M7 -clock M4-M7

write_db $out/floorplan.odb
step "floorplan: wrote $out/floorplan.odb"
