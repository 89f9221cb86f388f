read_db $::env(BUILD_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master_name} {
  set found {}
  foreach inst [macros_matching *] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macro pins sit at 0.012 um plus a whole number of M4 tracks, so a macro's y must be a
# multiple of 0.048 um to put them on track.
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc cell_area {patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  return $area
}

# STORE FIELD GEOMETRY
set banks [macros_of fakeram_256x128]
set bank_width [width [lindex $banks 0]]
set bank_height [height [lindex $banks 0]]
set channel 16.0
set pair_width [expr {2 * $bank_width + $channel}]
set field_width [expr {4 * $pair_width + $bank_width}]

# STRIP WIDTHS
# The room beside the field is shared in proportion to the logic that sits there:
# ingest and grant lookup to the west, plan pass, drain and FIFO to the east.
set page0 [macros_matching *u_page0*]
set page1 [macros_matching *u_page1*]
set map_width [width $page0]
set map_channel 10.8
set west_minimum [expr {2 * $map_width + $map_channel + 4.32}]
set east_minimum [expr {$bank_width + 21.6}]
set spare [expr {$core_right - $core_left - $field_width}]
set west_area [cell_area {u_ingest/* u_lookup/*}]
set east_area [cell_area {u_context/* u_drain/* u_fifo/*}]
if {$west_area + $east_area > 0} {
  set west_width [expr {$spare * $west_area / ($west_area + $east_area)}]
} else {
  set west_width [expr {$spare / 2}]
}
set west_width [expr {max($west_width, $west_minimum)}]
set west_width [expr {min($west_width, $spare - $east_minimum)}]
if {$west_width < $west_minimum} {
  error "core too narrow for the store field: [format %.1f $spare] um beside it"
}
set field_left [expr {$core_left + round($west_width / 0.054) * 0.054}]
puts [format "west strip %.2f um, field %.2f um, east strip %.2f um" \
  [expr {$field_left - $core_left}] $field_width [expr {$core_right - $field_left - $field_width}]]

# STORE BANKS
# The lowest pin of a bank lies 48 nm above its edge, and the bank below is a wide M4
# obstruction, which M4 must clear by 72 nm. Abutted, the two rows left nine spacing
# markers that detailed routing could not remove, so the rows stand ten M4 tracks apart.
set bank_gap 0.48
# Bank 1 of slot s in the south row, bank 0 above it, both in column s. The left column of
# each pair is mirrored so that the pins of four banks face one channel. Column 8 is
# mirrored too and faces the lane merge in the east strip.
foreach inst $banks {
  if {![regexp {_slot\\?\[(\d+)\\?\]\.u_bank(\d)} [$inst getName] -> slot bank]} {
    error "store bank [$inst getName] has no slot and bank in its name"
  }
  set pair [expr {$slot / 2}]
  set x [expr {$field_left + $pair * $pair_width}]
  if {$slot % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $bank_width + $channel}]
    set orientation R0
  }
  set y [expr {$bank == 1 ? $core_bottom : $core_bottom + $bank_height + $bank_gap}]
  put $inst $x $y $orientation
}

# MAP PAGES
# North-west corner, page 0 mirrored so both pages face one channel.
put $page0 $core_left [expr {$core_top - [height $page0]}] MY
put $page1 [expr {$core_left + $map_width + $map_channel}] [expr {$core_top - [height $page1]}] R0

# PROFILE AND CONTEXTS
# North-east corner, pins facing the plan pass to the west.
set profile [macros_matching *u_profile*]
set contexts [macros_matching *u_contexts*]
set profile_bottom [expr {$core_top - [height $profile]}]
set contexts_bottom [on_track [expr {$profile_bottom - [height $contexts]}]]
put $profile [expr {$core_right - [width $profile]}] $profile_bottom R0
put $contexts [expr {$core_right - [width $contexts]}] $contexts_bottom R0

# OUTPUT FIFO
# Both halves flush east, halfway between the contexts and the south edge, with a band
# between them for the dec_ pins at eight M4 tracks each: low half below, high above.
set decoder_pins 0
foreach bterm [$block getBTerms] {
  if {[string match dec_* [$bterm getName]] && [$bterm getName] ni {dec_clk dec_rst_n}} {
    incr decoder_pins
  }
}
set pin_band [expr {$decoder_pins * 0.384 + 2.0}]
set fifo_middle [expr {($core_bottom + $contexts_bottom) / 2}]
set low [macros_matching *u_low*]
set high [macros_matching *u_high*]
put $low [expr {$core_right - [width $low]}] [on_track [expr {$fifo_middle - $pin_band / 2 - [height $low]}]] R0
put $high [expr {$core_right - [width $high]}] [on_track [expr {$fifo_middle + $pin_band / 2}]] R0

# HALOS
# Rows stop 2.16 um short of a macro's sides, which keeps its M4 pins reachable, and two
# rows short of its top and bottom.
cut_rows -halo_width_x 2.16 -halo_width_y 0.54

# REPORT
foreach inst [macros_matching *] {
  set box [$inst getBBox]
  puts [format "%-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $::env(BUILD_DIR)/2_2_macros.odb
