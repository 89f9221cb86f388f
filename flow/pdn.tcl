read_db $::env(BUILD_DIR)/2_3_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and a ring on M6 and M7 in the core margin.
# The M6 straps reach the ring, which feeds the east column of register files too.
# The M7 straps take about a tenth of M7's tracks, well inside the two thirds left to the
# block, and become the block's supply pins.
define_pdn_grid -name core -pins M7
add_pdn_ring -grid core -layers {M6 M7} -widths 0.544 -spacings 0.32 -core_offsets 0.96
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILE GRID
# A register file draws about 8 mW on 8.4 x 28 um at the east edge, where the core grid gave
# it only two M6 straps a rail, and its M5 straps ran 8.6 um to reach them (3.15% static drop
# on VDD). Its own grid has M5 straps at half the pitch and M6 straps every 2.7 um, joined
# to the M7 strap pair over it.
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# Every other macro has its supply on horizontal M4 rails. M5 straps cross them at a 2.7 um
# pitch and join the core's M6 straps above.
define_pdn_grid -name macros -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M7 RESERVATION
# In each 10.8 um pitch of the M7 strap pairs, one band centred in the gap between two pairs
# is kept for the other channels' buses over the block, and the bands together hold a third of
# the die's M7 tracks. Each band is as many tracks wide as that takes (59 tracks, 3.776 um,
# on the 1.2 die's 30 bands; 60 on a die with 29). An obstruction across the die's full height
# keeps our detailed routing out of each; the straps above already leave them clear. A band
# starts half a track ahead of an M7 track, so that it holds whole tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_pitch
set strap_pitch [expr {round(10.8 * $dbu)}]
set pair_left [expr {[$core xMin] + round(2.0 * $dbu)}]
set pair_right [expr {$pair_left + round((2 * 0.544 + 0.32) * $dbu)}]
set gap [expr {$pair_left + $strap_pitch - $pair_right}]
set band_count 0
for {set left [expr {$pair_right + ($gap - 59 * $track_pitch) / 2}]} {$left + 59 * $track_pitch <= [$core xMax]} {incr left $strap_pitch} {
  incr band_count
}
set die_tracks [expr {[$die dx] / $track_pitch}]
set band_tracks [expr {max(59, ($die_tracks + 3 * $band_count - 1) / (3 * $band_count))}]
set band_width [expr {$band_tracks * $track_pitch}]
set bands 0
for {set left [expr {$pair_right + ($gap - $band_width) / 2}]} {$left + $band_width <= [$core xMax]} {incr left $strap_pitch} {
  set start [expr {$track_origin + (($left - $track_origin) / $track_pitch) * $track_pitch - $track_pitch / 2}]
  odb::dbObstruction_create $block $m7 $start [$die yMin] [expr {$start + $band_width}] [$die yMax]
  incr bands
}
if {$bands != $band_count} {
  error "M7 reservation: $bands bands of $band_tracks tracks fit, against $band_count of 59"
}
puts [format "M7 reservation: %d bands of %d tracks (%.2f um), %.1f%% of the core width" $bands $band_tracks \
  [expr {double($band_width) / $dbu}] [expr {100.0 * $bands * $band_width / [$core dx]}]]

write_db $::env(BUILD_DIR)/2_4_pdn.odb
