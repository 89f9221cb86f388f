read_db $::env(ECO_IN)

# FAST CORNER ALONE
# With both corners loaded, at_mean_arrival takes a reference register that suits both, and
# at FF it stood 4.7 ps later than the one that sign-off, with FF alone, takes. Two shift
# inputs then met hold in the port round and missed by up to 4.7 ps in sign-off. This round
# loads FF alone, as sign-off does, so that the ports count from the same register, and keeps
# the ECO's 6 ps port margin. Setup is not judged in shift.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set ::clock_tree_built 1
set ::scan_leg_open 1
source $::env(FLOW_DIR)/port_margin.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
read_spef $::env(SPEF_IN)
puts "$::env(MODE) at FF before the fast round"
report_worst_slack -min
report_tns -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# HOLD REPAIR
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
  -output_drc $::env(BUILD_DIR)/reports/5_5_eco_fast_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 24 \
  -verbose 1
write_db $::env(ECO_OUT)

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
puts "$::env(MODE) at FF after the fast round"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -digits 1
