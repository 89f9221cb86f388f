# SLOW CORNER LIBERTY
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# CELLS KEPT OUT OF REPAIR
# The platform's list, without SDF* so that scan flops can be sized, and with DFFHQx4.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
