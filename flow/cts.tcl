read_db $::env(BUILD_DIR)/3_place.odb

source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_MODE_A)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# Left on their nets, the macros get a tree of their own that clocks them well ahead of
# the flops. Their clock pins are taken off here, each with the flops of its old net,
# and joined to the register tree once it is built.
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set flops {}
    foreach sink [$net getITerms] {
      if {[is_flop [$sink getInst]]} {
        lappend flops [$sink getInst]
      }
    }
    if {[llength $flops] == 0} {
      error "no flop shares the clock of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend macro_clocks [list $iterm $flops]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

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

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, driven from the parent of the leaf buffer
# nearest to it, and placed outside the macro's pin edge. Hung straight on a leaf, the
# pins' load made them the latest sinks of their trees (core skew 80.2 ps, of which 9 ps
# from the contexts' pins); with a buffer each, the core skew was 69.9 ps and the decoder
# tree's 29.7 ps instead of 74.5.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers [dict create]
foreach pair $macro_clocks {
  lassign $pair iterm flops
  lassign [$iterm getAvgXY] found x y
  set best 1e30
  foreach flop $flops {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  set macro [$iterm getInst]
  set key "[$macro getName] [$parent getName]"
  if {![dict exists $macro_buffers $key]} {
    set name "clkbuf_macro_[dict size $macro_buffers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    if {[$macro getOrient] eq "MY"} {
      set buffer_x [expr {$x + round(2.3 * $dbu)}]
    } else {
      set buffer_x [expr {$x - round(2.3 * $dbu) - [$buffer_master getWidth]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key $net
  }
  $iterm connect [dict get $macro_buffers $key]
}
puts "[dict size $macro_buffers] SRAM clock buffers"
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
