set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The first cell ahead of a flop's clock that is not a buffer, an inverter or a gate.
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

# Functional clock ports within four cells ahead of a clock root.
proc clock_ports {root_name} {
  set found {}
  set insts [list [[ord::get_db_block] findInst $root_name]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] in {clk_a clk_b dec_clk reg_clk}} {
            lappend found [$bterm getName]
          }
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
    }
    set insts $next
  }
  return [lsort -unique $found]
}

# A synchronizer's first stage takes its D from a port or from a flop on another clock.
proc first_stage {flop root} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}

# CHAINS PER DOMAIN
# Six chains for the core, one for the decoder side and one for the register port, in
# the scan port order of the constraints.
set chain_ports {}
dict for {root flops} $domains {
  set ports [clock_ports $root]
  if {"clk_a" in $ports || "clk_b" in $ports} {
    lappend chain_ports [list $root {0 1 2 3 4 5}]
  } elseif {"dec_clk" in $ports} {
    lappend chain_ports [list $root {6}]
  } elseif {"reg_clk" in $ports} {
    lappend chain_ports [list $root {7}]
  } else {
    error "[llength $flops] scan flops on $root, which no functional clock reaches"
  }
}

# STITCH BY LOCATION
# A domain is cut into vertical strips of equal count, one a chain. Each chain starts at
# the north end of its strip's west half, runs south in 5.4 um bands that alternate in
# direction, and comes back north in the east half, so both ends lie near the scan pins.
set band [expr {5.4 * $dbu}]
foreach entry $chain_ports {
  lassign $entry root indices
  set flops {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {south north} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst [expr {$direction eq "south" ? -$row : $row}] $along]
      }
      foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $flop 0]
      }
    }
    if {[llength $order] > 2000} {
      error "scan chain of $root has [llength $order] flops, more than 2,000"
    }

    # Never end on a synchronizer's first stage: the nearest earlier flop that is not one
    # takes the last place.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $order $last] $root]} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set index [lindex $indices $chain]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "scan_${index}_[$inst getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      set tie_cell [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
      odb::dbInst_destroy $tie_cell
    }
    puts [format "scan chain %d: %5d flops on %s, %s to %s" $index [llength $order] $root \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
