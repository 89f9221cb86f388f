read_db $::env(BUILD_DIR)/2_2_macros.odb
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                   [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "no macro matches $pattern"
}

# Spread pins evenly along one edge, in the order given, from position first to last.
proc place_side {names side first last} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 0.192} {
    error "$count pins do not fit between $first and $last on the $side edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.5 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_right $along] -pin_size {0.5 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $::die_top] -pin_size {0.024 0.5} -force_to_die_boundary }
    }
    incr index
  }
}

# WEST: EQUALIZER
# Below the map pages, handshake and framing first so they land next to the ingest control.
set map_box [macro_box *u_page0*]
set west_names [concat [ports eq_valid] [ports eq_ready] [ports eq_sof] [ports eq_sos] [ports eq_eos] \
  [ports eq_frame*] [ports eq_data*]]
place_side [lreverse $west_names] west 8.0 [expr {[lindex $map_box 1] - 4.0}]

# EAST: DECODER
# Between the two FIFO halves: dec_data[63:0] beside the low half, the handshake in the
# middle, dec_data[127:64] beside the high half.
set low_box [macro_box *u_low*]
set high_box [macro_box *u_high*]
set low_data {}
set high_data {}
foreach name [ports dec_data*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 64} { lappend low_data $name } else { lappend high_data $name }
}
set east_names [concat $low_data [ports dec_valid] [ports dec_ready] [ports dec_restart] $high_data]
place_side $east_names east [expr {[lindex $low_box 3] + 1.0}] [expr {[lindex $high_box 1] - 1.0}]

# NORTH: MAP BUS AND REGISTER PORT
# West of the middle, clear of the map pages.
set page1_box [macro_box *u_page1*]
set middle [expr {$die_right / 2}]
set north_names [concat [ports map_valid] [ports map_ready] [ports map_first] [ports map_last] [ports map_data*] \
  [ports reg_req] [ports reg_ack] [ports reg_write] [ports reg_addr*] [ports reg_wdata*] [ports reg_rdata*]]
place_side $north_names north [expr {[lindex $page1_box 2] + 4.0}] [expr {$middle - 10.0}]

# NORTH: CLOCKS, RESETS AND MODES
# In the middle, above the clock mux. The two core clocks sit side by side.
set clock_names {clk_rst_n core_rst_n clk_sel clk_a clk_b scan_clk test_mode reg_clk reg_rst_n}
place_side $clock_names north [expr {$middle - 8.64}] [expr {$middle + 8.64}]

# NORTH: DECODER CLOCK AND RESET
# At the east end, so that the decoder side's synchronized reset, which gates dec_valid and
# dec_restart, sits near the FIFO and the dec_ pins.
set profile_box [macro_box *u_profile*]
place_side {dec_clk dec_rst_n} north [expr {[lindex $profile_box 0] - 8.0}] [expr {[lindex $profile_box 0] - 4.0}]

# NORTH: SCAN
set scan_names [concat [ports scan_en] [ports scan_in*] [ports scan_out*]]
place_side $scan_names north [expr {$middle + 10.0}] [expr {min($middle + 40.0, [lindex $profile_box 0] - 4.0)}]

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(BUILD_DIR)/2_3_pins.odb
