read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)

# PORT HOLD MARGIN
# Shift hold at both corners, with the ECO's 6 ps on every port. The fast round that follows
# judges the ports again at FF alone, as sign-off does.
# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/port_margin.tcl
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
puts "$::env(MODE) before the port round"
report_worst_slack -min
report_tns -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# SLOW CLOCK PINS
# Four leaf nets in the store field's channels reach sinks 30 to 56 um from their buffer, and
# 30 clock pins saw up to 85 ps of slew at TT against 60 (62 to 89 ps at SS). The farther half
# of each such leaf's sinks moves to a buffer of its own at their centre, driven from the leaf
# buffer's input.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set edited {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [$leaf_master getName]} continue
  set slowest 0
  set sinks {}
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set slowest [expr {max($slowest, [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  if {$slowest <= 60} continue
  set far [lrange [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
  set parent [[[$driver getInst] findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign [[[lindex $sink 1] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $leaf_master [$net getName]_split_buffer]
  set far_net [odb::dbNet_create $block [$net getName]_split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $far_net
  foreach sink $far {
    [lindex $sink 1] disconnect
    [lindex $sink 1] connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  lappend edited $net
  puts [format "%s: slowest clock pin %.1f ps, %d of %d sinks on a buffer of their own" \
    [$net getName] $slowest [llength $far] [llength $sinks]]
}

# HOLD REPAIR
repair_timing -hold -hold_margin 3
detailed_placement
check_placement

# WIRES OF CHANGED NETS
set changed [dict create]
foreach net $edited {
  dict set changed [$net getName] $net
}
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
  -output_drc $::env(BUILD_DIR)/reports/5_3_eco_port_drc.rpt \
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
