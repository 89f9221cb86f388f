read_db $::env(BUILD_DIR)/6_final.odb

# ONE CORNER
# A session holds one corner only, since with two the fast view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(HANDOFF_DIR)/cwr.spef

# TIMING VIEW
# The SDC's driving cells are replaced by ideal drivers, so that the view does not count
# the clock port's driver into every arc; the chip's own drivers are timed at the top.
set_drive 0 [all_inputs]
set view cwr_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $view $::env(HANDOFF_DIR)/$view.lib
puts "wrote $view.lib"
