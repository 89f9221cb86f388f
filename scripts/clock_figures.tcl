set failures 0
proc stop {message} {
  puts "FAIL  $message"
  puts "clock figures: cannot be measured"
  exit 1
}

proc figure {verdict name value limit {detail ""}} {
  puts [string trimright [format "%-5s %-16s %8.1f ps   %-15s %s" $verdict $name $value $limit $detail]]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# SESSION
# One corner's Liberty only, because latencies from several corners mix in one session.
set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "mode_a"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$root/build/flow/6_final.odb"}]
set placement [expr {[info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "1"}]
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {$mode ni {mode_a mode_b shift}} {
  stop "mode $mode is not one of mode_a, mode_b and shift"
}
if {![file isfile $database]} {
  stop "no database at $database"
}
if {!$placement && [info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file isfile $::env(SPEF)]} {
  stop "no SPEF at $::env(SPEF)"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

# LIBERTY
# The FF set has two names for its SIMPLE RVT file, one a link to the other, so the first is taken.
# The SRAMs have a typical view only, which serves at both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {![llength $files] || [catch {read_liberty [lindex $files 0]} message]} {
      stop "no $group $vt Liberty at $corner"
    }
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  if {[catch {read_liberty $platform/lib/NLDM/$macro.lib} message]} {
    stop "cannot read the $macro Liberty: $message"
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
  stop "cannot read constraints/$mode.sdc: $message"
}
if {$mode eq "shift"} {
  source $root/flow/shift_gates.tcl
}


# PARASITICS
# Without SPEF the routed layout is extracted here. The placement estimate serves only a
# database that has no routing yet.
if {$placement} {
  source $root/flow/routing.tcl
  set source "placement estimate"
  set status [catch {estimate_parasitics -placement} message]
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set source [file tail $::env(SPEF)]
  set status [catch {read_spef $::env(SPEF)} message]
} else {
  # The extraction reaches the timer only through a SPEF, which is written beside the log.
  set source "extraction"
  set spef [file join [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "."}] extracted_[pid].spef]
  set status [catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
  } message]
}
if {$status} {
  stop "no parasitics from the $source: $message"
}
puts "clock figures of [file tail $database] in $mode at $corner, parasitics from the $source"

# TREE SINKS
# Every flop clock pin and every macro pin ending in clk, grouped by the mux that roots its
# tree. The walk back passes buffers, inverters and clock gates. The glitch-free mux's own
# select flops are left out, because they are clocked ahead of the tree.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] port]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } elseif {[regexp {^ICG} $master] && ![string match u_clock_mux/* [$inst getName]]} {
      set input CLK
    } else {
      return [list [$net getName] [$inst getName]]
    }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list [$net getName] "[$inst getName] with its $input open"]
    }
    set net [$iterm getNet]
  }
}

set trees {core u_clock_mux/u_merge dec u_dec_clock_mux/ reg u_reg_clock_mux/}
set sinks [dict create core {} dec {} reg {}]
set roots [dict create]
set strays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_mux/* [$inst getName]]} continue
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set term [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {clk$} $term]} continue
    } elseif {$term ne "CLK" || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    set pin "[$inst getName]/$term"
    if {[$iterm getNet] eq "NULL"} {
      lappend strays "$pin (open)"
      continue
    }
    lassign [tree_root [$iterm getNet]] net driver
    set tree ""
    foreach {name prefix} $trees {
      if {[string match $prefix* $driver]} {
        set tree $name
      }
    }
    if {$tree eq ""} {
      lappend strays "$pin (from $driver)"
      continue
    }
    dict lappend sinks $tree $pin
    dict set roots $tree "$driver drives $net"
  }
}
if {[llength $strays]} {
  puts "FAIL  [llength $strays] clock pins on no tree behind the three muxes, such as [lrange $strays 0 2]"
  incr failures
}
foreach {tree prefix} $trees {
  if {![llength [dict get $sinks $tree]]} {
    stop "no sinks found behind $prefix"
  }
}

# ANNOTATION
# Every driver on the clock network must carry parasitics, to avoid a tree measured on pin
# loads alone when the SPEF belongs to another database. Unloaded outputs are left out.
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

# RUNNING LEG
# The leg latches launch their enables into the tree as data, and that arrival at the clock
# pins would count in arrival_max_rise. The running leg's enable is held on here, which
# leaves the clock arrivals alone.
foreach pin {u_clock_mux/u_gate_a/u_nand/B u_clock_mux/u_gate_b/u_nand/B} {
  if {[sta::pin_sim_logic_value [get_pins $pin]] ni {0 1}} {
    set_case_analysis 1 [get_pins $pin]
  }
}

# ARRIVALS
# Late rising arrivals at every sink, counted from the clock port, so the mux is included.
# Skew is taken between late arrivals, as the trial tree was judged.
set clocks [dict create \
  mode_a {core clk_a dec dec_clk reg reg_clk} \
  mode_b {core clk_b dec dec_clk reg reg_clk} \
  shift {core scan_clk dec scan_clk reg scan_clk}]
set skew_limit 80.0
set insertion_limit 350.0
foreach {tree prefix} $trees {
  set clock [dict get $clocks $mode $tree]
  set pins [dict get $sinks $tree]
  set macro_pins [llength [lsearch -all -regexp $pins {clk$}]]
  puts "$tree tree: [llength $pins] sinks ($macro_pins macro clock pins), [dict get $roots $tree], clock $clock"
  if {[catch {get_property [get_clocks $clock] is_propagated} propagated] || !$propagated} {
    stop "$clock is not a propagated clock in $mode"
  }

  set earliest 1e30
  set latest -1e30
  set unmeasured {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unmeasured "$name (not in the timer)"
      continue
    }
    set seen [lmap item [get_property $pin clocks] { get_name $item }]
    if {$seen ne [list $clock]} {
      lappend unmeasured "$name (clocks '$seen')"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unmeasured "$name (rising arrival '$arrival', falling '[get_property $pin arrival_max_fall]')"
      continue
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $name
    }
  }
  if {[llength $unmeasured]} {
    puts "FAIL  $tree tree: [llength $unmeasured] of [llength $pins] sinks have no arrival from $clock alone, such as [lrange $unmeasured 0 2]"
    incr failures
    continue
  }

  set skew [expr {$latest - $earliest}]
  figure [expr {$skew <= $skew_limit ? "pass" : "FAIL"}] "$tree skew" $skew "limit 80 ps" "earliest $first, latest $last"
  if {$tree eq "core" && $clock in {clk_a clk_b}} {
    figure [expr {$latest <= $insertion_limit ? "pass" : "FAIL"}] "$tree insertion" $latest "limit 350 ps" "from $clock, latest $last"
  } else {
    figure info "$tree insertion" $latest "no limit" "from $clock, latest $last"
  }
}

if {$failures} {
  puts "clock figures: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "clock figures: pass"
