read_db $::env(BUILD_DIR)/4_3_hold_shift.odb
source $::env(FLOW_DIR)/corners.tcl

source $::env(FLOW_DIR)/routing.tcl
estimate_parasitics -placement
# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_A)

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
# Setup repair at placement left slew misses on the crossbar's long wires over the store
# field, so the routed estimate gets electrical repair too, ahead of timing. The incremental
# router stopped on an edge usage of 65535 (GRT-0229) after these repairs, and a whole
# global route takes under a minute, so the design is routed again from scratch.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/route_congestion.rpt
global_connect
estimate_parasitics -global_routing
puts "mode_a after repair at global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(BUILD_DIR)/5_1_grt.odb

# ANTENNAS
# ASAP7's technology LEF states no antenna rules, so there is nothing for repair_antennas to
# mend; the check runs so that a rule, once stated, would show here.
check_antennas -verbose
