# LEFTOVER HOLD ENDPOINTS
# repair_timing can stop with RSZ-0064 and leave endpoints below its margin, and it has left
# one worse than it found it. Each endpoint still short of the margin gets a buffer at its own
# pin, in up to four rounds, so that the delay goes on that branch alone.
proc repair_hold_leftovers {margin} {
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} continue
      lappend short [get_full_name $pin]
    }
    if {![llength $short]} break
    foreach name [lsort -unique $short] {
      set pin [get_pins $name]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_leftover_${round}_$added -net_name hold_leftover_net_${round}_$added
      incr added
    }
    puts "leftover hold round $round: [llength $short] endpoints buffered"
  }
  puts "leftover hold buffers: $added"
}
