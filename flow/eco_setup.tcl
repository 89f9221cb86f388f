read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing.tcl
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)
set db [ord::get_db]

# SETUP BY THRESHOLD SWAP
# The fast round repairs hold only, and its buffers can take a few picoseconds of setup from
# a port path. Each cell on a path under the margin at SS takes its SLVT twin, which has the
# same footprint and pins, so no wire moves and the routed database stays as it is. A cell is
# swapped only if the worst hold slack at FF through it is above the hold margin before the
# swap, which covers the few picoseconds that the twin is faster. The session's timing is not
# read after the swaps, since the swapped cells lose their parasitics in it; the next session
# reads the database afresh.
set setup_margin 5
set hold_margin 15
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "$::env(MODE) before the swap round"
report_worst_slack -max
report_worst_slack -min

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc worst_hold_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The paths go first, since a slack query for hold invalidates them.
set block [ord::get_db_block]
set on_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend on_paths [get_full_name [get_cells -of_objects $pin]]
    }
  }
}

set candidates [dict create]
set kept_back 0
foreach name [lsort -unique $on_paths] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set twin [slvt_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set hold [worst_hold_through [get_cells $name]]
  if {$hold < $hold_margin} {
    puts [format "keep %s %s, hold %.1f ps" $name [[$inst getMaster] getName] $hold]
    incr kept_back
    continue
  }
  dict set candidates $name [list [[$inst getMaster] getName] $twin $hold]
}
dict for {name swap} $candidates {
  lassign $swap old twin hold
  puts [format "swap %s %s -> %s, hold %.1f ps" $name $old $twin $hold]
  replace_cell $name $twin
}
puts "[dict size $candidates] cells swapped to SLVT, $kept_back kept for hold"
write_db $::env(ECO_OUT)
