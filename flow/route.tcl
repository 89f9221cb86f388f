read_db $::env(BUILD_DIR)/4_cts.odb

# LIBERTY AT BOTH CORNERS
# The FF set has two names for its SIMPLE RVT file, one a link to the other, so the first is taken.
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

set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_A)
source $::env(FLOW_DIR)/routing.tcl

# FAST CORNER HOLD
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

# GLOBAL ROUTE
# Overflow stops the stage here, ahead of detailed routing.
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
puts "mode_a at global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# REPAIR AT GLOBAL ROUTE
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 0
  detailed_placement
  global_route -end_incremental -verbose
  global_connect
  estimate_parasitics -global_routing
  puts "mode_a after repair at global route"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}
write_db $::env(BUILD_DIR)/5_1_grt.odb

# DETAILED ROUTE
set drc_report $::env(BUILD_DIR)/reports/5_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/5_route.odb

# REPORTS
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "detailed route DRC markers: $markers"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_route.spef
read_spef $::env(BUILD_DIR)/5_route.spef
puts "mode_a routed, extracted parasitics"
report_tns
report_wns
report_worst_slack -max
report_tns -min
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/clock_report.tcl
