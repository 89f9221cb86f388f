# SLOW NETS
# repair_design buffers a net from its driver, and on a routed net with many loads that is not
# enough: in the first 1.3 layout a crossbar select net of 96 loads, re-buffered by the ECO's
# repair_design onto one BUFx16f, still reached 342 ps of slew at its far pins (limit 320),
# since its wire ran from load to load. Each net that still has a pin over the limit less a
# margin has its loads cut by location into parts of up to a set count, and each part gets a
# buffer of its own at its centre, driven from the net.
proc slow_net_parts {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap entry $pins {lindex $entry 1}]
  set ys [lmap entry $pins {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [slow_net_parts [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [slow_net_parts [lrange $sorted $half end] $size]]
}

proc split_slow_nets {limit margin size buffer_cell {halve_small 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The limit less the margin is set on the design for the report alone, then relaxed again so
  # that the Liberty's limit binds.
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 10000 [current_design]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
    dict set nets [$db_net getName] [list $db_net $net]
  }
  set added 0
  dict for {name entry} $nets {
    lassign $entry db_net net
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects $net] {
      dict set sta_pins [string map [list "\\" ""] [get_full_name $pin]] $pin
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list [$iterm getInst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$iterm getMTerm] getName]]
    }
    # A net of no more loads than a part is left to repair_design, unless halve_small is set:
    # then one of four loads or more is halved. On the second 1.3 build a BUFx2 net of 23 loads
    # over 75 um, left to repair_design at 300 ps, reached 328.8 ps once a gate on it had moved.
    if {[llength $loads] <= $size && (!$halve_small || [llength $loads] < 4)} {
      puts "slow net $name: [llength $loads] loads, left to repair_design"
      continue
    }
    set part_size [expr {[llength $loads] <= $size ? ([llength $loads] + 1) / 2 : $size}]
    set parts [slow_net_parts $loads $part_size]
    set index 0
    foreach part $parts {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $part {
        lassign $entry inst x y mterm
        lappend pins [dict get $sta_pins [string map [list "\\" ""] [$inst getName]/$mterm]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $part]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name slow_net_$added -net_name slow_net_$added
      incr index
      incr added
    }
    puts "slow net $name: [llength $loads] loads cut into $index parts"
  }
  puts "slow nets: [dict size $nets] nets, $added buffers"
  return $added
}
