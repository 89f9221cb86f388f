include = "signoff/cwr.limits.toml"
design = "design.json"

# CI judges the placed database (-D layout=3_place) for the die area goal.
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/cwr/base/1_2_yosys.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "mode_a"
sdc = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The platform's views serve for layout and timing. Simulation uses our own models, because the shipped
# fakeregfile model has the wrong ports and the fakeram models OR each write into the old word.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n", "reg_rst_n"]
reason = "reset ports, each taken through a two-flop synchronizer in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n"]
reason = "power-on reset, which clears a two-flop reset synchronizer on each clock mux leg's select clock and sets the core reset synchronizer asynchronously, and is released with core_rst_n still low"

# Each leg's enable is taken through two flops on the leg's own clock, but the
# other leg's feedback enters both stages, so that a leg never starts while the
# other leg is still in either stage. That breaks the strict synchronizer form,
# so the structure is tested by the clock switch simulation instead.
[[crossing]]
scheme = "other"
from = ["clk_sel", "u_clock_mux.leg_a_first", "u_clock_mux.leg_a_on", "u_clock_mux.leg_b_first", "u_clock_mux.leg_b_on"]
reason = "clock select and the cross-coupled leg enables of the glitch-free mux; proved safe by the clock switch simulation, not by structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.write_bin", "u_fifo.read_bin"]
reason = "output FIFO pointers in Gray code; synthesis may keep a pointer's top bit in the binary register, which equals it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_stop", "u_fifo.read_need", "u_fifo.read_done"]
reason = "flush handshake between the two sides of the output FIFO, which carries each side's reset to the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_req", "u_regs.core_ack"]
reason = "four-phase request and acknowledge between the register port and the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_enable", "u_regs.ctrl_k", "u_regs.cwsize", "u_regs.pilots", "u_regs.prof_addr", "u_regs.prof_lo", "u_regs.prof_hi", "u_regs.xfer_op", "u_regs.core_result"]
reason = "register data and operation, held still while the transfer request is high, and the core's result, held while its acknowledge is high"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "scan strap, held in every mode; a core reset must follow any change"

# LATCHES
[[allow]]
what = "latch"
names = ["u_clock_mux.u_gate_a.u_latch", "u_clock_mux.u_gate_b.u_latch"]
reason = "the glitch-free clock mux's leg gates, each a latch open while its leg's select clock is low and a NAND2, so that an enable moves only between pulses"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
