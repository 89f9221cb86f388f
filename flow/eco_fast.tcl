read_db $::env(ECO_IN)

# FAST CORNER ALONE
# With both corners loaded, at_mean_arrival takes a reference register that suits both, and
# at FF it stood 4.7 ps later than the one that sign-off, with FF alone, takes. This round
# loads FF alone, as sign-off does, so that the ports count from the same register, and keeps
# the ECO's 6 ps port margin. It runs once a mode, each session on the last one's database,
# and the changed nets are routed once at the end (eco_route.tcl). Setup is not judged here.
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
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed extraction serves every net that still has its wires. A net that an earlier
# session of this round changed keeps its old extraction, which misses the new pins, and a
# new net has none. Shift runs first, then mode A and mode B, whose port paths are alike and
# which find little left to repair, so few nets are judged on stale parasitics.
read_spef $::env(SPEF_IN)
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "[llength $unrouted] nets without wires"

# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/port_margin.tcl
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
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
source $::env(FLOW_DIR)/hold_leftovers.tcl
repair_hold_leftovers 3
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
puts "$::env(MODE) at FF after hold repair, on estimated wires for the new nets"
report_worst_slack -min
report_tns -min
