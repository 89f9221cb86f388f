set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set next NULL
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return "none"
}

set root [file dirname [file dirname [file normalize [info script]]]]
if {[catch {read_db $::env(DB)} message]} {
  puts "FAIL cannot read the database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Cells and macros fill 48% of the core at the floorplan. Scan, taps and repair may add
# up to twelve points by the end of placement.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 46.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% is outside 46%% to 60%%" $utilization]
}
set floorplan [read [open $root/flow/floorplan.tcl]]
if {![regexp {set utilization 0\.48\M} $floorplan]} {
  fail "flow/floorplan.tcl does not size the core for 48%"
}

# MACROS
# Every macro on the manufacturing grid, with its pins on M4 tracks, fixed, and clear of the
# others. No cell within 1.08 um of a macro, or within 2.16 um of its pin edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, 24 expected"
}
set grid [expr {round(0.001 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box yMin] % $track} {
    fail "$name has its pins off the M4 tracks"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set overlap [$other getBBox]
    if {[$box xMin] < [$overlap xMax] && [$overlap xMin] < [$box xMax] && [$box yMin] < [$overlap yMax] && [$overlap yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

set halo [expr {round(1.08 * $dbu)}]
set keepout [expr {round(2.16 * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "MY" ? $halo : $keepout}]
  set east [expr {[$inst getOrient] eq "MY" ? $keepout : $halo}]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo / 2}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo / 2}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# MACRO PLACES
# Store field flush south in two rows of nine, bank 1 below bank 0, slot s in column s,
# even columns mirrored, pin edges of a pair 16 um apart. Map pages in the north-west
# corner, profile and contexts in the north-east corner, FIFO halves on the east edge.
proc expect {inst orientation edges} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], $orientation expected"
  }
  foreach edge $edges {
    switch $edge {
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
      west  { set gap [expr {[$box xMin] - [$core xMin]}] }
      east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    }
    if {$gap != 0} {
      fail "[$inst getName] is [format %.3f [microns $gap]] um off the $edge edge"
    }
  }
}

set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {_slot\\?\[(\d+)\\?\]\.u_bank(\d)} [$inst getName] -> slot bank]} {
    fail "store bank [$inst getName] has no slot in its name"
    continue
  }
  dict set banks $slot $bank $inst
  expect $inst [expr {$slot % 2 ? "R0" : "MY"}] [expr {$bank ? "south" : ""}]
}
for {set slot 0} {$slot < 9} {incr slot} {
  if {![dict exists $banks $slot 0] || ![dict exists $banks $slot 1]} {
    fail "slot $slot lacks a bank"
    continue
  }
  set upper [[dict get $banks $slot 0] getBBox]
  set lower [[dict get $banks $slot 1] getBBox]
  # The lowest pin of bank 0 lies 48 nm above its edge and must clear bank 1's M4
  # obstruction by 72 nm, the spacing to wide metal.
  set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
  if {[$upper xMin] != [$lower xMin] || $gap < 0.048 || $gap > 1.08} {
    fail [format "bank 0 of slot %d is not above bank 1 with a gap of 0.048 to 1.08 um (%.3f)" $slot $gap]
  }
  if {$slot % 2 && [dict exists $banks [expr {$slot - 1}] 1]} {
    set left [[dict get $banks [expr {$slot - 1}] 1] getBBox]
    set channel [microns [expr {[$lower xMin] - [$left xMax]}]]
    if {$channel < 15.0 || $channel > 17.0} {
      fail [format "the channel of slots %d and %d is %.2f um wide" [expr {$slot - 1}] $slot $channel]
    }
  }
  if {$slot > 0 && [dict exists $banks [expr {$slot - 1}] 1]} {
    if {[[[dict get $banks [expr {$slot - 1}] 1] getBBox] xMin] >= [$lower xMin]} {
      fail "slot $slot is not east of slot [expr {$slot - 1}]"
    }
  }
}

proc macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}
set page0 [macro *u_page0*]
set page1 [macro *u_page1*]
set profile [macro *u_profile*]
set contexts [macro *u_contexts*]
set low [macro *u_low*]
set high [macro *u_high*]
if {$page0 ne ""} { expect $page0 MY {north west} }
if {$page1 ne ""} { expect $page1 R0 {north} }
if {$profile ne ""} { expect $profile R0 {north east} }
if {$contexts ne ""} { expect $contexts R0 {east} }
if {$low ne ""} { expect $low R0 {east} }
if {$high ne ""} { expect $high R0 {east} }

# PIN SIDES
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
  }
  return none
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name in {dec_clk dec_rst_n}} {
    set wanted north
  } elseif {[string match eq_* $name]} {
    set wanted west
  } elseif {[string match dec_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, $wanted expected"
  }
}

# ROUTING LAYERS
# Nothing above M7, and a third of M7 left to the buses over the block.
set routing [read [open $root/flow/routing.tcl]]
if {![regexp -- {-signal M2-M7\M} $routing] || ![regexp -- {-clock M4-M7\M} $routing]} {
  fail "flow/routing.tcl does not route on M2 to M7"
}
if {![regexp {set_global_routing_layer_adjustment M7 ([0-9.]+)} $routing -> reserve] || $reserve < 0.34} {
  fail "flow/routing.tcl does not reserve a third of M7"
}
set top [[[ord::get_db] getTech] findLayer M7]

# M7 RESERVATION
# Bands of obstruction on M7 across the die's full height, holding at least a third of the
# die's M7 tracks, and no supply wire of ours inside one. Signal wires are judged on the
# routed layout.
lassign [[$block findTrackGrid $top] getGridPatternX 0] track_origin track_count track_pitch
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $top} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    fail "an M7 obstruction at x [format %.3f [microns [$box xMin]]] does not span the die"
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
set reserved 0
set last -1
foreach band [lsort -integer -index 0 $bands] {
  lassign $band x1 x2
  if {$x1 < $last} {
    fail "M7 obstructions overlap at x [format %.3f [microns $x1]]"
  }
  set last $x2
  for {set track $track_origin} {$track < $x2} {incr track $track_pitch} {
    if {$track - $track_pitch / 2 >= $x1 && $track + $track_pitch / 2 <= $x2} {
      incr reserved
    }
  }
}
set die_tracks [expr {[$die dx] / $track_pitch}]
puts [format "M7 reservation: %d bands, %d of %d tracks (%.1f%%)" [llength $bands] $reserved $die_tracks \
  [expr {100.0 * $reserved / $die_tracks}]]
if {3 * $reserved < $die_tracks} {
  fail "M7 obstructions hold $reserved of $die_tracks M7 tracks, less than a third"
}
proc in_band {x1 x2} {
  foreach band $::bands {
    if {$x1 < [lindex $band 1] && [lindex $band 0] < $x2} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top && [in_band [$wire xMin] [$wire xMax]]} {
        fail "supply wire of [$net getName] in a reserved M7 band at x [format %.3f [microns [$wire xMin]]]"
        break
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        fail "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
# Eight chains from scan_in to scan_out, at most 2,000 flops each, each on one clock, and
# every scan flop on a chain. Repair may have put buffers into a chain.
proc chain_next {net index} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found end
      }
    }
  }
  return $found
}

set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set roots {}
  set next [expr {$net eq "NULL" ? {} : [chain_next $net $index]}]
  while {[llength $next] == 1 && $next ne "end" && $length <= 2000} {
    incr length
    lappend roots [clock_root [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
    set next [expr {$net eq "NULL" ? {} : [chain_next $net $index]}]
  }
  if {$next ne "end"} {
    fail "scan_in\[$index\] does not reach scan_out\[$index\] through one chain of at most 2,000 flops"
    continue
  }
  incr stitched $length
  set roots [lsort -unique $roots]
  puts [format "scan chain %d: %d flops, clock %s" $index $length [join $roots ", "]]
  if {[llength $roots] != 1} {
    fail "scan chain $index crosses clocks: $roots"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
