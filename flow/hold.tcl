# HOLD REPAIR IN ONE MODE, AT BOTH CORNERS
# The tree stage loads the slow corner only (CTS-0118 with both), so hold is repaired here,
# one session a mode, since a second SDC read into a session adds to the first.
read_db $::env(HOLD_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/routing.tcl

# In shift, test_mode holds the scan leg's gate enable at 1, and the timer then passes no
# clock edge through the gate, so no register would be clocked here. For this repair alone,
# test_mode is freed and the two idle legs are held off at their gates instead, which is
# what test_mode at 1 does to them. Sign-off reads the shift SDC as it is.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_pins {u_clock_mux/u_gate_a/u_cell/ENA u_clock_mux/u_gate_b/u_cell/ENA}]
}

estimate_parasitics -placement
puts "$::env(MODE) before hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin 5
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
