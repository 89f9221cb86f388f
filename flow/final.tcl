read_db $::env(BUILD_DIR)/5_6_eco_setup.odb

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires.
# A row takes fillers of its own Vt, so each of the three flavors is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# SUPPLIES
# global_connect passes over dont_touch cells, and the tree's root buffer beside the clock mux
# was made dont_touch before the tree stage's own global_connect. Every cell with a supply pin
# left open is freed for the connection and held again after it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend held $inst
      $inst setDoNotTouch 0
      break
    }
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "[llength $held] dont_touch cells joined to the supplies"

set final $::env(BUILD_DIR)/6_final
write_db $final.odb
write_def $final.def
write_verilog $final.v

# GDS
# KLayout reads the LEFs through the technology file, whose paths count from the DEF's
# folder, so it is written for that folder. The SRAM views ship no layout, so their cells
# are allowed to stay empty.
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  lappend lefs $platform/lef/$macro.lef
}
set technology $::env(BUILD_DIR)/objects/klayout.lyt
file mkdir [file dirname $technology]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $technology \
  --lef-files {*}$lefs \
  --reference-dir [file dirname $final.def] >@ stdout 2>@ stderr

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$final.def \
  -rd in_files=[join $layouts] \
  -rd seal_file= \
  -rd out_file=$final.gds \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $final.gds"
