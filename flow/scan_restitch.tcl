# SCAN CHAINS BY LEAF
# Placement stitches each chain by location, before there is a tree. Once the tree is built,
# two flops next to each other on a chain can hang on different leaves or register gates,
# whose arrivals differ by up to the tree's skew, and each such step is a short path that
# hold repair pads. Here each chain keeps its flops, its first and its last, and its
# middle is put in order again so that the flops of one leaf (or gate part) follow each other:
# a leaf's flops take their order on the placed chain, and the leaves follow the mean
# position of their flops on it. A chain then changes leaf about once a leaf, and the last
# flop, which placement chose so that no chain ends on a synchronizer's first stage, stays.
# Sourced by cts.tcl after the tree is final and before timing repair.

proc restitch_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The next stage of a chain from a net that carries a flop's QN: the SI pin or scan_out
# reached through buffers and inverters alone. Returns {kind object repeaters}.
proc restitch_next {net} {
  set found {}
  set repeaters {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[restitch_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[restitch_is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend repeaters $inst
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan restitch: [llength $found] next stages from net [$net getName]"
  }
  return [concat [lindex $found 0] [list $repeaters]]
}

proc restitch_chains {} {
  set block [ord::get_db_block]
  set total_before 0
  set total_after 0
  set removed 0
  for {set index 0} {$index < 8} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "scan restitch: scan_in\[$index\] is not connected"
    }
    # TRACE
    set flops {}
    set repeaters {}
    set net [$scan_in getNet]
    while {1} {
      lassign [restitch_next $net] kind object found
      set repeaters [concat $repeaters $found]
      if {$kind eq "port"} break
      lappend flops $object
      if {[llength $flops] > 2000} {
        error "scan restitch: chain $index runs past 2,000 flops"
      }
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan restitch: [$object getName] on chain $index has no QN net"
      }
    }
    set count [llength $flops]
    if {$count < 4} {
      error "scan restitch: chain $index has only $count flops"
    }

    # ORDER
    # Leaves keyed by the net on the clock pin; each leaf's position is the mean of its flops'.
    set middle [lrange $flops 1 end-1]
    set sum [dict create]
    set members [dict create]
    set position 1
    foreach inst $middle {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict incr sum $leaf $position
      dict lappend members $leaf $inst
      incr position
    }
    set leaves {}
    dict for {leaf insts} $members {
      lappend leaves [list $leaf [expr {double([dict get $sum $leaf]) / [llength $insts]}]]
    }
    set order [list [lindex $flops 0]]
    foreach entry [lsort -real -index 1 $leaves] {
      set order [concat $order [dict get $members [lindex $entry 0]]]
    }
    lappend order [lindex $flops end]

    # Leaf changes along the chain, before and after.
    foreach list [list $flops $order] name {before after} {
      set changes 0
      set previous ""
      foreach inst $list {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr changes
        }
        set previous $leaf
      }
      set $name $changes
    }
    incr total_before $before
    incr total_after $after

    # RECONNECT
    # Every SI but the first takes the QN net of the flop now ahead of it.
    for {set k 1} {$k < $count} {incr k} {
      set si [[lindex $order $k] findITerm SI]
      set source [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
      }
    }
    puts [format "scan chain %d: %d flops, leaf changes %d before, %d after" $index $count $before $after]

    # Repeaters that served only the old scan steps now drive nothing.
    set names [lsort -unique [lmap inst $repeaters {$inst getName}]]
    set again 1
    while {$again} {
      set again 0
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set out [$iterm getNet]
          if {[llength [$out getBTerms]] || [llength [$out getITerms]] > 1} {
            set used 1
          }
        }
        if {!$used} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set out [$iterm getNet]
              $iterm disconnect
              odb::dbNet_destroy $out
            }
          }
          odb::dbInst_destroy $inst
          incr removed
          set again 1
        }
      }
    }
  }
  puts "scan restitch: leaf changes $total_before before, $total_after after; $removed unused repeaters removed"
}

restitch_chains
