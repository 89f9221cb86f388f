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
# fast round's route. It repairs no timing. It also moves the clock cells off the rows beside
# the macros (below).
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

# CLOCK CELLS OFF THE ROWS BESIDE THE MACROS
# The core grid's M5 straps stop at the macro grids' halo, 1.08 um from each macro, but the
# rows are cut only 0.54 um from it (macros.tcl), so the rows in between have M1 and M2 rails
# with no strap above them across the macro's width and take their current from the channels
# at its ends. On the second 1.3 build the tree stage had put five clock buffers in the row
# above the store banks of the east columns, and sign-off read 3.5% (VDD) and 3.8% (VSS) of
# static drop there, against 3%. Every clock buffer, gate and dummy load in those rows moves
# clear of them; legalization and the fast round's route follow. The other cells
# there switch far less often. They move first, so that the slow-net split below sees where
# their pins now are.
# The rail on the halo's edge is weak too: a buffer moved just clear of the halo, onto the VSS
# rail 1.08 um above the banks, read 5.2% there. The reach is therefore the halo and one row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron]) + $row_height}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$box yMin] [$box yMax]]
  }
}
set clock_cells_moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock_cell [string match ICG* [$master getName]]
  if {!$clock_cell} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [regexp {^(BUF|INV)} [$master getName]]} {
        set clock_cell 1
      }
    }
  }
  if {!$clock_cell} continue
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    lassign $macro_box x0 y0 x1 y1 macro_bottom macro_top
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lassign [$inst getLocation] x y
    if {[$box yMin] >= $macro_top} {
      $inst setLocation $x $y1
    } else {
      $inst setLocation $x [expr {$y0 - [$box dy]}]
    }
    incr clock_cells_moved
    puts "clock cell [$inst getName] ([$master getName]) moved clear of the halo of the macro at y [expr {$macro_bottom / 1000.0}] to [expr {$macro_top / 1000.0}] um"
    break
  }
}
puts "$clock_cells_moved clock cells moved clear of the macros' grid halo"

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
split_slow_nets 320 20 24 BUFx4f_ASAP7_75t_SL 1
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
