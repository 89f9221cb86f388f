# HOLD REPAIR IN ONE MODE, AT BOTH CORNERS
# The tree stage loads the slow corner only (CTS-0118 with both), so hold is repaired here,
# one session a mode, since a second SDC read into a session adds to the first.
read_db $::env(HOLD_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
estimate_parasitics -placement
# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
puts "$::env(MODE) before hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# The margin is small because the 8 ps hold uncertainty and the 5% derates are in already,
# and the routed ECO repairs what routing moves. A mode A trial put in 1,753 buffers at 5 ps
# and 1,385 at 2 ps.
repair_timing -hold -hold_margin 2
detailed_placement
check_placement
global_connect
write_db $::env(HOLD_OUT)

estimate_parasitics -placement
puts "$::env(MODE) after hold repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 4 -format full_clock_expanded -digits 1
