# CLOCK INSERTION AND SKEW
# Rising-edge latency at every flop and macro clock pin of each tree, counted from the
# clock port, so the muxes are included. The walk back passes clock gates. The mux's own select flops are not tree sinks.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

set tree_sinks [dict create]
set gated_sinks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_mux/* [$inst getName]]} continue
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set term [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {clk$} $term]} continue
    } elseif {$term ne "CLK" || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    dict lappend tree_sinks [tree_root [$iterm getNet]] "[$inst getName]/$term"
    set driver [[$iterm getNet] getFirstOutput]
    if {![$master isBlock] && $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gated_sinks "[$inst getName]/$term" 1
    }
  }
}

proc latency_range {pins} {
  set earliest 1e30
  set latest -1e30
  set first ""
  set last ""
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $name
    }
  }
  return [list $earliest $latest $first $last]
}

# The leg latches launch their enables into the tree as data, and that arrival at the clock
# pins would count in arrival_max_rise. The report holds the running leg's enable on, and
# lets it free again afterwards.
set enables_held {}
foreach pin {u_clock_mux/u_gate_a/u_nand/B u_clock_mux/u_gate_b/u_nand/B} {
  if {[sta::pin_sim_logic_value [get_pins $pin]] ni {0 1}} {
    set_case_analysis 1 [get_pins $pin]
    lappend enables_held $pin
  }
}

dict for {root pins} $tree_sinks {
  lassign [latency_range $pins] earliest latest first last
  if {$last eq ""} {
    puts "tree $root: [llength $pins] sinks, not clocked in this mode"
    continue
  }
  puts [format "tree %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
    $root [llength $pins] $earliest $latest [expr {$latest - $earliest}] $first $last]
  set macro_pins [lsearch -all -inline -regexp $pins {clk$}]
  if {[llength $macro_pins]} {
    lassign [latency_range $macro_pins] earliest latest
    puts [format "  of which %d macro clock pins: %.1f to %.1f ps" [llength $macro_pins] $earliest $latest]
  }
  set gated_pins [lmap pin $pins { expr {[dict exists $gated_sinks $pin] ? $pin : [continue]} }]
  if {[llength $gated_pins]} {
    lassign [latency_range $gated_pins] earliest latest
    puts [format "  of which %d flop clock pins behind gates: %.1f to %.1f ps" [llength $gated_pins] $earliest $latest]
  }
}

foreach pin $enables_held {
  unset_case_analysis [get_pins $pin]
}
