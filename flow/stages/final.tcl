# jxl_bsd fill and final database

source flow/stages/setup.tcl
read_db $out/eco.odb
set block [ord::get_db_block]

# Fill the rows with decaps, then fillers
step "final: filling the rows"
# Each Vt flavour takes fillers of its own implant
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

# Taps, decaps and fillers have no signal pin and stay out of the netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v -remove_cells $physical
write_verilog -include_pwr_gnd $out/final_pg.v -remove_cells $physical
step "final: wrote $out/final.odb, final.def and final.v"
