# SETTINGS
# DB_DIR is the folder of the stage databases, OUT the table written.
proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set flow_dir $::env(DB_DIR)
set out $::env(OUT)

# STAGES
# Each stage that repairs hold, in flow order, with the mode and the corners it repairs.
set stages {
  4_cts          {mode_a SS}
  4_1_hold_mode_a {mode_a {SS FF}}
  4_2_hold_mode_b {mode_b {SS FF}}
  4_3_hold_shift {shift {SS FF}}
  5_1_grt        {mode_a {SS FF}}
  5_2_eco        {mode_a {SS FF}}
  5_3_eco_port   {shift {SS FF}}
  5_4_fast_shift {shift FF}
  5_4_fast_mode_a {mode_a FF}
  5_4_fast_mode_b {mode_b FF}
  6_final        {{} {}}
}

proc hold_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# FIRST STAGE OF EACH HOLD CELL
set first [dict create]
foreach {stage use} $stages {
  set path $flow_dir/$stage.odb
  if {![file isfile $path]} {
    stop "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set count 0
  foreach name [dict keys [hold_names $block]] {
    incr count
    if {![dict exists $first $name]} {
      dict set first $name $stage
    }
  }
  puts [format "%-16s %6d hold cells" $stage $count]
  if {$stage ne "6_final"} {
    odb::dbDatabase_destroy $db
  }
}

# CLASS ON THE FINAL LAYOUT
# A hold cell belongs to a chain of hold cells between a driver and its sinks. The chain is a
# port chain if it starts at an input port or ends at an output port, an SRAM input chain if a
# sink is a macro pin, a scan chain if every sink is a scan flop's SI pin, and functional else.
proc is_hold {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc chain_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return open
    }
    if {![is_hold [$driver getInst]]} {
      return [$driver getInst]
    }
    set inst [$driver getInst]
  }
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks macro
      } else {
        lappend sinks [[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set sinks [chain_sinks $inst]
  if {[chain_start $inst] eq "port" || "port" in $sinks} {
    set class port
  } elseif {"macro" in $sinks} {
    set class sram_input
  } elseif {[llength $sinks] && [llength [lsearch -all -inline -not -exact $sinks SI]] == 0} {
    set class scan
  } else {
    set class functional
  }
  if {![dict exists $first [$inst getName]]} {
    stop "[$inst getName] is in the final layout but in no stage database"
  }
  dict incr counts "$class [dict get $first [$inst getName]]"
}
if {$total == 0} {
  stop "no hold cells in the final layout"
}

# TABLE
set classes {port scan sram_input functional}
set handle [open $out w]
puts $handle "stage\tmode\tcorners\t[join $classes \t]\ttotal"
foreach {stage use} $stages {
  if {$stage eq "6_final"} continue
  lassign $use mode corners
  set row [list $stage $mode [join $corners /]]
  set sum 0
  foreach class $classes {
    set value [expr {[dict exists $counts "$class $stage"] ? [dict get $counts "$class $stage"] : 0}]
    lappend row $value
    incr sum $value
  }
  lappend row $sum
  puts $handle [join $row \t]
  puts [format "%-16s %-7s %-6s %6d %6d %6d %6d %6d" {*}$row]
}
set row [list all {} {}]
foreach class $classes {
  set sum 0
  dict for {key value} $counts {
    if {[lindex $key 0] eq $class} {
      incr sum $value
    }
  }
  lappend row $sum
}
lappend row $total
puts $handle [join $row \t]
close $handle
puts [format "%-16s %-7s %-6s %6d %6d %6d %6d %6d" {*}$row]
puts "hold cells in the final layout: $total, by class port / scan / sram_input / functional: [lrange $row 3 6]"
puts "wrote $out"
