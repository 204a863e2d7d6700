# Libraries and settings shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# Liberty for the three Vt flavours and the tile-buffer macro. Stages up to
# placement load the slow corner alone; the clock-tree and routing stages
# set FLOW_CORNERS to "slow fast" and repair both together. The macro has
# one typical view, which serves every corner with its own derate.
set corner_files {slow SS fast FF}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
  define_corners {*}$corners
} else {
  set corners {}
}
foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
  set pvt [dict get $corner_files $corner]
  set flag [expr {[llength $corners] ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
  }
  read_liberty {*}$flag $platform/lib/NLDM/fakeram_256x128.lib
}

# Print a time-stamped progress line
proc step {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Put the new cells that lie inside the register-file fence, repair buffers
# and tie cells, into its group before each legalization. Left out, they
# count as strangers in the fence and the detailed placer can fail to move
# them out (DPL-0036). Cells outside stay out, so nothing is dragged in.
proc join_regfile_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup regfile]
  set fence [lindex [[$block findRegion regfile] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  step "$joined new cells inside the register-file fence joined it"

  # Pull members that cross the fence edge inside it. The detailed placer
  # starts a member's site search at its own position and never enters the
  # fence from outside: one such cell sends the whole group to its brick
  # placer, which added 49% to the wire length.
  set pulled 0
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set new_x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$box getDX])}]
    set new_y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$box getDY])}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr pulled
    }
  }
  step "$pulled register-file cells pulled inside the fence edge"
}
