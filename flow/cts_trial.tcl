read_db $::env(BUILD_DIR)/3_place.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_MODE_A)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own, clocked well ahead of the flops, so
# their clock pins are taken off and hung on the register tree afterwards. Each remembers
# the flops of its old clock net, whose leaf buffers are the places to join.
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

# MUXES STAY AT THE ROOT
# The tree builder moves a clock net's driver to the middle of its sinks, which put the
# glitch-free mux's OR 100 um from its gates. The muxes are fixed where placement left them.
foreach inst [$block getInsts] {
  if {[regexp {^u_(dec_|reg_)?clock_mux/} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# CLOCK TREE
# Only the nets behind the three muxes get a tree: the legs from the clock pins into the
# glitch-free mux stay as they are, because a tree there adds delay to one source and not
# the other. SLVT buffers throughout and wires on M5. Buffers at least 80 um apart cut the
# tree from seven or eight levels to four or five, 37 ps less insertion for 11 ps more skew.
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
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 80 \
  -repair_clock_nets

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each joins the net of the leaf buffer nearest to its clock pin.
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
      set leaf [$driver getNet]
    }
  }
  $iterm connect $leaf
}
detailed_placement
check_placement

# Buffers from repair and the tree join the supply nets here.
global_connect
write_db $::env(BUILD_DIR)/4_cts_trial.odb

# INSERTION AND SKEW IN MODE A
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_A)
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
