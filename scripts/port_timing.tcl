read_db $::env(BUILD_DIR)/6_final.odb

# ONE CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The SPEF is read ahead of the SDC, whose port budgets count from the register nearest the
# tree's mean arrival as sign-off takes it with wires, and again after set_drive, since a
# load or drive set after it is timed wrongly until it is read again.
read_spef $::env(HANDOFF_DIR)/cwr_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_gates.tcl
}
set_drive 0 [all_inputs]
read_spef $::env(HANDOFF_DIR)/cwr_$::env(CORNER).spef

# PORT PATHS
# Each port's worst path a transition, once with the SDC's derates and once without, since
# write_timing_model leaves derates out. One line a report: pass, port, transition, JSON.
# An output is reported for its shortest path as well, which the early views carry.
# The max-delay exceptions on the asynchronous inputs put all their paths in one group and
# ignore the capture latency, so the worst path is not the view's worst arc. Such a port gets
# a report of up to 200 endpoints for each capture clock, and the worst of them is taken.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set file [open $::env(PORT_TIMING) w]
proc report_ports {file pass clock_ports} {
  # A full search comes first, since in shift the first report from a port does not end
  # without it.
  report_worst_slack -max
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue

    # A port held by set_case_analysis starts no path and is skipped. In shift the report from
    # test_mode, clk_a or clk_b does not end, because its search runs through the clock muxes
    # to the register clock pin that the port budgets refer to, and that pin puts every input
    # back on the search.
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
    foreach edge {rise fall} {
      sta::redirect_string_begin
      report_checks -${edge}_from $port -path_delay min_max -format json -group_path_count 1 -endpoint_path_count 1
      set report [string map {"\n" ""} [sta::redirect_string_end]]
      puts $file "$pass\t[get_full_name $port]\t$edge\t$report"
      if {![string match {*"type": "path_delay"*} $report]} continue
      foreach clock [all_clocks] {
        sta::redirect_string_begin
        report_checks -${edge}_from $port -to $clock -path_delay max -format json -group_path_count 200 -endpoint_path_count 1
        puts $file "$pass\t[get_full_name $port]\t$edge\t[string map {"\n" ""} [sta::redirect_string_end]]"
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach edge {rise fall} {
      sta::redirect_string_begin
      report_checks -${edge}_to $port -path_delay min_max -format json -group_path_count 1 -endpoint_path_count 1
      puts $file "$pass\t[get_full_name $port]\t$edge\t[string map {"\n" ""} [sta::redirect_string_end]]"
    }
  }
}
report_ports $file derated $clock_ports

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram* */fakeregfile*}]
report_ports $file plain $clock_ports
close $file
puts "wrote $::env(PORT_TIMING)"
