# SESSION AND DESIGN POWER
source [file join [file dirname [file normalize [info script]]] power_by_mode.tcl]
set scene [sta::cmd_scene]
set name_tag "${workload}_${mode}_$corner"

# UNITS
# A cell belongs to the unit named by the first part of its instance name. Cells that the flow
# added at the top level are grouped by the name prefix that each stage gives them.
proc unit_of {name} {
  set head [lindex [split $name /] 0]
  if {[string match u_* $head]} {
    return $head
  }
  foreach {pattern unit} {
    {^(clkbuf|clkload|clknet|clk_a_buffer|clk_b_buffer|scan_clk_buffer)} clock_buffers
    {^hold} hold_buffers
    {^(input|output)[0-9]} port_buffers
    {^(place|load_slew|wire|rebuffer|split|max_cap|max_length|repair)} repair_buffers
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other_flow_cells
}

# CELL CLASSES
# Clock tree: every cell that drives a clock network (buffers, inverters, clock gates) and
# every cell of the three clock muxes. Registers: flops and latches outside the muxes.
set clock_mux_units {u_clock_mux u_dec_clock_mux u_reg_clock_mux}
set clock_driver [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
    set pin_name [get_full_name $pin]
    dict set clock_driver [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]] 1
  }
}

puts "breakdown: [dict size $clock_driver] clock drivers, [clock format [clock seconds] -format %T]"
set cells [dict create]
foreach inst [get_cells -filter "ref_name !~ FILLER*"] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set unit [unit_of $name]
  if {[string match fake* $cell]} {
    set class macro
  } elseif {$unit in $clock_mux_units || [dict exists $clock_driver $name] || [string match ICG* $cell]} {
    set class clock
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
    set class register
  } else {
    set class logic
  }
  dict set cells $name [list $inst $cell $unit $class]
}

# FIRST PASS: WORKLOAD
puts "breakdown: [dict size $cells] cells, [clock format [clock seconds] -format %T]"
foreach {name record} $cells {
  lassign $record inst cell unit class
  set power($name) [sta::instance_power $inst $scene]
}

# SECOND PASS: CLOCK ONLY
puts "breakdown: first pass done, [clock format [clock seconds] -format %T]"
# The flop clock figure is a register's internal power with its clock pin toggling as in the
# workload and every other pin of it held (density 0, duty kept).
# Every duty is read before the first change, because each change makes the timer propagate
# the activities again on the next read.
set held {}
foreach {name record} $cells {
  lassign $record inst cell unit class
  if {$class ne "register"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach {name record} $cells {
  lassign $record inst cell unit class
  if {$class eq "register"} {
    set clock_only($name) [lindex [sta::instance_power $inst $scene] 0]
  }
}

# SPLIT PER UNIT
puts "breakdown: second pass done, [clock format [clock seconds] -format %T]"
set columns {clock_tree flop_clock data leakage macros}
set units [dict create]
set macros {}
foreach {name record} $cells {
  lassign $record inst cell unit class
  lassign $power($name) internal switching leakage total
  set share [dict create clock_tree 0.0 flop_clock 0.0 data 0.0 leakage 0.0 macros 0.0]
  switch $class {
    macro {
      dict set share macros $total
      lappend macros [list $name $cell $internal $switching $leakage $total]
    }
    clock {
      dict set share clock_tree [expr {$internal + $switching}]
      dict set share leakage $leakage
    }
    register {
      dict set share flop_clock $clock_only($name)
      dict set share data [expr {$internal - $clock_only($name) + $switching}]
      dict set share leakage $leakage
    }
    default {
      dict set share data [expr {$internal + $switching}]
      dict set share leakage $leakage
    }
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create cells 0 clock_tree 0.0 flop_clock 0.0 data 0.0 leakage 0.0 macros 0.0]
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
  foreach column $columns {
    dict set units $unit $column [expr {[dict get $units $unit $column] + [dict get $share $column]}]
  }
}

# TABLES
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
set sums [dict create clock_tree 0.0 flop_clock 0.0 data 0.0 leakage 0.0 macros 0.0]
set cell_count 0
set table [open $out/breakdown_$name_tag.tsv w]
puts $table "kind\tname\tcells\tclock_tree_mw\tflop_clock_mw\tdata_mw\tleakage_mw\tmacros_mw\ttotal_mw"
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  set total 0.0
  foreach column $columns {
    set total [expr {$total + [dict get $row $column]}]
    dict set sums $column [expr {[dict get $sums $column] + [dict get $row $column]}]
  }
  incr cell_count [dict get $row cells]
  puts $table [join [concat unit $unit [dict get $row cells] [lmap column $columns { mw [dict get $row $column] }] [mw $total]] \t]
}
set sum_total [expr [join [dict values $sums] +]]
puts $table [join [concat total all $cell_count [lmap column $columns { mw [dict get $sums $column] }] [mw $sum_total]] \t]

puts $table "\nkind\tname\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach macro [lsort -index 0 $macros] {
  lassign $macro name cell internal switching leakage total
  puts $table [join [list macro $name $cell [mw $internal] [mw $switching] [mw $leakage] [mw $total]] \t]
}
close $table

# CLOCK GATES
# Per gate: the clock edges it passes against those it receives, and its enable's duty.
set gates [open $out/clock_gates_$name_tag.tsv w]
puts $gates "instance\tcell\tclk_per_s\tgclk_per_s\tena_duty\tena_per_s\tse_duty\tshut_share"
set gate_count 0
foreach {name record} $cells {
  lassign $record inst cell unit class
  if {![string match ICG* $cell]} {
    continue
  }
  foreach pin_name {CLK GCLK ENA SE} {
    lassign [get_property [get_pins $name/$pin_name] activity] gate_density($pin_name) gate_duty($pin_name)
  }
  set shut [expr {$gate_density(CLK) > 0 ? 1.0 - $gate_density(GCLK) / $gate_density(CLK) : 0.0}]
  puts $gates [join [list $name $cell [format %.4g $gate_density(CLK)] [format %.4g $gate_density(GCLK)] \
    [format %.4f $gate_duty(ENA)] [format %.4g $gate_density(ENA)] [format %.4f $gate_duty(SE)] [format %.4f $shut]] \t]
  incr gate_count
}
close $gates

# SUMMARY
# The design figure comes from design_power before the second pass changed any activity.
set design_total [expr {[lindex $figures 3] * 1e3}]
set summary [open $out/breakdown_$name_tag.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "power %s, %s workload, %s, %s" $mode $workload $corner $source]
  puts $channel [format "total %.3f mW from design_power, %.3f mW as the sum of %d cells" $design_total [mw $sum_total] $cell_count]
  foreach column $columns {
    puts $channel [format "  %-11s %9s mW" $column [mw [dict get $sums $column]]]
  }
  set ranked [lsort -real -decreasing -index 1 [lmap unit [dict keys $units] {
    set row [dict get $units $unit]
    list $unit [expr [join [lmap column $columns { dict get $row $column }] +]]
  }]]
  puts $channel "  top units: [join [lmap item [lrange $ranked 0 5] { format "%s %s" [lindex $item 0] [mw [lindex $item 1]] }] {, }] mW"
  puts $channel "  clock gate cells: $gate_count"
}
close $summary
puts "wrote $out/breakdown_$name_tag.tsv, $out/breakdown_$name_tag.txt and $out/clock_gates_$name_tag.tsv"
