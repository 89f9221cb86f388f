read_db $::env(TIMING_DB)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing.tcl
estimate_parasitics -placement
set ::clock_tree_built [info exists ::env(CLOCK_TREE)]
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}

# SLOW CORNER
puts "timing of [file tail $::env(TIMING_DB)] in $::env(MODE) at SS"
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 8 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TREE
if {$::clock_tree_built} {
  source $::env(FLOW_DIR)/clock_report.tcl
}
