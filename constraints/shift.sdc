# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift puts every register on scan_clk through the clock muxes and takes the resets straight from their ports.
# The test procedure holds clk_sel and every reset high throughout, since a change there would stop a chain's
# clock, and parks clk_a and clk_b low, so that their leg latches hold no clock in this mode.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_ports {clk_sel clk_rst_n core_rst_n dec_rst_n reg_rst_n}]
set_case_analysis 0 [get_ports {clk_a clk_b}]

# CAPTURE PATHS OFF
# With scan_en high an SDFH takes SI alone (its Liberty next state is the inverse of SI), but
# the kit gives its D pin a hold check with no condition as well. Shift would then time the
# D paths between the register, decoder and core trees, which are asynchronous in function,
# and hold repair would load them with buffers. Register-to-register paths into D pins and
# into the SRAM inputs, whose contents shift leaves undefined anyway, get no hold check in
# this mode. SI paths and port paths keep theirs.
# Cover: the scan flush run on the final netlist (make scan-flush) asserts SE high on every
# SDFH at every scan_clk edge of shift and drives every D pin with new random values in every
# shift cycle, and every chain must still flush exactly.
set capture_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match *clk [get_property $pin lib_pin_name]]} {
            lappend capture_pins $pin
        }
    }
}
if {[llength $capture_pins]} {
    set_false_path -hold -from [all_registers] -to $capture_pins
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, and every port is timed against scan_clk.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they are derated twice as much at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
