read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# CHOSEN TRIM
# flow/mux_trim.tsv holds the rise-fall sum on the clk_a path through the clock mux for every
# port stage and drive strength, from the routed nets of the layout before it, and marks the
# one whose worst corner is smallest.
set table [open $::env(FLOW_DIR)/mux_trim.tsv]
set chosen {}
set columns {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {$columns eq ""} {
    set columns $fields
    continue
  }
  if {[lindex $fields [lsearch -exact $columns chosen]] eq "yes"} {
    lappend chosen [lrange $fields 0 2]
  }
}
close $table
if {[llength $chosen] != 1} {
  error "flow/mux_trim.tsv marks [llength $chosen] rows as chosen"
}
lassign [lindex $chosen 0] port_stage leg_master merge_master
puts "trim: port stage $port_stage, leg $leg_master, merge $merge_master"

proc master {name} {
  set found [$::db findMaster ${name}_ASAP7_75t_SL]
  if {$found eq "NULL"} {
    error "no master ${name}_ASAP7_75t_SL"
  }
  return $found
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# DRIVE STRENGTHS
# The mux cells are dont_touch, which blocks a change of master, so it is lifted around it.
proc resize {name cell} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] ne [[master $cell] getName]} {
    $inst swapMaster [master $cell]
  }
  $inst setDoNotTouch $held
}
resize u_clock_mux/u_gate_a/u_nand $leg_master
resize u_clock_mux/u_merge $merge_master

# PORT STAGE
# A buffer takes the place of the port buffer. An inverter pair keeps the port buffer's
# instance as its second inverter, on the net to the leg, and puts the first under the port.
set edited {}
if {[regexp {^(INVx\w+)\+(INVx\w+)$} $port_stage -> first second]} {
  resize clk_a_buffer $second
  set port_net [[$block findBTerm clk_a] getNet]
  set second_inst [$block findInst clk_a_buffer]
  set head [odb::dbInst_create $block [master $first] clk_a_buffer_head]
  set head_net [odb::dbNet_create $block clk_a_inverted]
  $head_net setSigType CLOCK
  [$second_inst findITerm A] disconnect
  [$second_inst findITerm A] connect $head_net
  [$head findITerm A] connect $port_net
  [$head findITerm Y] connect $head_net
  lassign [$second_inst getLocation] x y
  $head setLocation [expr {$x - [[$head getMaster] getWidth]}] $y
  $head setPlacementStatus PLACED
  lappend edited $port_net $head_net
} else {
  resize clk_a_buffer $port_stage
}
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
  puts "changed: $name [[$inst getMaster] getName]"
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
puts "[dict size $changed] nets to route again: [lsort [dict keys $changed]]"

# The fast round that follows routes them with its own changes.
global_route -end_incremental -verbose
global_connect
write_db $::env(ECO_OUT)
