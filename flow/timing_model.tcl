read_db $::env(BUILD_DIR)/6_final.odb

# ONE CORNER
# A session holds one corner only, since with several the fast view takes the slow clock-to-output.
# The SRAMs have a typical view only, which serves at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# TIMING VIEW
# The SDC's driving cells are replaced by ideal drivers, so that the view does not count
# the clock port's driver into every arc. The chip's own drivers are timed at the top.
# write_timing_model leaves the SDC's derates out. Its view is kept beside the port timing
# and derated from that by derate_views.py.
# The SPEF is read ahead of the SDC, whose port budgets count from the register nearest the
# tree's mean arrival as sign-off takes it with wires, and again after set_drive, since a
# load or drive set after it is timed wrongly until it is read again.
read_spef $::env(HANDOFF_DIR)/cwr_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
set_drive 0 [all_inputs]
read_spef $::env(HANDOFF_DIR)/cwr_$::env(CORNER).spef
set view cwr_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $view -cell_name cwr $::env(HANDOFF_DIR)/own_timing/${view}_underated.lib
puts "wrote own_timing/${view}_underated.lib"
