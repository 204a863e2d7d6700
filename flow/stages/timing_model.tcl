# jxl_bsd timing view of one corner

# Write each corner in a session of its own. With several corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses at the
# encoder top.
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $out/final.odb
read_spef $views/jxl_bsd.spef

# Leave the port drivers out of the view, because write_timing_model
# would count them into every arc
set source [open flow/constraints/jxl_bsd_func.sdc]
set constraints [open $views/timing_model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/timing_model_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name jxl_bsd_$corner $views/jxl_bsd_$corner.lib
puts "timing model: wrote $views/jxl_bsd_$corner.lib"
