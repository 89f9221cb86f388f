read_db $::env(BUILD_DIR)/5_route.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_A)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]

# ROUTED PARASITICS
# The route stage's extraction is read, since extracting here would drop the router's patches
# from the database ahead of writing it.
read_spef -corner slow $::env(BUILD_DIR)/5_route.spef
read_spef -corner fast $::env(BUILD_DIR)/5_route.spef
puts "mode_a routed, before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# test_mode and scan_en are held by case analysis, which keeps repair_design off their nets,
# so they are freed for it. They reach the reset synchronizers and the decoder clock mux
# across the block, and left alone their slew was 393 ps against 320.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 2
detailed_placement
check_placement

# WIRES OF CHANGED NETS
# Every net on a new, moved or resized cell loses its wires and is routed again.
set changed {}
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
set drc_report $::env(BUILD_DIR)/reports/5_2_eco_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter 24 \
  -verbose 1
write_db $::env(BUILD_DIR)/5_2_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_eco.spef
read_spef -corner slow $::env(BUILD_DIR)/5_2_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/5_2_eco.spef
puts "mode_a routed, after the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 4 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -digits 1
