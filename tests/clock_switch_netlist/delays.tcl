proc stop {message} {
  puts "DELAYS FAIL $message"
  exit 1
}

# SESSION
set corner $::env(CORNER)
set database $::env(DB)
set spef $::env(SPEF)
set work $::env(WORK)
if {$corner ni {SS TT FF}} {
  stop "corner $corner is not SS, TT or FF"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

# LIBERTY
# The FF set has two names for its SIMPLE RVT file, one a link to the other, so the first is taken.
# The SRAMs have a typical view only, which serves at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {![llength $files] || [catch {read_liberty [lindex $files 0]} message]} {
      stop "no $group $vt Liberty at $corner"
    }
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  if {[catch {read_liberty $platform/lib/NLDM/$macro.lib} message]} {
    stop "cannot read the $macro Liberty: $message"
  }
}

# ENVIRONMENT
# The mode SDCs hold clk_sel, test_mode and the idle leg's enable constant, which would drop
# the arcs that a switch uses, so only their drive and load are taken.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PARASITICS
if {[catch {read_spef $spef} message]} {
  stop "cannot read $spef: $message"
}
report_parasitic_annotation -report_unannotated

# SDF
# No derate is set, so the SDF holds the nominal delays of the corner.
if {[catch {write_sdf -divider / -digits 3 -no_timestamp $work/delays_$corner.sdf} message]} {
  stop "write_sdf: $message"
}
puts "DELAYS PASS $work/delays_$corner.sdf"
