read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# The fast round's sessions left their changed nets with guides only.
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/5_5_eco_fast_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 24 \
  -verbose 1
write_db $::env(ECO_OUT)

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)
# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
puts "$::env(MODE) after the fast round"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -corner fast -group_path_count 4 -format full_clock_expanded -digits 1
