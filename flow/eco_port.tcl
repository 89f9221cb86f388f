read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set ::scan_leg_open 1

# PORT HOLD MARGIN
# With both corners loaded, at_mean_arrival takes the register nearest the mean at both, and
# at FF that pin stood 4.7 ps later than the one that sign-off, with FF alone, takes. Three
# shift inputs then met hold here and missed by up to 1.9 ps in sign-off. This round asks the
# ports for the ECO's 6 ps and that offset, rounded up.
source $::env(FLOW_DIR)/port_margin.tcl
set port_hold_margin 12
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)
puts "$::env(MODE) before the port round"
report_worst_slack -min
report_tns -min

# HOLD REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 3
detailed_placement
check_placement

# WIRES OF CHANGED NETS
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $changed] nets to route again"
global_route -end_incremental -verbose
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/5_4_eco_port_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 24 \
  -verbose 1
write_db $::env(ECO_OUT)

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)
puts "$::env(MODE) after the port round"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 4 -format full_clock_expanded -digits 1
