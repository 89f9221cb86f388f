read_db $::env(BUILD_DIR)/2_5_taps.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the same drive and
# Vt under the same name. SDFH has only QN, as DFFHQN does, so the function is unchanged
# and the chains invert. The clock mux's select flops and leg reset synchronizers and the core reset synchronizer are
# set or cleared asynchronously and have no scan twin, so they stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set plain [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
  if {!$plain || [string match u_clock_mux/* $name]} {
    if {[regexp {^DFF|^SDF} [$master getName]]} {
      lappend kept "$name [$master getName]"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan flops: $swapped swapped, [llength $kept] left out of scan"
foreach line $kept {
  puts "  not in scan: $line"
}

write_db $::env(BUILD_DIR)/2_6_scan.odb
