read_db $::env(BUILD_DIR)/2_4_pdn.odb

# TAPS AND END CAPS
# A tap every 25 um keeps every cell inside the kit's 30 um, and each short row in a
# store channel or beside a macro gets its own taps at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 0.54
global_connect

write_db $::env(BUILD_DIR)/2_5_taps.odb
