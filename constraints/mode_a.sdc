# CLOCKS
create_clock -name clk_a -period 888.88 [get_ports clk_a]
create_clock -name clk_b -period 1333.33 [get_ports clk_b]
create_clock -name dec_clk -period 1000 [get_ports dec_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 26.67 [get_clocks clk_a]
set_clock_uncertainty -setup 40 [get_clocks clk_b]
set_clock_uncertainty -setup 30 [get_clocks dec_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan is off in the functional modes, so test_mode and scan_en are held low. scan_clk is held too,
# because it would otherwise reach its own leg gate as an untimed input.
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]

# Idle legs
# clk_sel is static within a mode, so the clk_b leg's NAND2 is held off at its enable pin. The enable
# comes from a latch, which stops a case value on clk_sel, and without this case clk_b would clock the
# core as well. The scan leg's gate pin is held off as test_mode is.
set_case_analysis 0 [get_pins {u_clock_mux/u_gate_b/u_nand/B u_clock_mux/u_gate_scan/u_nand/B}]

# check_setup traces clocks past case values, so it counted clk_b at every core register as a second
# clock. The idle leg's clock arc is disabled too. The case above already blocks it, so no timed path changes.
set_disable_timing -from A -to Y [get_cells u_clock_mux/u_gate_b/u_nand]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers, which at_mean_arrival finds once the
# tree is built. Before that it gives the ideal clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_a]
set decoder [at_mean_arrival dec_clk]
set register [at_mean_arrival reg_clk]

# Equalizer
set equalizer_inputs [get_ports -filter "direction == input" eq_*]
set_input_delay {*}$core -max 356 $equalizer_inputs
set_input_delay {*}$core -min 0 $equalizer_inputs
set_output_delay {*}$core -max 400 [get_ports eq_ready]
set_output_delay {*}$core -min 0 [get_ports eq_ready]

# Map bus
set map_inputs [get_ports -filter "direction == input" map_*]
set_input_delay {*}$core -max 480 $map_inputs
set_input_delay {*}$core -min 0 $map_inputs
set_output_delay {*}$core -max 480 [get_ports map_ready]
set_output_delay {*}$core -min 0 [get_ports map_ready]

# Decoder port
set_input_delay {*}$decoder -max 500 [get_ports dec_ready]
set_input_delay {*}$decoder -min 0 [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data* dec_restart}]
set_output_delay {*}$decoder -max 500 $decoder_outputs
set_output_delay {*}$decoder -min 0 $decoder_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 4500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports
# Chains 0 to 5 hold core flops, chain 6 the decoder side and chain 7 the register port. Each end is timed
# at 40% of its chain's clock. scan_en reaches every domain, and its delays count only where it is left free.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -max 355.56 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -max 355.56 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$decoder -max 400 [get_ports {scan_in[6]}]
set_input_delay {*}$decoder -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$decoder -max 400 [get_ports {scan_out[6]}]
set_output_delay {*}$decoder -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$register -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

set_input_delay {*}$core -max 355.56 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$decoder -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$decoder -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# ASYNCHRONOUS INPUTS
# core_rst_n enters reset synchronizers on the core, decoder and register clocks, dec_rst_n one on the decoder
# clock, and reg_rst_n one on the register clock and one on the core clock (the core's view of a register
# reset). Each is bounded by the shortest period it meets and has no hold check, so that every first stage
# sees an edge within one of its cycles, as the minimum reset lengths assume.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 888.88
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports dec_rst_n] 1000
set_false_path -hold -from [get_ports dec_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 888.88
set_false_path -hold -from [get_ports reg_rst_n]

# clk_sel enters the select synchronizers of both legs, and clk_rst_n clears their reset synchronizers. Both are
# bounded by the clk_a period, the shorter leg, without a hold or removal check.
set_max_delay -ignore_clock_latency -from [get_ports {clk_sel clk_rst_n}] 888.88
set_false_path -hold -from [get_ports {clk_sel clk_rst_n}]

# CROSSINGS
# Every crossing ends in a two-flop synchronizer or in data held still beside one, so each pair of clocks is
# bounded by the shorter of their periods and has no hold check. That keeps the bits of a Gray pointer within
# one write cycle of each other, and held register data ahead of its synchronized request or acknowledge.
# Clock mux select flops
set_max_delay -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b] 888.88
set_max_delay -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a] 888.88
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]

# Output FIFO pointers and resets
set_max_delay -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks dec_clk] 888.88
set_max_delay -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks clk_a] 888.88
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks dec_clk]
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks clk_a]

# Register handshake and held data
set_max_delay -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks reg_clk] 888.88
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_a] 888.88
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_a]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they are derated twice as much at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
