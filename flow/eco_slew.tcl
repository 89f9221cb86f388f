read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/slow_nets.tcl
set block [ord::get_db_block]

# SLEW AFTER THE ROUTED ROUNDS
# The routed ECO repairs slew on the routed nets and then routes the nets it changed again, and
# the port round after it repairs no slew. On the second 1.3 build one scan net came out of them
# at 320.13 ps (limit 320). This session reads the port round's extraction in mode A with both
# corners loaded, repairs slew and capacitance once more (test_mode and scan_en freed as in the
# routed ECO) and cuts the loads of nets still over 300 ps, and leaves the changed nets to the
# fast round's route. It repairs no timing.
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "mode_a before the slew round"
report_check_types -max_slew -max_capacitance -violators

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
split_slow_nets 320 20 24 BUFx4f_ASAP7_75t_SL
set_case_analysis 0 [get_ports {test_mode scan_en}]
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
write_db $::env(ECO_OUT)
