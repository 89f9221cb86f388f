# SESSION
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting MODE mode_a]
set corner [setting CORNER TT]
set database [setting DB $root/build/flow/6_final.odb]
set sdc [setting SDC_FILE $root/constraints/$mode.sdc]
set activity [setting ACTIVITY $root/build/signoff/cwr/activity/activity.tcl]
set shift_activity [setting SHIFT_ACTIVITY 0.5]
set out [setting POWER_DIR $root/build/power]
if {$mode ni {mode_a mode_b shift}} {
  error "mode $mode is not one of mode_a, mode_b and shift"
}
if {$corner ni {SS TT FF}} {
  error "corner $corner is not one of SS, TT and FF"
}
file mkdir $out
read_db $database

# LIBERTY OF ONE CORNER
# The FF set has two names for its SIMPLE RVT file, one a link to the other, so the first is taken.
# The SRAMs have a typical view only, which serves at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# PARASITICS
# Extraction reaches the timer only through a SPEF. One layout has one SPEF, so a run of
# another mode may take it again through SPEF.
set spef [setting SPEF ""]
if {$spef eq ""} {
  set spef $out/[file rootname [file tail $database]].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# CORE CLOCK OF THE MODE
set core_clock [dict get {mode_a clk_a mode_b clk_b shift scan_clk} $mode]
set core_period_ns [expr {[get_property [get_clocks $core_clock] period] * [sta::unit_scale time] * 1e9}]

# ACTIVITY
# An activity file gives each pin and port its transitions per second and duty. The sign-off
# workload runs in mode A, and mode B takes the same activity per core cycle, so every rate is
# scaled by the ratio of the two core periods. The ports and networks of clocks whose frequency
# does not follow the core (dec_clk, reg_clk, scan_clk and clk_a's own leg) keep theirs.
# The in-service workload is simulated in each mode and read as it stands.
# Shift has no workload. Random scan data flips a chain flop on half the cycles, and every
# signal pin is given that rate, which bounds the logic behind the flops from above.
set workload [setting WORKLOAD signoff]
if {$mode eq "shift"} {
  set workload shift
  set_power_activity -input -activity $shift_activity -clock scan_clk
  set_power_activity -global -activity $shift_activity -clock scan_clk
  set source "toggle rate $shift_activity a scan_clk cycle on every input and signal pin"
} else {
  if {![file isfile $activity]} {
    error "no activity file $activity"
  }
  set handle [open $activity]
  while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line] && [regexp {^::so::activity\((.*)\)$} [lindex $line 1] -> name]} {
      set recorded($name) [lindex $line 2]
    }
  }
  close $handle
  if {![info exists recorded(clk_a)] || ![info exists recorded(clk_sel)]} {
    error "$activity gives no activity for clk_a and clk_sel"
  }
  set select [lindex $recorded(clk_sel) 1]
  if {$workload eq "signoff"} {
    if {$select != 0} {
      error "$activity is not a workload in mode A"
    }
    set workload_period_ns [expr {2e9 / [lindex $recorded(clk_a) 0]}]
    set scale [expr {$workload_period_ns / $core_period_ns}]
  } else {
    if {$select != ($mode eq "mode_b" ? 1 : 0)} {
      error "$activity was simulated with clk_sel at duty $select, which is not $mode"
    }
    set workload_period_ns $core_period_ns
    set scale 1.0
  }

  set fixed [dict create]
  if {$scale != 1.0} {
    foreach port {clk_a clk_b dec_clk reg_clk scan_clk} {
      dict set fixed $port 1
      foreach pin [get_pins -quiet -of_objects [get_nets $port]] {
        dict set fixed [get_full_name $pin] 1
      }
    }
    foreach pin [get_pins -hierarchical *] {
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      if {[llength $clocks] && $core_clock ni $clocks} {
        dict set fixed [get_full_name $pin] 1
      }
    }
  }

  set annotated 0
  set missing 0
  foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
      set full_name [get_full_name $object]
      set name [string map {\\ {} / .} $full_name]
      if {![info exists recorded($name)]} {
        incr missing
        continue
      }
      lassign $recorded($name) density duty
      if {![dict exists $fixed $full_name]} {
        set density [expr {$density * $scale}]
      }
      $setter $object $density $duty
      incr annotated
    }
  }
  set source [format "%s activity from %s, core clock %.5f ns in the run, scaled by %.4f" $workload $activity \
    $workload_period_ns $scale]
  puts "activity: $annotated pins and ports from $activity, $missing without, [dict size $fixed] kept at their own clock"
}

# ANNOTATION
# Every pin of a cell with a function must carry the workload's own activity. A pin left to
# the timer's propagated default means the simulation and the layout do not match.
if {$mode ne "shift"} {
  set pins 0
  set annotated 0
  set others [dict create]
  foreach pin [get_pins -hierarchical *] {
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user saif vcd}} {
      incr annotated
    } else {
      dict incr others $origin
      if {[dict get $others $origin] <= 3} {
        puts "  not annotated: [get_full_name $pin] ($origin)"
      }
    }
  }
  set least [setting ANNOTATED_MIN 0.95]
  puts [format "annotation: %d of %d pins (%.2f%%) carry the workload's activity" $annotated $pins \
    [expr {100.0 * $annotated / max($pins, 1)}]]
  dict for {origin count} $others {
    puts "  $count pins with $origin activity"
  }
  if {$annotated < $least * $pins} {
    error [format "only %d of %d pins are annotated, under the %.0f%% needed" $annotated $pins [expr {100 * $least}]]
  }
}

# POWER
# design_power gives total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total in watts.
report_power -digits 4
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
set tag [expr {$workload in {signoff shift} ? "" : "_$workload"}]
set report [open $out/power_${mode}_$corner$tag.tsv w]
puts $report "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group $groups {
  set first [expr {4 * [lsearch $groups $group]}]
  set values [lmap value [lrange $figures $first [expr {$first + 3}]] { format %.3f [expr {$value * 1e3}] }]
  puts $report [join [concat $group $values] \t]
  puts [format "%-14s %10s %10s %10s %10s mW" $group {*}$values]
}

# Sign-off adds the specification's macro power (4 mW a store bank, 2 mW any other macro) to
# the Liberty figures, whose fake macros draw mainly on every clock edge.
set stated 0.0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set stated [expr {$stated + ([get_property $inst ref_name] eq "fakeram_256x128" ? 4.0 : 2.0)}]
}
puts $report "stated_macro\t\t\t\t[format %.3f $stated]"
close $report
puts [format "power %s at %s, core clock %s at %.5f ns, %s" $mode $corner $core_clock $core_period_ns $source]
puts [format "total %.3f mW, with the specification's macro power %.3f mW" \
  [expr {[lindex $figures 3] * 1e3}] [expr {[lindex $figures 3] * 1e3 + $stated}]]
puts "wrote $out/power_${mode}_$corner$tag.tsv"
