read_db $::env(BUILD_DIR)/2_6_scan.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_MODE_A)
source $::env(FLOW_DIR)/routing.tcl

# GLOBAL PLACEMENT
# Mode A is the tighter of the two functional modes, so placement and repair run against it.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# CLOCK MUXES UNDER THEIR PINS
# Each mux is the root of a tree, so its cells are moved together under its clock pin and
# legalized there. Left to the placer, the glitch-free mux's gates ended up 100 um apart.
set block [ord::get_db_block]
set top [expr {[[$block getCoreArea] yMax] - round(1.08 * [$block getDbUnitsPerMicron])}]
foreach {prefix port} {u_clock_mux/ clk_a u_dec_clock_mux/ dec_clk u_reg_clock_mux/ reg_clk} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $inst setLocation $x $top
    }
  }
}

# The glitch-free mux's gates and merge are sized for equal rise and fall, so repair may not resize them.
foreach inst [$block getInsts] {
  if {[string match u_clock_mux/* [$inst getName]] && [regexp {^(NAND|DLL)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# SCAN STITCHING
source $::env(FLOW_DIR)/scan_stitch.tcl

# ELECTRICAL REPAIR
# Port nets get a buffer first, since repair does not rebuffer a net that a port drives.
# The scan enable is freed for repair_design alone, which skips a net under case analysis.
# Setup repair sees it held again, because mode A's cross-clock bounds would otherwise
# count its register-port input delay against a core clock period.
buffer_ports
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# LEGALIZATION
detailed_placement
optimize_mirroring

# SETUP REPAIR
# Clocks are still ideal, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

# Buffers from repair and the tree join the supply nets here.
global_connect
write_db $::env(BUILD_DIR)/3_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage -verbose
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 8 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# A global route on the placed cells, kept out of the saved database.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/place_congestion.rpt
