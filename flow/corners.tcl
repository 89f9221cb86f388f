# LIBERTY AT BOTH CORNERS
# The FF set has two names for its SIMPLE RVT file, one a link to the other, so the first is taken.
# The SRAMs have a typical view only, which serves at both corners.
define_corners slow fast
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
