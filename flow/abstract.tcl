read_db $::env(BUILD_DIR)/6_final.odb
set out $::env(HANDOFF_DIR)
set block [ord::get_db_block]

# ABSTRACT
# The abstract covers every layer that we use, but M7 only outside the reserved bands,
# which stay open for the buses over the block. The bands are the database's M7 obstructions.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] == 0} {
  error "no reserved M7 bands in the database"
}
set lef $out/cwr.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set covered ""
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  if {$band_left > $left} {
    append covered [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($band_left) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set left $band_right
}
append covered [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($left) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {![regsub {(    LAYER M7 ;\n)(     RECT [^\n]*\n)+} $text "\\1$covered" text]} {
  error "no M7 obstruction in the written abstract"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "wrote cwr.lef with [llength $bands] open M7 bands"

# NETLISTS
write_verilog -include_pwr_gnd $out/cwr_physical.v

# Fill and taps have no signal pin and no Liberty view, so write_verilog -remove_cells can't
# name them. They are deleted from this session's copy instead, which is never written back.
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_verilog $out/cwr.v
puts "wrote cwr.v without $removed physical-only instances"

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners get the same SPEF, as in
# sign-off. Extraction drops the router's patches, so it comes after the abstract.
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/routing.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/cwr_slow.spef
file copy -force $out/cwr_slow.spef $out/cwr_typical.spef
file copy -force $out/cwr_slow.spef $out/cwr_fast.spef
