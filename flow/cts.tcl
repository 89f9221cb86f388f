read_db $::env(BUILD_DIR)/3_place.odb

source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_MODE_A)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# CLOCK GATES OFF THE TREE
# A gate takes the place of a leaf buffer, so that a gated sink passes as many stages as an
# ungated one. The tree is built as if each gate's flops sat on the gate's own clock, and the
# gates are hung on it afterwards. A macro's gate drives its clock pin alone.
set macro_gates {}
set group_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  set macro_pins {}
  set flops {}
  foreach sink [$gated getITerms] {
    if {[$sink getInst] eq $inst} continue
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend macro_pins $sink
    } elseif {[is_flop [$sink getInst]]} {
      lappend flops [$sink getInst]
    } else {
      error "[$inst getName] drives [[$sink getInst] getName], which is neither a flop nor a macro"
    }
  }
  if {[llength $macro_pins] == 1 && [llength $flops] == 0} {
    lappend macro_gates [list $inst [lindex $macro_pins 0] $clock]
  } elseif {[llength $macro_pins] == 0 && [llength $flops] > 0} {
    foreach flop $flops {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $clock
    }
    lappend group_gates [list $inst $flops]
  } else {
    error "[$inst getName] drives [llength $macro_pins] macro pins and [llength $flops] flops"
  }
  [$inst findITerm CLK] disconnect
}
puts "[llength $macro_gates] macro clock gates and [llength $group_gates] register group gates taken off the tree"

# Each macro gate keeps the flops of its clock net, to find its leaf once the tree is built.
set gate_flops [dict create]
foreach entry $macro_gates {
  lassign $entry gate pin clock
  set flops {}
  foreach sink [$clock getITerms] {
    if {[is_flop [$sink getInst]]} {
      lappend flops [$sink getInst]
    }
  }
  if {[llength $flops] == 0} {
    error "no flop shares the clock of [$gate getName]"
  }
  dict set gate_flops [$gate getName] $flops
}

# MUXES AT THE ROOT
# The tree builder moves a net's driver towards its sinks, so the mux cells are held
# where placement put them, under their clock pins.
foreach inst [$block getInsts] {
  if {[regexp {^u_(dec_|reg_)?clock_mux/} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ROOT BUFFER AT THE MERGE
# The merge's rise and fall are balanced for a light load, so it drives one buffer beside it, and the
# tree starts at that buffer. Left to the tree builder, the merge drove 109 um of wire to a root
# buffer at the die's centre (13 fF), and its falling edge came about 28 ps after its rising one.
set merge [$block findInst u_clock_mux/u_merge]
set core_net [[$merge findITerm Y] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_core_root]
set merge_net [odb::dbNet_create $block core_clk_merge]
$merge_net setSigType CLOCK
$merge setDoNotTouch 0
[$merge findITerm Y] disconnect
[$merge findITerm Y] connect $merge_net
$merge setDoNotTouch 1
[$root_buffer findITerm A] connect $merge_net
[$root_buffer findITerm Y] connect $core_net
lassign [$merge getLocation] merge_x merge_y
$root_buffer setLocation [expr {$merge_x + [[$merge getMaster] getWidth]}] $merge_y
$root_buffer setPlacementStatus PLACED
detailed_placement
$root_buffer setPlacementStatus FIRM
lassign [$root_buffer getLocation] root_x root_y
puts "root buffer at [expr {($root_x - $merge_x) / double([$block getDbUnitsPerMicron])}] um from the merge"

# CLOCK TREE
# Trees start at the three mux outputs. The legs into the glitch-free mux get none,
# because a tree there would delay one source and not the other. On the first placement,
# with the SRAM clock pins hung on the register tree, the core tree's insertion at SS was
# 296 to 375 ps with BUFx8 to BUFx24, 294 to 364 with automatic clustering, 297 to 365
# with BUFx12, 276 to 349 with BUFx16f and 269 to 343 with BUFx12f alone (skew 74 ps).
# BUFx12f alone it is. Buffers 120 um apart, or clusters of 20 within 40 um, lowered the
# earliest sinks but not the latest, and raised skew to 92 and 96 ps.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match u_clock_mux/* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[lsearch -exact $tree_nets [$net getName]] < 0} {
    lappend tree_nets [$net getName]
  }
}
puts "clock trees on: $tree_nets"
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 80 \
  -repair_clock_nets
$root_buffer setDoNotTouch 1

# LEAVES
# The leaf buffer that drives a flop, and the net ahead of it.
proc leaf_of {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$flop getName] has no clock driver after the tree"
  }
  return [$driver getInst]
}

proc parent_of {leaf} {
  return [[$leaf findITerm A] getNet]
}

# MACRO GATES
# Each macro clock pin's gate is an ICGx8DC, within 1.2 ps of the BUFx12f that drove the pin
# in release 1.2 at every corner. It is placed outside the macro's pin edge and driven from
# the parent of the leaf buffer nearest the pin. Hung straight on a leaf, the pins' load made
# them the latest sinks of their trees.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_gates {
  lassign $entry gate pin clock
  lassign [$pin getAvgXY] found x y
  set best 1e30
  foreach flop [dict get $gate_flops [$gate getName]] {
    set leaf [leaf_of $flop]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set parent [parent_of $leaf]
    }
  }
  $gate swapMaster $macro_gate_master
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set macro [$pin getInst]
  if {[$macro getOrient] eq "MY"} {
    set gate_x [expr {$x + round(2.3 * $dbu)}]
  } else {
    set gate_x [expr {$x - round(2.3 * $dbu) - [$macro_gate_master getWidth]}]
  }
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
}

# REGISTER GROUP GATES
# A group gets one ICGx4 for about every 16 flops (about 14 fF), which matches a loaded leaf
# buffer within 0.7 ps. Its flops are cut by location into that many parts of equal count,
# each part's gate is placed at the part's centre, and driven from the parent of the leaf
# buffer that clocked most of the part in the built tree. A leaf left without sinks goes.
proc split_by_location {flops parts} {
  if {$parts <= 1} {
    return [list $flops]
  }
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $along $points] { lindex $point 0 }]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                 [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set group_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set leaves_touched [dict create]
set gate_count 0
foreach entry $group_gates {
  lassign $entry gate flops
  set parts [expr {max(1, int(round([llength $flops] / 16.0)))}]
  set index 0
  foreach part [split_by_location $flops $parts] {
    set votes [dict create]
    set sum_x 0
    set sum_y 0
    foreach flop $part {
      set leaf [leaf_of $flop]
      dict incr votes [$leaf getName]
      dict set leaves_touched [$leaf getName] $leaf
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set parent [parent_of [$block findInst $leaf_name]]
    if {$index == 0} {
      set part_gate $gate
      set net [[$gate findITerm GCLK] getNet]
    } else {
      set part_gate [odb::dbInst_create $block $group_gate_master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gate getName]_$index"]
      foreach term {ENA SE} {
        [$part_gate findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$part_gate findITerm GCLK] connect $net
    }
    $net setSigType CLOCK
    foreach flop $part {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $net
    }
    [$part_gate findITerm CLK] connect $parent
    $part_gate setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $part_gate setPlacementStatus PLACED
    incr index
    incr gate_count
  }
}
set removed 0
dict for {name leaf} $leaves_touched {
  set net [[$leaf findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  incr removed
}
puts "[llength $macro_gates] macro gates, $gate_count register gates from [llength $group_gates] groups, $removed leaf buffers left without sinks removed"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the tree's mean arrival, so the SDC is read again, after the
# parasitics, since it picks the register nearest that mean when it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_A)
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# TIMING REPAIR
# Only the slow corner is loaded here: with the fast one too, the tree builder picks a dummy
# load from the fast Liberty and finds no layout for it (CTS-0118). Hold at the fast corner
# is repaired ahead of global routing.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 2
detailed_placement
check_placement -verbose

global_connect
write_db $::env(BUILD_DIR)/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
puts "mode_a after the tree at SS"
report_tns
report_wns
report_worst_slack -max
report_tns -min
report_worst_slack -min
report_checks -path_delay max -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/clock_report.tcl
