proc stop {message} {
  puts "MUX TRIM FAIL $message"
  exit 1
}

# SESSION
foreach name {DB SPEF CORNER OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  stop "corner $corner is not SS, TT or FF"
}
if {[catch {read_db $::env(DB)} message]} {
  stop "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]

# LIBERTY
# As in the clock switch run on the final netlist: every flavour at the corner, and the
# SRAMs' typical view.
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

# ENVIRONMENT
# The switch run's drive and load, its extraction and no derate. The clocks are ideal sources
# at 50% duty, and each leg is opened in turn by holding the gates' enables.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}
set half 444.44
create_clock -name clk_a -period [expr {2 * $half}] [get_ports clk_a]
create_clock -name clk_b -period 1333.33 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

set port_stage clk_a_buffer
set leg u_clock_mux/u_gate_a/u_nand
set merge u_clock_mux/u_merge
set root clkbuf_core_root
foreach name [list $port_stage $leg $merge $root] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "the database has no instance $name"
  }
  $inst setDoNotTouch 0
}
if {[[[$block findInst $port_stage] findITerm A] getNet] ne [[$block findBTerm clk_a] getNet]} {
  stop "$port_stage is not driven by the clk_a port"
}

# The SDF that the switch run reads holds the largest delay at SS and TT and the smallest at FF.
set extreme [expr {$corner eq "FF" ? "min" : "max"}]

# MEASURE
# Arrivals are relative to the source edge that caused them, so a node's rise less its fall
# is the amount by which its high phase falls short of half the period.
proc relative {arrival} {
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    stop "no clock arrival"
  }
  return [expr {$arrival >= $::half - 100 ? $arrival - $::half : $arrival}]
}

proc difference {pin} {
  set rise [relative [get_property [get_pins $pin] arrival_${::extreme}_rise]]
  set fall [relative [get_property [get_pins $pin] arrival_${::extreme}_fall]]
  return [list [expr {$rise - $fall}] $rise $fall]
}

proc slews {pin} {
  return [format "%.2f/%.2f" [get_property [get_pins $pin] slew_${::extreme}_rise] \
            [get_property [get_pins $pin] slew_${::extreme}_fall]]
}

proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 3 $net
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([-0-9.]+)} $text -> total]} {
    stop "no total capacitance for $net"
  }
  return $total
}

proc wire_load {net} {
  sta::redirect_string_begin
  report_net -digits 3 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([0-9.]+)} $text -> wire]} {
    stop "no wire capacitance for $net"
  }
  return $wire
}

proc open_leg {name} {
  set_case_analysis [expr {$name eq "a"}] [get_pins u_clock_mux/u_gate_a/u_nand/B]
  set_case_analysis [expr {$name eq "b"}] [get_pins u_clock_mux/u_gate_b/u_nand/B]
}

set out [open $::env(OUT) w]
puts $out [join {corner port_stage leg merge port_out leg_out merge_out root_rise_a} "\t"]

# The first arrival builds the timing graph.
open_leg a
report_checks -unconstrained -through [get_pins $merge/Y] -format end > /dev/null

# EXTRACTED LOADS AND SLEWS
foreach net {clk_a clk_a_buffered u_clock_mux/gated_a_n core_clk_merge} {
  puts $out "#load\t$corner\t$net\t[net_load $net]"
}
foreach pin [list $port_stage/A $port_stage/Y $leg/A $leg/Y $merge/A $merge/Y $root/A] {
  puts $out "#slew\t$corner\t$pin\t[slews $pin]"
}

proc measure {description} {
  set row [list $::corner {*}$description]
  foreach pin [list $::port_stage/Y $::leg/Y $::merge/Y] {
    lappend row [format %.3f [lindex [difference $pin] 0]]
  }
  lappend row [format %.3f [relative [get_property [get_pins $::root/Y] arrival_${::extreme}_rise]]]
  puts $::out [join $row "\t"]
}

proc set_master {name master} {
  replace_cell [get_cells $name] ${master}_ASAP7_75t_SL
}

# CANDIDATES
# Port stages are a single buffer or a pair of inverters, the leg and merge every allowed
# drive strength. The pairs come last, since the extra inverter takes the port net's wire.
set buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set inverters {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set legs {NAND2x1 NAND2x2}
set merges {NAND3x1 NAND3x2}
set start [clock seconds]
foreach buffer $buffers {
  set_master $port_stage $buffer
  foreach leg_master $legs {
    set_master $leg $leg_master
    foreach merge_master $merges {
      set_master $merge $merge_master
      measure [list $buffer $leg_master $merge_master]
    }
  }
}

puts "leg net after the buffers: [wire_load clk_a_buffered] fF of wire"
set port_wire [wire_load clk_a]
set head [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ${port_stage}_head]
set head_net [odb::dbNet_create $block clk_a_inverted]
[[$block findInst $port_stage] findITerm A] disconnect
[[$block findInst $port_stage] findITerm A] connect $head_net
[$head findITerm A] connect [[$block findBTerm clk_a] getNet]
[$head findITerm Y] connect $head_net
# The port net keeps its extracted wire capacitance, and the inverters abut, so the net
# between them gets that of one cell width of M1 and M2.
set_load $port_wire [get_nets clk_a]
set_load 0.05 [get_nets clk_a_inverted]
puts "port net after the split: [net_load clk_a] fF, between the inverters: [net_load clk_a_inverted] fF"
foreach first $inverters {
  set_master ${port_stage}_head $first
  foreach second $inverters {
    set_master $port_stage $second
    foreach leg_master $legs {
      set_master $leg $leg_master
      foreach merge_master $merges {
        set_master $merge $merge_master
        measure [list "$first+$second" $leg_master $merge_master]
      }
    }
  }
}

# The clk_b leg sees the merge alone, so its root arrival is taken for each merge.
open_leg b
foreach merge_master $merges {
  set_master $merge $merge_master
  puts $out "#root_rise_b\t$corner\t$merge_master\t[format %.3f [relative [get_property [get_pins $root/Y] arrival_${extreme}_rise]]]"
}
puts "leg net after the pairs: [wire_load clk_a_buffered] fF of wire"
close $out
puts "MUX TRIM PASS $corner in [expr {[clock seconds] - $start}] s"
