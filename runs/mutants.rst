Mutants
=======

Run at commit 160d4e6 with ``make function`` (``signoff --only
lock,design,bench,mutants,goals``): 28 of 30 mutants caught over all modules
and 19 of 20 in control logic, with 93 more set aside by the tool's rule for
RAM pins, unused reads and scan mode.

At commit 0defa76 the control draw had one more survivor::

    survivor 101 (control): rtl/cwr_regs.sv:409: '!core_busy' stuck at 1,
    in the logic of u_regs.core_ready

The term keeps a new core request from starting while a profile write, cut
from the register side by a register reset, still waits in the core for the
plan pass. Without it the next ``PROF_HI`` write is either acknowledged and
never applied, or leaves the port hung, but only when it starts within about
two core cycles of the waiting write being applied. The ``reset_reg`` case now
holds a frame's last beat so that its plan pass stalls, cuts a profile write
with a register reset, writes the word again and releases the beat at 24
points across about eight core cycles. With the mutant applied by hand the run
fails (``write of PROF_HI not acknowledged within 3000 reg_clk cycles``); the
unmodified design passes every run.

At commit 75c7065 the same term survived again, in the CI run's draw::

    survivor 102 (control): rtl/cwr_regs.sv:453: '!core_busy' stuck at 1,
    in the logic of u_regs.core_ready

A profile write there waits only until the stream has read its last block's
profile word, no longer for the end of the plan pass. The trial frame of 14
blocks was read to its end before the cut, so the cut write was applied at
once and no later request could meet it. The trial frame now has 19 blocks:
its stream stops short of the last profile reads until the drain frees plan
queue entries, and the cut write is applied about 55 ns after the held beat
is released, where the new request arrives. With the mutant applied by hand
``reset_reg`` fails (``write of PROF_HI not acknowledged within 3000 reg_clk
cycles``), and the unmodified design passes all twelve runs.

Three survivors stay, each with the reason no port-level test reaches it:

* ``cwr_sram_store.sv:11``, a store bank's clock inverted. The bank then reads
  half a cycle early, but its output register samples a cycle after the read
  and the drain never reads one slot in two cycles running, so in zero-delay
  simulation nothing at the ports changes. The effect is a half-cycle timing
  path, which static timing judges.
* ``cwr_test_clock_mux.sv:17``, the clk_b leg's select flops on the falling
  edge. The gate's latch still passes whole pulses, and the switch takes half
  a clk_b cycle less, which no port shows. The clock switch check on the mux
  alone does catch it (``first output edge on rising edge 2 of clk_b after the
  release``), but that check is not a bench of the top.
* ``cwr_ingest.sv:127``, ``slot_free != 4'd0`` in the held frame start. A
  frame start is resolved only while no frame is open, when at most one whole
  frame holds slots. That is at most eight of nine, so a slot is always free
  and the term cannot change the outcome.

At commit a861cf9 (the clock mux's leg reset synchronizers) ``signoff run
--only lock,design,bench,mutants,coverage`` caught 27 of 30 over all modules
(90%, at least 85) and 19 of 20 in control logic (95%). The survivors were the
store bank clock inversion and the held frame start above, the scan leg's
enable stuck at 1 at the clk_b select mux (scan mode, which the bench does not
enter), and a new one::

    survivor 17 (all): rtl/cwr_reset_release.sv:10:
    u_clock_mux.u_reset_a.first stuck at 1

With the first stage stuck, the leg's reset synchronizer has one stage, and
the selected leg starts one edge early after ``clk_rst_n`` rises. Nothing at
the ports of the top shows the start edge. The clock switch check does: with
the fault applied by hand to a copy, its mux bench failed 21 times (``mux
reset 7: first output edge on rising edge 4 of clk_b after the release``),
against a pass on the unmodified RTL.


With the NAND-based clock mux (commit 077d2c0, same RTL as ae9fbb5) the same
run caught 26 of 30 over all modules (86.7%) and 19 of 20 in control logic
(95%). The survivors are the store bank clock inversion, the held frame
start, the clk_a select mux's functional-mode pin stuck at 1, the leg reset
synchronizer's first stage stuck at 1 (caught by the clock switch check, as
above), and one new one::

    survivor 18 (all): rtl/cwr_scan_clock_gate.sv:8:
    u_clock_mux.u_gate_scan.enable stuck at 1 at pin B of u_clock_mux.u_gate_scan.u_nand

The scan leg's NAND2 then passes ``scan_clk`` in function too. The interface
specification holds ``scan_clk`` low whenever ``test_mode`` is low, and the
bench keeps to that, so the NAND2's output stays high with or without the
fault. A run that toggles ``scan_clk`` outside test would catch it, but only
by breaking the stated clock levels, so the survivor stays, and the
functional SDCs hold that pin at 0 for timing.
