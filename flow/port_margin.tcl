# PORT HOLD MARGIN
# The ECO sizes its hold buffers on estimated wires and on the session's own mean clock
# arrival, and both move by a few picoseconds before sign-off: a port path that the ECO left
# at +3.0 ps was at -2.8 ps routed and -1.9 ps in sign-off. The ECO therefore asks every port
# for this much more hold than its budget gives; sign-off reads the budgets as written.
set port_hold_margin 6
foreach command {set_input_delay set_output_delay} {
  rename $command flow_$command
  proc $command {args} [format {
    set at [lsearch -exact $args -min]
    if {$at >= 0} {
      lset args $at+1 [expr {[lindex $args $at+1] - $::port_hold_margin}]
    }
    flow_%s {*}$args
  } $command]
}
