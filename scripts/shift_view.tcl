proc stop {message} {
  puts "FAIL  $message"
  puts "shift view: cannot be made"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SESSION
# Sourced at the end of a session that already holds the design (such as sign-off's own
# sta.tcl), the script reads that session as it stands and loads nothing.
set root [file dirname [file dirname [file normalize [info script]]]]
set loaded [expr {[ord::get_db_block] ne "NULL"}]
set corner [setting CORNER SS]
set open_leg [expr {[setting SCAN_LEG_OPEN 0] eq "1"}]
if {!$loaded} {
  set database [setting DB]
  set spef [setting SPEF]
  set sdc [setting SDC $root/constraints/shift.sdc]
  if {$corner ni {SS TT FF}} {
    stop "corner $corner is none of SS, TT and FF"
  }
  foreach {label file} [list DB $database SPEF $spef SDC $sdc] {
    if {$file eq "" || ![file isfile $file]} {
      stop "no $label file at '$file'"
    }
  }

  # LIBERTY
  # LIBERTY_DIR, when given, holds the Liberty files to read first, such as sign-off's own
  # copies of the sequential sets. The platform fills in every group that it lacks.
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  set copies [setting LIBERTY_DIR]
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_*
      set files [lsort [glob -nocomplain -directory $copies $pattern]]
      if {$copies eq "" || ![llength $files]} {
        set files [lsort [glob -nocomplain -directory $platform/lib/NLDM $pattern]]
      }
      if {![llength $files] || [catch {read_liberty [lindex $files 0]} message]} {
        stop "no $group $vt Liberty at $corner"
      }
      puts "liberty [lindex $files 0]"
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    if {[catch {read_liberty $platform/lib/NLDM/$macro.lib} message]} {
      stop "cannot read the $macro Liberty: $message"
    }
  }

  if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    stop "$database holds no block"
  }

  # PARASITICS AND CONSTRAINTS
  # The order is sign-off's: SPEF, SDC, then SPEF again, because the SDC asks for clock
  # arrivals and the timer keeps each net's reduced model from that point on.
  if {[catch {exec grep -m1 DIVIDER $spef} line]} {
    stop "$spef has no DIVIDER line"
  }
  set divider [lindex $line 1]
  foreach step {1 2} {
    sta::set_path_divider $divider
    if {[catch {read_spef $spef} message]} {
      stop "cannot read $spef: $message"
    }
    sta::set_path_divider /
    if {$step == 2} break

    set ::clock_tree_built 1
    if {$open_leg} {
      set ::scan_leg_open 1
    }
    set here [pwd]
    cd $root
    if {[catch {uplevel #0 [list source $sdc]} message]} {
      stop "cannot read $sdc: $message"
    }
    uplevel #0 [list source $root/flow/shift_gates.tcl]
    cd $here
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    sta::set_analysis_type_cmd on_chip_variation
  }

  # Every driver on a clock net must carry parasitics, to avoid trees timed on pin loads
  # alone when the SPEF belongs to another database.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "unparsed line in the annotation report: $line"
    }
    if {[$pin net] ne "NULL" && [sta::is_clock $pin]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    stop "[llength $bare] clock drivers without parasitics, such as [lrange $bare 0 2]"
  }

  set form [expr {$open_leg ? "flow form (scan_leg_open 1)" : "sign-off form (test_mode 1)"}]
  puts "shift view of [file tail $database] at $corner, [file tail $spef], [file tail $sdc] in the $form"
} else {
  puts "shift view of the open session"
}

if {[catch {sta::find_clock scan_clk} clock] || $clock eq "NULL"} {
  stop "no clock named scan_clk"
}
if {[info commands ::clock_arrival::edges] eq ""} {
  source /opt/signoff/sdc.tcl
}
sta::worst_slack_cmd max

# TREES
# Each register is put on the tree of the first cell behind its clock pin that is not a
# buffer, an inverter or a clock gate outside the core clock mux.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } elseif {[regexp {^ICG} $master] && ![string match u_clock_mux/* [$inst getName]]} {
      set input CLK
    } else {
      return [$inst getName]
    }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return "[$inst getName] with $input open"
    }
    set net [$iterm getNet]
  }
}

proc tree_of {root} {
  foreach {tree pattern} {
    core u_clock_mux/u_merge
    mux u_clock_mux/u_select_clock_*
    dec u_dec_clock_mux/*
    reg u_reg_clock_mux/*
  } {
    if {[string match $pattern $root]} {
      return $tree
    }
  }
  return other
}

set trees {core dec reg mux other}
set tree_of_instance [dict create]
set registers [dict create]
set roots [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set root [expr {$net eq "NULL" ? "open" : [tree_root $net]}]
  set tree [tree_of $root]
  dict set tree_of_instance [sta::get_full_name [$pin instance]] $tree
  dict lappend registers $tree $pin
  dict set roots $tree $root 1
}
if {![dict exists $registers core]} {
  stop "no register clock pin behind u_clock_mux/u_merge"
}

# CLOCK PINS
# A pin counts as clocked on scan_clk's rising edge when a rising transition reaches it
# from that edge. A rise that starts at the falling edge only is counted apart.
puts ""
puts [format "%-6s %8s %10s %12s %10s   %s" tree "clock" "rise from" "rise from" "no rise" "tree root"]
puts [format "%-6s %8s %10s %12s %10s" "" pins "rising" "falling only" ""]
set clocked_total 0
foreach tree $trees {
  if {![dict exists $registers $tree]} continue
  set rising 0
  set inverted 0
  set none 0
  foreach pin [dict get $registers $tree] {
    set vertex [lindex [$pin vertices] 0]
    set sources {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key name arrival_corner edge
      if {$name eq "scan_clk"} {
        lappend sources $edge
      }
    }
    if {"rise" in $sources} {
      incr rising
    } elseif {"fall" in $sources} {
      incr inverted
    } else {
      incr none
    }
  }
  incr clocked_total $rising
  puts [format "%-6s %8d %10d %12d %10d   %s" $tree [llength [dict get $registers $tree]] $rising $inverted $none \
    [join [dict keys [dict get $roots $tree]] ", "]]
}
if {!$clocked_total} {
  stop "no register clock pin has a rising arrival from scan_clk"
}

# ENDPOINTS
# One path per endpoint, as the timer reports slack. An output goes to the tree of the
# register that launches its worst path. A port path into a register is found by its
# structural fanout, because a search from every input at once takes too long here.
proc tree_of_pin {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [sta::get_full_name [$pin instance]]
  if {[dict exists $::tree_of_instance $instance]} {
    return [dict get $::tree_of_instance $instance]
  }
  return other
}

proc endpoints {side} {
  set found [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [$end pin]
    set tree [tree_of_pin $pin]
    if {$tree eq "port"} {
      set tree [tree_of_pin [get_property $end startpoint]]
    }
    dict set found [sta::get_full_name $pin] $tree
  }
  return $found
}

proc flop_pins {name} {
  get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == $name"
}

set checked [dict create setup [endpoints max] hold [endpoints min]]
set port_loads {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend port_loads $pin
  }
}
puts ""
puts "[dict size [dict get $checked setup]] endpoints with a setup check, [dict size [dict get $checked hold]] with a hold check"
puts [format "%-9s %-6s %8s %8s %8s" endpoint tree pins setup hold]
set strays [dict create]
set output_pins [lmap port [all_outputs] { sta::get_port_pin_error port $port }]
foreach {label pins} [list SI [flop_pins SI] SE [flop_pins SE] "port in" $port_loads "port out" $output_pins] {
  set counts [dict create]
  foreach pin $pins {
    set name [sta::get_full_name $pin]
    set tree [tree_of_pin $pin]
    foreach check {hold setup} {
      if {$tree eq "port" && [dict exists $checked $check $name]} {
        set tree [dict get $checked $check $name]
      }
    }
    dict incr counts "$tree pins"
    if {$tree eq "other"} {
      dict lappend strays $label $name
    }
    foreach check {setup hold} {
      if {[dict exists $checked $check $name]} {
        dict incr counts "$tree $check"
      }
    }
  }
  foreach tree [concat $trees port] {
    set row {}
    foreach column {pins setup hold} {
      lappend row [expr {[dict exists $counts "$tree $column"] ? [dict get $counts "$tree $column"] : 0}]
    }
    if {[tcl::mathop::+ {*}$row] == 0} continue
    puts [format "%-9s %-6s %8d %8d %8d" $label $tree {*}$row]
  }
}
dict for {label names} $strays {
  puts "$label to no register: [join [lrange $names 0 3] ", "][expr {[llength $names] > 4 ? ", ..." : ""}]"
}

# MEAN ARRIVAL
# at_mean_arrival averages the active-edge latency of every register that scan_clk reaches,
# inverted or not, and then picks the register nearest that mean among those reached upright.
lassign [::clock_arrival::measure scan_clk] name pins means
if {![dict size $means]} {
  stop "scan_clk reaches no register, so at_mean_arrival has no reference"
}
set members [dict create]
dict for {pin corners} $pins {
  dict incr members [tree_of_pin $pin]
}

# The reference that the SDC took is read back before at_mean_arrival is asked again. Both
# are shown with the midway arrival that the mean uses and the early one that hold paths see.
set taken [lsort [array names ::clock_arrival::chosen]]
set references [lmap key $taken { list "sdc reference" $::clock_arrival::chosen($key) }]
lappend references [list "nearest now" [lindex [at_mean_arrival scan_clk] end]]
puts ""
puts [format "mean          %7.1f ps over %d registers (%s)" [expr {[lindex $means 1] * 1e12}] [dict size $pins] \
  [join [lmap {tree number} $members { list $tree $number }] ", "]]
foreach item $references {
  lassign $item label pin
  set vertex [lindex [$pin vertices] 0]
  set midway [lindex [dict get [::clock_arrival::at_vertex $vertex rise 1] scan_clk] 1]
  set early [dict get [::clock_arrival::edges $vertex rise min] [list scan_clk [lindex $means 0] rise]]
  puts [format "%-13s %7.1f ps midway, %7.1f ps early, at %s (%s tree)" $label [expr {$midway * 1e12}] \
    [expr {$early * 1e12}] [sta::get_full_name $pin] [tree_of_pin $pin]]
}
if {![llength $taken]} {
  stop "the SDC took no reference with at_mean_arrival"
}
puts "shift view: done"
