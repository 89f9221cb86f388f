set failures 0
proc stop {message} {
  puts "FAIL  $message"
  puts "design figures: cannot be measured"
  exit 1
}

proc figure {verdict name value limit {detail ""}} {
  puts [string trimright [format "%-5s %-22s %6.1f %%   %-18s %s" $verdict $name $value $limit $detail]]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$root/build/flow/6_final.odb"}]
if {![file isfile $database]} {
  stop "no database at $database"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}
puts "design figures of [file tail $database]"

# SLVT LIMIT
# A lower limit may be given to see the check fail. The specification's 35% is never raised.
set slvt_limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
  if {![string is double -strict $::env(SLVT_LIMIT)] || $::env(SLVT_LIMIT) > $slvt_limit} {
    stop "SLVT_LIMIT '$::env(SLVT_LIMIT)' is not a number of at most 35"
  }
  set slvt_limit $::env(SLVT_LIMIT)
}

# INSTANCES BY KIND
# Fillers (CORE SPACER) and taps (CORE WELLTAP) are physical cells only. Every other
# instance that is not a macro is a standard cell, tie cells included.
set count [dict create cell 0 macro 0 tap 0 filler 0]
set area [dict create cell 0.0 macro 0.0 tap 0.0 filler 0.0]
set threshold [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr threshold $flavour
    } else {
      lappend unknown [$master getName]
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
}
set units [$block getDbUnitsPerMicron]
dict for {kind value} $area {
  dict set area $kind [expr {$value / $units / $units}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0.0 || [dict get $count cell] == 0} {
  stop "core area [format %.1f $core_area] um2 with [dict get $count cell] standard cells"
}

# UTILIZATION
# Cells, taps and macros over the core area, without fillers. There is no numeric limit
# for the routed layout, so only a window around the 48% floorplan is held.
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set verdict [expr {$utilization >= 40.0 && $utilization <= 75.0 ? "pass" : "FAIL"}]
figure $verdict utilization $utilization "window 40 to 75 %" [format "%.1f of %.1f um2 core, %d fillers left out" \
  $used $core_area [dict get $count filler]]

set free [expr {$core_area - [dict get $area macro]}]
if {$free <= 0.0} {
  stop "the macros fill the core"
}
set share [expr {100.0 * ([dict get $area cell] + [dict get $area tap]) / $free}]
figure info "cells in the free area" $share "no limit" [format "%.1f um2 of cells and taps in %.1f um2 outside %d macros" \
  [expr {[dict get $area cell] + [dict get $area tap]}] $free [dict get $count macro]]

# SLVT SHARE
if {[llength $unknown]} {
  stop "[llength $unknown] standard cells of no known threshold, such as [lrange [lsort -unique $unknown] 0 2]"
}
set cells [dict get $count cell]
set slvt [expr {100.0 * [dict get $threshold SL] / $cells}]
figure [expr {$slvt <= $slvt_limit ? "pass" : "FAIL"}] "SLVT share" $slvt "limit [format %g $slvt_limit] %" \
  [format "%d SLVT, %d RVT, %d LVT of %d standard cells by instance, %d taps, %d fillers and %d macros left out" \
  [dict get $threshold SL] [dict get $threshold R] [dict get $threshold L] $cells \
  [dict get $count tap] [dict get $count filler] [dict get $count macro]]

if {$failures} {
  puts "design figures: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "design figures: pass"
