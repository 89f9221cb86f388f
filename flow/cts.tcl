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

# A part wider than 30 um (half the perimeter of its box) is halved again, since a gate with 18
# flops spread over 90 um of wire gave 98 ps of slew and was the latest sink of its tree. A part
# is not cut below a set size unless it is twice as wide, since a lone flop on a leaf of its own
# was the earliest sink, and a gate with 9 flops over 70 um the latest.
proc span {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc compact_parts {flops parts limit smallest} {
  set result {}
  foreach part [split_by_location $flops $parts] {
    set wide [span $part]
    if {[llength $part] >= 2 * $smallest && $wide > $limit || [llength $part] >= 2 && $wide > 2 * $limit} {
      set result [concat $result [compact_parts $part 2 $limit $smallest]]
    } else {
      lappend result $part
    }
  }
  return $result
}

set group_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaves_touched [dict create]
set gates_on_parent [dict create]
set gate_count 0
foreach entry $group_gates {
  lassign $entry gate flops
  set parts [expr {max(1, int(round([llength $flops] / 16.0)))}]
  set index 0
  foreach part [compact_parts $flops $parts [expr {30 * $dbu}] 6] {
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
      set net [odb::dbNet_create $block "[$gate getName]_clock_$index"]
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
    dict lappend gates_on_parent [$parent getName] $part_gate
    $part_gate setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $part_gate setPlacementStatus PLACED
    incr index
    incr gate_count
  }
}
# LEAVES AGAIN
# The leaves keep only their ungated flops, so most are lightly loaded and faster than a gate.
# Under each parent whose leaves lost flops, the ungated flops are cut by location into parts
# of up to 28, each no wider than 50 um as the tree builder's clusters, and the parent's leaf
# buffers are reused, one a part at its centre, so that a leaf is loaded as the tree builder
# made it. A part without a leaf left gets a new one. Leaf buffers left over, and the dummy loads that
# the tree builder hung on these leaves to balance them as they were, are removed.
set leaves_removed 0
set leaves_added 0
set dummies_removed 0
set parents_touched [dict create]
dict for {name leaf} $leaves_touched {
  dict set parents_touched [[parent_of $leaf] getName] 1
}
dict for {parent_name unused} $parents_touched {
  set parent [$block findNet $parent_name]
  set leaves {}
  set flops {}
  foreach iterm [$parent getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_leaf* [$inst getName]]} continue
    lappend leaves $inst
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      if {[is_flop [$sink getInst]]} {
        lappend flops [$sink getInst]
      } else {
        odb::dbInst_destroy [$sink getInst]
        incr dummies_removed
      }
    }
  }
  set index 0
  if {[llength $flops] > 0} {
    foreach part [compact_parts $flops [expr {([llength $flops] + 27) / 28}] [expr {50 * $dbu}] 12] {
      if {$index < [llength $leaves]} {
        set leaf [lindex $leaves $index]
      } else {
        set leaf [odb::dbInst_create $block $leaf_master "clkbuf_leaf_extra_$leaves_added"]
        set net [odb::dbNet_create $block "clknet_leaf_extra_$leaves_added"]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $parent
        [$leaf findITerm Y] connect $net
        $leaf setPlacementStatus PLACED
        lappend leaves $leaf
        incr leaves_added
      }
      set net [[$leaf findITerm Y] getNet]
      set sum_x 0
      set sum_y 0
      foreach flop $part {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $net
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $leaf setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      incr index
    }
  }
  foreach leaf [lrange $leaves $index end] {
    set net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr leaves_removed
  }
}
puts "[llength $macro_gates] macro gates, $gate_count register gates from [llength $group_gates] groups, $leaves_added leaf buffers added, $leaves_removed leaf buffers and $dummies_removed dummy loads removed"

# GATE PARENTS
# The gates add leaf-level drivers, and hung on the leaves' parents they loaded them to 100 fF
# and delayed the leaves there by up to 200 ps. Each parent with gates therefore gets more
# buffers of its own level. Its leaves and gates, and any macro gate on it, are cut by location
# into parts of up to 12 and no wider than 60 um, each driven by a BUFx12f from the net ahead of
# the parent's buffer (the first part by that buffer itself). The buffers stand where the tree
# builder put the parent's buffer, so the net ahead keeps its short wires. Moved to their parts'
# centres, they drew that net out to 160 um and spread the arrivals at the parents by 59 ps.
# A part more than 25 um away has its buffer halfway to its centre, since parts 80 to 128 um
# from the buffer were the tree's latest sinks, 100 ps after those beside it.
foreach entry $macro_gates {
  set gate [lindex $entry 0]
  set parent [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  dict lappend gates_on_parent [$parent getName] $gate
}
set parent_buffer_count 0
set nets_ahead [dict create]
set moved 0
set far [expr {25 * $dbu}]
dict for {parent_name gates} $gates_on_parent {
  set parent [$block findNet $parent_name]
  set parent_buffer [[$parent getFirstOutput] getInst]
  set ahead [[$parent_buffer findITerm A] getNet]
  lassign [$parent_buffer getLocation] parent_x parent_y
  set loads $gates
  set inputs [dict create]
  foreach gate $gates {
    dict set inputs [$gate getName] CLK
  }
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      dict set inputs [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  set index 0
  foreach part [compact_parts $loads [expr {([llength $loads] + 11) / 12}] [expr {60 * $dbu}] 3] {
    if {$index == 0} {
      set buffer $parent_buffer
      set net $parent
    } else {
      set buffer [odb::dbInst_create $block $leaf_master "clkbuf_split_$parent_buffer_count"]
      set net [odb::dbNet_create $block "clknet_split_$parent_buffer_count"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $ahead
      [$buffer findITerm Y] connect $net
      incr parent_buffer_count
    }
    set sum_x 0
    set sum_y 0
    foreach load $part {
      [$load findITerm [dict get $inputs [$load getName]]] connect $net
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $part]}]
    set centre_y [expr {$sum_y / [llength $part]}]
    if {abs($centre_x - $parent_x) + abs($centre_y - $parent_y) > $far} {
      $buffer setLocation [expr {($centre_x + $parent_x) / 2}] [expr {($centre_y + $parent_y) / 2}]
      incr moved
    } else {
      $buffer setLocation $parent_x $parent_y
    }
    $buffer setPlacementStatus PLACED
    incr index
  }
  dict set nets_ahead [$ahead getName] $ahead
}
puts "$parent_buffer_count buffers added beside the [dict size $gates_on_parent] leaf parents that drive gates, $moved buffers halfway to distant parts"

# NETS AHEAD
# The parts' buffers add loads to the net ahead of each parent, up to 15 spread over 70 um,
# while its driver stays where the tree builder put it for the loads it had. On the 1.3
# placement with 60-track M7 bands a level-3 buffer 40 um from the centre of its new loads
# gave them 77 ps stages and the tree's latest sinks (357.5 ps at SS, limit 350). Each net
# ahead's driver therefore moves to the centre of its loads; on that placement the core
# tree's sinks then spanned 274.5 to 329.1 ps, against 267.2 to 360.6. Moving the level-2
# buffers as well, away from the branch points, made it 293.3 to 342.9.
set ahead_moved 0
dict for {name ahead} $nets_ahead {
  set driver [[$ahead getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$ahead getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $driver setPlacementStatus PLACED
  incr ahead_moved
}
puts "$ahead_moved drivers of nets ahead of gate parents moved to their loads' centres"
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

# LEAF BALANCE
# A leaf buffer or register gate of the core tree whose earliest sink is more than 74 ps ahead
# of the tree's latest sink takes the next smaller size of its kind, as long as that keeps its
# sinks within range and their slew under 50 ps at SS, until its earliest sink is in range.
# The leaves beside their parents, lightly loaded after the gates took their flops, were up to
# 10 ps too early.
proc sink_range {driver output} {
  set earliest 1e30
  set latest -1e30
  set slew 0
  foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $earliest $latest $slew]
}

proc clock_root_of {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return other
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "clkbuf_core_root"} {
      return core
    }
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      return other
    }
  }
}

set core_drivers {}
set tree_latest -1e30
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_leaf* $name]} {
    set output Y
  } elseif {[string match ICGx4* $master]} {
    set output GCLK
  } else {
    continue
  }
  if {[clock_root_of $inst] ne "core"} continue
  lappend core_drivers [list $inst $output]
  set tree_latest [expr {max($tree_latest, [lindex [sink_range $inst $output] 1])}]
}
set smaller {
  BUFx12f_ASAP7_75t_SL {BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  ICGx4_ASAP7_75t_SL {ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}
}
set bound [expr {$tree_latest - 74}]
set resized 0
foreach entry $core_drivers {
  lassign $entry driver output
  lassign [sink_range $driver $output] earliest latest
  if {$earliest >= $bound} continue
  foreach master [dict get $smaller [[$driver getMaster] getName]] {
    set before [[$driver getMaster] getName]
    replace_cell [$driver getName] $master
    # replace_cell drops the estimated wires of the cell's nets, which would then time as
    # ideal, so they are estimated again before the sinks are read.
    estimate_parasitics -placement
    lassign [sink_range $driver $output] earliest latest slew
    if {$latest > $tree_latest || $slew > 50} {
      replace_cell [$driver getName] $before
      estimate_parasitics -placement
      break
    }
    incr resized
    if {$earliest >= $bound} break
  }
}
puts [format "leaf balance: latest sink %.1f, %d size steps on %d core leaf drivers" $tree_latest $resized [llength $core_drivers]]
estimate_parasitics -placement

# SCAN CHAINS BY LEAF
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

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
