proc stop {message} {
  puts "FAIL  $message"
  puts "capture timing: cannot be made"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set root [file dirname [file dirname [file normalize [info script]]]]
set corner [setting CORNER SS]
set database [setting DB]
set spef [setting SPEF]
set shift_sdc [setting SDC $root/constraints/shift.sdc]
set out [setting OUT_DIR]
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}
foreach {label file} [list DB $database SPEF $spef SDC $shift_sdc] {
  if {$file eq "" || ![file isfile $file]} {
    stop "no $label file at '$file'"
  }
}
if {$out eq "" || [catch {file mkdir $out}] || ![file writable $out]} {
  stop "no writable output folder at '$out'"
}
set started [clock milliseconds]

# CAPTURE CONSTRAINTS
# Capture is shift with scan_en low and the D and SRAM paths timed, so its SDC is made from
# the shift SDC on every run to keep the clock, budgets and derates the same. A shift SDC
# whose mode line or capture section has moved stops the run.
set channel [open $shift_sdc]
set text [read $channel]
close $channel
set shift_lines {\nset_case_analysis 1 \[get_ports \{test_mode scan_en\}\]\n}
set capture_lines "\nset_case_analysis 1 \[get_ports test_mode\]\nset_case_analysis 0 \[get_ports scan_en\]\n"
if {[regsub -all $shift_lines $text $capture_lines text] != 1} {
  stop "[file tail $shift_sdc] has no single line that holds test_mode and scan_en at 1"
}
if {[regsub -- {\n# CAPTURE PATHS OFF\n.*?\n(# [A-Z][A-Z ]*\n)} $text "\n\\1" text] != 1} {
  stop "[file tail $shift_sdc] has no CAPTURE PATHS OFF section followed by another section"
}
if {[string match "*set_false_path*" $text]} {
  stop "[file tail $shift_sdc] keeps a false path outside its capture section"
}
set sdc [file join [file normalize $out] capture_$corner.sdc]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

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
  set here [pwd]
  cd $root
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    stop "cannot read the capture SDC: $message"
  }
  cd $here
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
}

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

if {[catch {sta::find_clock scan_clk} clock] || $clock eq "NULL"} {
  stop "no clock named scan_clk"
}
set period [format %.0f [sta::time_sta_ui [$clock period]]]
puts "capture timing of [file tail $database] at $corner, [file tail $spef], [file tail $shift_sdc] with scan_en 0, scan_clk period $period ps"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets count from [sta::get_full_name $::clock_arrival::chosen($key)]"
}
sta::worst_slack_cmd max

# TREES
# Each clock pin is put on the tree of the first cell behind it that is not a buffer, an
# inverter or a clock gate outside the core clock mux, as in the shift view.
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

proc tree_of_root {root} {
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

# A clock pin's group is its tree, with SRAM added for a macro.
set group_of_pin [dict create]
set roots [dict create]
proc group_of_clock_pin {pin} {
  set name [sta::get_full_name $pin]
  if {[dict exists $::group_of_pin $name]} {
    return [dict get $::group_of_pin $name]
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set root [expr {$net eq "NULL" ? "open" : [tree_root $net]}]
  set tree [tree_of_root $root]
  dict set ::roots $tree $root 1
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    append tree " SRAM"
  }
  dict set ::group_of_pin $name $tree
  return $tree
}

set launch_pins [dict create]
set group_of_instance [dict create]
foreach pin [all_registers -clock_pins] {
  set group [group_of_clock_pin $pin]
  dict lappend launch_pins $group $pin
  dict set group_of_instance [sta::get_full_name [$pin instance]] $group
}

# CLOCK PINS
# Every register clock pin must see scan_clk, upright or inverted.
if {[info commands ::clock_arrival::edges] eq ""} {
  stop "the capture SDC did not load the clock arrival procedures"
}
puts ""
puts [format "%-10s %8s %10s %12s %10s   %s" group "clock" "rise from" "rise from" "unclocked" "tree root"]
puts [format "%-10s %8s %10s %12s %10s" "" pins "rising" "falling only" ""]
set unclocked {}
dict for {group pins} $launch_pins {
  set rising 0
  set inverted 0
  foreach pin $pins {
    set sources {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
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
      lappend unclocked [sta::get_full_name $pin]
    }
  }
  set tree [lindex $group 0]
  puts [format "%-10s %8d %10d %12d %10d   %s" $group [llength $pins] $rising $inverted \
    [expr {[llength $pins] - $rising - $inverted}] [join [dict keys [dict get $roots $tree]] ", "]]
}
if {[dict exists $launch_pins other]} {
  stop "[llength [dict get $launch_pins other]] clock pins on no known tree, such as [sta::get_full_name [lindex [dict get $launch_pins other] 0]]"
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] unclocked register clock pins, such as [lrange $unclocked 0 2]"
}
if {![dict exists $launch_pins core]} {
  stop "no register clock pin behind u_clock_mux/u_merge"
}

# PAIRS
# Each launch group gets its own search through the outputs of its registers, keeping every
# endpoint's worst path from that group, so an endpoint reached from several groups counts in
# the pair of each. The search goes through the outputs rather than from the clock pins
# because a search from the register that the port budgets take as reference does not end.
# Searches from the clock mux's select flops or from a port do not end either, so those two
# groups are read from the worst path of every endpoint, and an endpoint in their fanout
# whose worst path starts elsewhere is counted as hidden.
proc capture_group {end} {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    return port
  }
  set clock_path [$end target_clk_path]
  if {$clock_path eq "NULL"} {
    return other
  }
  set group [group_of_clock_pin [$clock_path pin]]
  if {[$end is_gated_clock]} {
    append group " gate"
  }
  return $group
}

proc launch_group {end} {
  set pin [get_property $end startpoint]
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [sta::get_full_name $pin]
  if {[dict exists $::group_of_pin $name]} {
    return [dict get $::group_of_pin $name]
  }
  set instance [sta::get_full_name [$pin instance]]
  if {[dict exists $::group_of_instance $instance]} {
    return [dict get $::group_of_instance $instance]
  }
  return other
}

proc search {label args} {
  set begun [clock milliseconds]
  set ends [find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1]
  puts [format "searched %-22s %6d endpoints in %5.1f s" $label [llength $ends] \
    [expr {([clock milliseconds] - $begun) / 1000.0}]]
  flush stdout
  return $ends
}

proc record {launch capture check end} {
  set slack [sta::time_sta_ui [$end slack]]
  set key [list $launch $capture $check]
  dict incr ::rows "$key count"
  if {![dict exists $::rows "$key worst"] || $slack < [dict get $::rows "$key worst"]} {
    dict set ::rows "$key worst" $slack
    dict set ::rows "$key at" [sta::get_full_name [$end pin]]
  }
  set line [format "%-5s %9.1f  %-10s %-10s %s" $check $slack $launch $capture [sta::get_full_name [$end pin]]]
  if {$slack < 0} {
    dict incr ::rows "$key failing"
    lappend ::listed $line
  } elseif {"port" ni [list $launch $capture] && [lindex $launch 0] ne [lindex $capture 0]} {
    lappend ::listed $line
  }
}

puts ""
set rows [dict create]
set listed {}
set strays {}
set mismatches {}
set unsearched {mux port}
set worst [dict create]
foreach {check side} {setup max hold min} {
  foreach end [search "all $check" -path_delay $side] {
    set name [sta::get_full_name [$end pin]]
    set launch [launch_group $end]
    set capture [capture_group $end]
    dict set worst $check $name [list $launch [sta::time_sta_ui [$end slack]]]
    if {$launch eq "other" || [string match other* $capture]} {
      lappend strays "$check $name from [sta::get_full_name [get_property $end startpoint]] ($launch to $capture)"
    } elseif {$launch in $unsearched} {
      record $launch $capture $check $end
    }
  }
}

if {![dict exists $worst setup] || ![dict exists $worst hold]} {
  stop "the search over every group found no setup or no hold check"
}

foreach launch [lsort [dict keys $launch_pins]] {
  if {$launch in $unsearched} continue
  set cells [lsort -unique [lmap pin [dict get $launch_pins $launch] { sta::get_full_name [$pin instance] }]]
  set outputs [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
  foreach {check side} {setup max hold min} {
    foreach end [search "$launch $check" -through $outputs -path_delay $side] {
      set name [sta::get_full_name [$end pin]]
      set start [launch_group $end]
      set capture [capture_group $end]
      if {$start ne $launch || [string match other* $capture]} {
        lappend strays "$check $name from [sta::get_full_name [get_property $end startpoint]] ($start to $capture)"
        continue
      }
      record $launch $capture $check $end

      # The worst path of the endpoint over every group must be no better than this one.
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $check $name]} {
        lappend mismatches "$check $name has no path in the search over every group"
      } elseif {[lindex [dict get $worst $check $name] 1] > $slack + 0.01} {
        lappend mismatches "$check $name is worse from $launch ($slack ps) than over every group"
      }
    }
  }
}

# HIDDEN PATHS
set hidden [dict create]
foreach launch $unsearched {
  if {$launch eq "port"} {
    set sources [all_inputs -no_clocks]
  } else {
    set cells [lsort -unique [lmap pin [dict get $launch_pins $launch] { sta::get_full_name [$pin instance] }]]
    set sources [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
  }
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    set name [sta::get_full_name $pin]
    foreach check {setup hold} {
      if {[dict exists $worst $check $name] && [lindex [dict get $worst $check $name] 0] ne $launch} {
        dict incr hidden "$launch $check"
        if {[lindex [dict get $worst $check $name] 1] < 0} {
          dict incr hidden "$launch $check failing"
        }
      }
    }
  }
}

# REPORT
proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
set pairs [lsort -unique [lmap key [dict keys $rows] { lrange $key 0 1 }]]
puts ""
puts "pairs at $corner, slack in ps; the mux and port launch rows hold only the endpoints whose worst path starts there"
puts [format "%-10s %-10s %9s %9s %8s %9s %9s %8s" launch capture "setup" "worst" "setup" "hold" "worst" "hold"]
puts [format "%-10s %-10s %9s %9s %8s %9s %9s %8s" "" "" endpoints setup failing endpoints hold failing]
foreach pair $pairs {
  set row {}
  foreach check {setup hold} {
    if {[dict exists $rows "$pair $check count"]} {
      lappend row [count $rows "$pair $check count"] [format %.1f [dict get $rows "$pair $check worst"]] \
        [count $rows "$pair $check failing"]
    } else {
      lappend row 0 - 0
    }
  }
  puts [format "%-10s %-10s %9s %9s %8s %9s %9s %8s" {*}$pair {*}$row]
}
foreach launch $unsearched {
  puts [format "%-5s fanout endpoints whose worst path starts elsewhere: %d setup (%d failing), %d hold (%d failing)" \
    $launch {*}[lmap key {setup "setup failing" hold "hold failing"} { count $hidden "$launch $key" }]]
}

puts ""
foreach pair $pairs {
  foreach check {setup hold} {
    if {[dict exists $rows "$pair $check at"]} {
      puts [format "worst %-5s %-10s to %-10s at %s" $check {*}$pair [dict get $rows "$pair $check at"]]
    }
  }
}

# Every failing check and every check between two trees is listed, as the candidates for a mask.
set listing [file join $out capture_${corner}_endpoints.txt]
set channel [open $listing w]
puts $channel [join [lsort -real -index 1 $listed] "\n"]
close $channel
set failing [llength [lsearch -all -regexp $listed {^\S+\s+-}]]
puts ""
puts "$failing failing endpoint checks, [llength $listed] failing or between trees, listed in [file tail $listing]"
puts [format "%.0f s, peak memory %s" [expr {([clock milliseconds] - $started) / 1000.0}] \
  [lindex [regexp -inline {VmHWM:\s+(\d+ kB)} [exec cat /proc/[pid]/status]] 1]]

if {[llength $strays]} {
  stop "[llength $strays] paths in no known pair, such as [lrange $strays 0 2]"
}
if {[llength $mismatches]} {
  stop "[llength $mismatches] endpoints disagree between the group searches and the search over every group, such as [lrange $mismatches 0 2]"
}
puts "capture timing: done"
