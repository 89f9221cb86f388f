# SHIFT THROUGH THE CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so with scan_en held
# at its port the flops behind the gates would go untimed in shift, though sign-off times them.
# The scan flops' own SE pins are held at 1 instead, and the gates' SE pins are left free, which
# only adds paths from scan_en to the gates. Sourced after the shift SDC.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
