read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# OUTLINE
# The core is 3:2 and sized so that cells and macros fill 48% of it, but never lower than
# the store field's two 84 um rows plus a 40 um north band.
set utilization 0.48
set core_area [expr {max(($cell_area + $macro_area) / $utilization, 1.5 * 208.0 * 208.0)}]

# The height is a whole number of 2.16 um, eight rows and 45 M4 tracks, so that macros
# flush with the north edge and with the south edge both have their pins on track. The
# width then keeps the area.
set core_height [expr {round(sqrt($core_area / 1.5) / 2.16) * 2.16}]
set core_width [expr {round($core_area / $core_height / 0.054) * 0.054}]

# The margin holds the core ring and keeps pins off the rows.
set margin [expr {16 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
