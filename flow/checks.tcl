read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/libraries.tcl
set block [ord::get_db_block]
set failures 0

# SUPPLIES
# Every supply pin of every instance, macros and taps included, is on a net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
puts "unconnected supply pins: $open_supplies"
if {$open_supplies > 0} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid $net: $message"
    incr failures
  }
}

# MACROS
# Placed, fixed and inside the core.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr failures
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  incr failures
}

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in the timer, so the
# Makefile reads this log for such warnings as well.
read_sdc $::env(CHECK_SDC)

# CLOCKING
# No register may see two clocks or none in any mode, and no combinational loop or
# generated clock may stand unmet. Port delays and unconstrained endpoints are left to
# sign-off, since the asynchronous inputs are bounded by set_max_delay alone.
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set clocking [sta::redirect_string_end]
if {[string trim $clocking] ne ""} {
  puts $clocking
  puts "clocking: check_setup reports the above"
  incr failures
}
if {$failures > 0} {
  puts "FLOW CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOW CHECK PASS"
