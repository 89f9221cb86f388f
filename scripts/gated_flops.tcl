# SETTINGS
# DB is the database read, OUT the table of gates written.
proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set database $::env(DB)
set out $::env(OUT)
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]

# FLOPS AND GATES
# A flop is gated when the net at its clock pin is driven by a clock gate. The clock mux's own
# select flops are counted with the rest. A gate is named by its group, the instance name
# without the part index that the tree stage gives the copies.
set flops 0
set gated 0
set groups [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr masters $master
    continue
  }
  if {![regexp {^(SDF|DFF)} $master]} continue
  incr flops
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName] has its clock pin open"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  incr gated
  regsub {_\d+$} [[$driver getInst] getName] {} group
  dict incr groups $group
}
if {$flops == 0} {
  stop "no flops in $database"
}

set handle [open $out w]
puts $handle "group\tflops"
foreach group [lsort [dict keys $groups]] {
  puts $handle "$group\t[dict get $groups $group]"
}
close $handle
dict for {master count} $masters {
  puts [format "%-24s %5d" $master $count]
}
puts [format "gated flops: %d of %d (%.1f%%) in %d groups, %d clock gates" $gated $flops \
  [expr {100.0 * $gated / $flops}] [dict size $groups] [tcl::mathop::+ 0 {*}[dict values $masters]]]
puts "wrote $out"
