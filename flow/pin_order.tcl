read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PIN SHAPES
# A pin's side is the die edge nearest to its shape. The supply straps run the full height
# of the block, so they count to the north side, where the chip's M7 grid crosses them.
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set distance [dict create \
        N [expr {[$die yMax] - [$box yMax]}] \
        S [expr {[$box yMin] - [$die yMin]}] \
        E [expr {[$die xMax] - [$box xMax]}] \
        W [expr {[$box xMin] - [$die xMin]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      lappend rows [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $side \
        [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
    }
  }
}

# ORDER ALONG EACH SIDE
# North and south count from the west end, east and west from the south end.
set file [open $::env(PIN_ORDER) w]
puts $file "pin,direction,use,side,layer,x_um,y_um,width_um,height_um,order"
foreach side {N E S W} {
  set along [expr {$side in {N S} ? 5 : 6}]
  set order 0
  foreach row [lsort -real -index $along [lsearch -all -inline -index 3 $rows $side]] {
    lassign $row name direction use side layer x y width height
    puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%d" $name $direction $use $side $layer \
      $x $y $width $height [incr order]]
  }
}
close $file
puts "wrote [llength $rows] pin shapes to $::env(PIN_ORDER)"
