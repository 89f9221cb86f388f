read_db $::env(BUILD_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl

# DETAILED ROUTE
set drc_report $::env(BUILD_DIR)/reports/5_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter 24 \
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
# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_A)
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
