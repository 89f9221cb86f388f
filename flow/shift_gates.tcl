# SHIFT THROUGH THE CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so with scan_en held
# at its port the flops behind the gates would go untimed in shift, though sign-off times them.
# The scan flops' own SE pins are held at 1 instead, and the gates' SE pins are left free, which
# only adds paths from scan_en to the gates. Sourced after the shift SDC.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# The SDC picked its port reference register while the gated flops had no clock, 12.7 ps
# ahead of the mean at SS on the first 1.3 layout, so the port budgets of the shift SDC are
# set again from the mean of every register, as sign-off takes it.
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
