read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set mode $::env(MODE)

# ROUTED PARASITICS
# The previous stage's extraction is read, since extracting here would drop the router's
# patches from the database ahead of writing it.
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)
# The port budgets count from the register nearest the tree's mean arrival, which the SDC
# picks when it is read, so the parasitics go in first, as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/port_margin.tcl
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
puts "$mode routed, before the ECO"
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
global_route -start_incremental
set edited {}

if {$mode eq "mode_a"} {
  # CLOCK PORT BUFFERS
  # The clock ports drive the mux's gates directly, and buffer_ports leaves clock inputs
  # alone, so each gets an SLVT buffer of its own under its pin.
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  foreach port {clk_a clk_b scan_clk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    lappend edited $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master ${port}_buffer]
    set net [odb::dbNet_create $block ${port}_buffered]
    $net setSigType CLOCK
    # The mux cells are dont_touch, which blocks a reconnection, so it is lifted around it.
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - round(3.0 * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
  }

  # DISTANT CLOCK SINKS
  # The decoder tree hung the reset synchronizers in the north-east corner on a leaf 95 um
  # south of them, and their clock pins saw 77 ps of slew at TT against 60. Flops more
  # than 60 um from their leaf buffer move to a buffer of their own at their centre,
  # driven from that leaf buffer's input.
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set groups [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 60 * $dbu} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  dict for {leaf_name iterms} $groups {
    set leaf [$block findNet $leaf_name]
    lappend edited $leaf
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master ${leaf_name}_far_buffer]
    set net [odb::dbNet_create $block ${leaf_name}_far]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts "[llength $iterms] distant sinks of $leaf_name on a buffer of their own"
  }

  # ELECTRICAL REPAIR
  # test_mode and scan_en are held by case analysis, which keeps repair_design off their nets,
  # so they are freed for it. They reach the reset synchronizers and the decoder clock mux
  # across the block.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  source $::env(FLOW_DIR)/slow_nets.tcl
  split_slow_nets 320 20 24 BUFx4f_ASAP7_75t_SL
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
repair_timing -hold -hold_margin 3
detailed_placement
check_placement

# WIRES OF CHANGED NETS
# Every net on a new, moved or resized cell, and every net that lost a pin above, loses its
# wires and is routed again.
set changed {}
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
set drc_report $::env(BUILD_DIR)/reports/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter 24 \
  -verbose 1
write_db $::env(ECO_OUT)

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)
puts "$mode routed, after the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 4 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -digits 1
