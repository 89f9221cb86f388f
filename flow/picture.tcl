read_db $::env(DB)
set def_file [file rootname $::env(IMAGE)].def
write_def $def_file
exec klayout -zz -rd def_file=$def_file -rd image_file=$::env(IMAGE) -r $::env(FLOW_DIR)/picture.py
file delete $def_file
