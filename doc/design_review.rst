Goyang-CWR design review
========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each row below is a fault shown with a worked
case, and each fix is part of the design as built. Rows R1 to R12 come from
that review. Rows S1 to S6 come from a second reading of the fixed plan, and
S7 from the first gate-level runs, and S8 from the first sign-off's crossing
check. Rows C1 to C4 come from a review of the NAND-based clock mux as built,
and rows M1 to M5 from a review of a change to matched inverting pairs in the
mux, which was dropped for a trim on the routed nets. Rows P1 and P2 come from
a review of the clock gating of release 1.3.
Where a row names a bench run, the run
checks the case against the reference model or the port rules of the
interface specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The context kept a running bit count. At 15,900 bits into a 16,200-bit
       codeword, a full 4096-QAM minislot (768 bits) takes the count to
       16,668, which wraps in 14 bits to 284. No end is marked and every later
       end of that grant moves.
     - serious
     - The context keeps the bits still owed (as ``r - 1``, 14 bits), and
       the loop compares the minislot's bits with it.
     - frame_b, grant_reuse (16,200-bit codewords at 12 bits a cell,
       ``K = 8``)
   * - R2
     - Add, compare and subtract in series make the context loop two carry
       chains, about 1,020 ps in LVT at SS against the 889 ps period.
     - serious
     - The minislot's bits ``b`` and ``S - b`` are computed a stage ahead,
       and the loop is one carry chain with two selects, about 680 ps.
     - placed timing at SS (first placement record)
   * - R3
     - A test mux ahead of the glitch-free mux puts three cells on the clock
       path (162 ps in LVT), and a tree reaching sinks about 370 um away
       needs about 300 ps, 462 ps against 350 ps.
     - serious
     - ``scan_clk`` is a third leg of the mux, and a source passes only one
       gating cell and the OR (about 90 ps in SLVT). The tree is SLVT with a
       trunk on M6 and M7 and is held to 240 ps.
     - trial clock tree (first placement record): 375 ps, still open
   * - R4
     - With the select flops on ``core_rst_n``, a core reset in mode B forces
       a leg on in mid-phase and cuts pulses, and the core briefly runs on
       ``clk_a`` while its ports are timed on ``clk_b``.
     - serious
     - The select flops are reset only by ``clk_rst_n``. A core reset leaves
       the mux running.
     - reset_core_b
   * - R5
     - With 50 beats held (write pointer 70, read pointer 20), a core reset
       alone clears the write pointer. Gray(70) to 0 flips four bits, the read
       side can capture any of 16 values, and even a clean 0 leaves the
       pointers 108 apart and stale words go out again. A decoder reset alone
       replays words.
     - serious
     - Both pointers are reset together. Each side's reset reaches the other
       side through a synchronizer, ``dec_valid`` and the drain wait until
       both sides are released, and the minimum reset length covers the
       crossing both ways.
     - reset_core, reset_core_b, reset_dec, reset_sweep
   * - R6
     - A ready driven by a synchronously reset flip-flop is still high at the
       edge where the reset takes effect. One beat is then taken by logic
       that is being cleared, and lost. ``map_ready`` and ``reg_ack`` behave the
       same way.
     - serious
     - Each ready and acknowledge is gated by its domain's synchronized
       reset, on the same edge as the logic behind it (with synchronous
       assertion, see S1).
     - reset_core, reset_random, and the port rules checked in every run
   * - R7
     - In a short frame (``K = 6``, few granted minislots) the plan pass ends
       early and the page is freed, and the next map overwrites masks that
       ingest still needs for the frame's later symbols.
     - serious
     - A page is freed only when its frame's last beat has passed ingest and
       its plan pass is done. ``eq_ready`` is held while a frame's page is
       not loaded.
     - small (smallest frame, sparse grants, maps loaded as early as
       ``map_ready`` allows)
   * - R8
     - Grant 5 ends frame N owing 5,120 bits of a 5,940-bit codeword. In
       frame N + 1 the number belongs to another modem, whose first end then
       comes after 820 bits.
     - serious
     - The map entry carries the burst's ``first`` and ``last`` flags.
       ``first`` restarts the context and ``last`` closes the codeword, and
       both travel in the descriptor.
     - grant_reuse (grant numbers reused with open codewords)
   * - R9
     - The latency count left out the macro output register and the
       descriptor beat, and the crossing can take four ``dec_clk`` cycles
       (4.5 core cycles in mode A), leaving no margin under 16.
     - minor
     - All stages are counted (9 core cycles and 4 ``dec_clk`` cycles, about
       13.6 core cycles in mode A). The Gray pointers stay in Gray code, and the
       descriptor enters the FIFO ahead of the cell beats.
     - workload (mode A), frame_b (mode B), each with the last granted
       minislot in the last block and in the first
   * - R10
     - Two 84 um bank rows take 168 of the 214 um height. The store field
       cannot sit in the middle, and the 42 um profile macro does not fit
       above it.
     - minor
     - The field is flush with the south edge, and the profile and context
       macros sit in the north-east corner.
     - floorplan check in CI
   * - R11
     - A change of ``test_mode`` can cut a clock pulse, and a change of
       ``clk_sel`` or a reset during shift stops the clock of the core chains.
     - minor
     - ``clk_sel`` and the resets are held in shift by case analysis and by
       the test procedure, and a core reset follows the fall of
       ``test_mode``.
     - scan shift simulation (``make scan-flush``), which enters and leaves
       shift in this order and checks the core clock after the reset
   * - R12
     - The profile table has no spare page, and a profile write during
       traffic can change a frame's modulation halfway through its plan pass.
     - minor
     - A profile write is applied only between the table reads of two
       frames' plans and is acknowledged once applied. Each frame is planned
       with the table as it stood either before or after the write.
     - workload (a profile write during traffic)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With asynchronous reset assertion, ``eq_ready`` can fall anywhere in a
       cycle. If it falls inside the equalizer's setup window, the equalizer
       may count a beat as sent that the block never took. ``dec_valid``
       falling the same way lets the decoder take a beat that the FIFO keeps.
     - serious
     - Both edges of every reset are synchronous, through a two-flop
       synchronizer per domain, and each ready or valid is gated by that
       synchronized reset on the same edge as the logic behind it. Only the
       clock mux (``clk_rst_n``, S8) and the core reset synchronizer's set
       at power-on (S7) act asynchronously.
     - reset_random, reset_sweep, and the port rules checked in every run
   * - S2
     - After a decoder reset in the middle of a minislot, the FIFO restarts
       with the rest of that minislot's cell beats, and the decoder reads
       them as a new minislot without a descriptor.
     - serious
     - After a flush the write side drops beats until the next descriptor,
       and ``dec_restart`` is high with the first beat after any flush, which
       is always a descriptor.
     - reset_dec, reset_sweep
   * - S3
     - After a core reset in the middle of frame N, ingest pairs the next
       frame start with the first page completed after the reset. If the
       page of frame N + 1 was cut, that is page N + 2, and every later frame
       is handled with the map of another frame.
     - serious
     - The page header and the equalizer's first beat (``eq_frame``) carry a
       frame number. Ingest pairs them and discards the older. The cut
       frame and page are dropped and the next complete pair is handled.
     - reset_core, reset_random, errors
   * - S4
     - A write of ``CTRL.k`` from 8 to 6 while a frame arrives makes ingest
       store eight symbols while the plan pass and the drain walk six, and the
       cells no longer match their descriptors.
     - serious
     - A page takes a copy of ``K``, ``CWSIZE`` and the pilot patterns when
       its last beat is taken, and ingest, the plan pass and the drain use
       that copy.
     - workload (``CTRL.k`` written after a page has loaded and before its
       frame arrives)
   * - S5
     - A frame whose only grant starts at block 100 has 100 minislots with no
       data ahead of it. If each reaches the plan queue and sends a
       descriptor, the first codeword cell follows about 100 extra beats,
       over 110 core cycles after the frame's last beat against 16, and the
       eight-entry queue cannot hide them because it refills at one a cycle.
     - serious
     - The plan pass drops minislots with no data cells or an unused profile
       code before the queue, so a frame's first queue entry always carries
       cells. The map source must put ``first`` and ``last`` only on minislots
       with data.
     - workload, frame_b (the only granted minislot in the last block, 12
       core cycles at most)
   * - S6
     - A global-route adjustment on M7 only lowers the router's average use.
       Our straps and the detailed router can still take any track, so the
       chip cannot count on one free M7 track over the block.
     - serious
     - A third of M7's tracks, chosen as specific tracks, is blocked across
       the whole block for our straps and detailed routing, left open in the
       hand-off LEF and listed in the integration notes.
     - power grid stage (30 obstructions of 59 tracks, 1,770 of 5,267 M7
       tracks); the floorplan check fails a database without them
   * - S7
     - At power-on the core clock is stopped while ``clk_rst_n`` is low, so
       the core reset cannot act, and ``eq_ready`` and ``map_ready`` come
       from core flops at their random start values. The gate-level bench
       saw beats and map pages taken before any reset, from one random start
       in three.
     - serious
     - ``clk_rst_n`` sets both stages of the core reset synchronizer
       asynchronously, so the core is in reset from power-on. The release
       stays on the core clock.
     - gate-level runs from random starts (sign-off ``gatesim``)
   * - S8
     - ``clk_rst_n`` cleared the four select flops of the clock mux directly,
       and the first stage of each leg also feeds the other leg, so the first
       sign-off's crossing check found the reset's release taken by flops
       that are not a synchronizer chain. Since every select flop is 0 at a
       release, a metastable first stage feeds only paths masked by zeros,
       and no failure at the core clock was shown. The structure is changed
       so that the release follows the reset scheme that the check proves.
     - minor
     - Each leg has a two-flop reset synchronizer on its own select clock,
       cleared by ``clk_rst_n``, and the synchronizer's output clears that
       leg's select flops. The raw reset reaches only the two chains, both
       legs are off from the first instant of the reset, and on release the
       selected leg starts on the fifth rising edge of its clock.
     - sign-off ``crossings``; clock switch simulation (power-on and mux
       resets at random phase, first output edge on the fifth rising edge)

Checked and found to hold
-------------------------

The review also recomputed these and found no fault:

* the memory sizes and the 24 macros
* the separate read and write clocks of the 64x64 register file
* the pin counts per edge
* M6 capacity over the store field, tight at its east end
* store read and write fan-out at SS, at most 440 ps
* crossbar stage 2, about 500 ps
* FIFO read to ``dec_data``, about 330 of 470 ps
* the drain of a full frame, 4,046 cycles against 4,180
* the slot ring at the real symbol rate
* at most one codeword end per minislot

Clock mux as built
------------------

The mux was reviewed as written in ``cwr_clock_mux``: latch-held NAND2 legs
for ``clk_a`` and ``clk_b``, a NAND2 on ``test_mode`` for the scan leg, the
NAND3 merge with the ``clk_a`` leg on pin A, the leg reset synchronizers and
the select flops on the AO22 test muxes. We worked the cases on a small
netlist of the mux and one core flop (yosys, then OpenSTA with the kit's SLVT
tables at SS and FF and the MODE sections of the three constraint files), and
on an event model of the select logic with those delays and with flops that
resolve either way when an input moves inside their sampling window. Neither
is kept in the repository. The fix of C2 is in the design, and C1 and C3 are
rules of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - ``clk_rst_n`` falls while the selected leg runs. The select flops are
       cleared at once, so the leg's enable falls at a random phase. When it
       falls between 30.7 ps before and 7.5 ps after a rising edge of
       ``clk_a`` (the latch's D-to-Q delay and hold time at SS), the latch is
       still open when the NAND2 sees the edge, and the core tree gets a pulse
       of 0.6 to 38 ps. In the event model, 157 of 3,000 assertions at random
       phase did this. The RTL with the kit's cell functions and these delays
       in Icarus gave high phases of 10.7 to 29.7 ps for ``clk_rst_n``
       falling 20 to 1 ps ahead of the edge. The zero-delay mux bench cannot show it, and the
       specification's statement that each output pulse is a whole high
       phase does not hold at this moment.
     - minor
     - No change to the mux removes it, because a clear that reaches a latch
       at any phase has this window, and the clear must act at once to hold
       both legs off while the sources are stopped. The interface
       specification should state the runt pulse and let ``clk_rst_n`` fall
       only after ``core_rst_n`` has been low for its 40 ns, so that the
       pulse reaches a core that is already in reset, with its FIFO writes
       stopped.
     - clock switch simulation on the layout, with ``clk_rst_n`` falling
       inside the window before a rising edge of ``clk_a``, ``core_rst_n``
       low ahead of it
   * - C2
     - In shift, both leg latches have no clock. ``check_setup`` on the small
       netlist with the shift constraints lists
       ``u_clock_mux/u_gate_a/u_latch/CLK`` and
       ``u_clock_mux/u_gate_b/u_latch/CLK`` as unclocked, because ``clk_a``
       and ``clk_b`` are not clocks in that mode. Holding the clock ports, the
       latch pins or the latch outputs at a constant does not clear it, and
       sign-off requires ``check_setup`` to be clean in every mode. The plan's
       statement that no latch is left unclocked holds in ``mode_a`` and
       ``mode_b`` only.
     - minor
     - Each leg latch takes its clock from the leg's select clock
       (``select_clk_a`` or ``select_clk_b``, the AO22 output that already
       clocks the leg's select flops), and the NAND2's pin A stays on the
       source. In shift the latches then run on ``scan_clk`` with their
       enable at 0. In function they open and close about 21 ps after the
       source edge at SS. The select flops move the enable after that delay
       plus their clock-to-output time, so the latch hold stays positive
       (47.2 ps at SS and 24.9 ps at FF, against 66.9 and 37.5 ps now), and
       the gating hold at the NAND2 grows from 21.4 and 8.5 ps to 42.7 and
       21.2 ps. With this change the small netlist has a clean
       ``check_setup`` in all three modes. The rise of ``test_mode`` then
       also clears a leg whose source is parked high, while the window of C1
       grows by the same 21 ps.
     - sign-off ``constrained`` and gating slack in all three modes; scan
       shift simulation
   * - C3
     - A switch away from a stopped source never ends. With ``clk_a`` stopped
       low and ``clk_sel`` moved to 1, leg A's select flops see no edge and
       stay on, and leg B waits for them, so the core clock stays stopped.
       In a zero-delay run of the RTL with the kit's cell models, the core
       clock was still stopped 50 ns after the move, with ``leg_a_first`` and
       ``leg_a_on`` at 1. The integration notes say that ``clk_sel`` may move
       at any time, and the interface specification bounds the stop at three
       cycles of each clock. Neither says that the old source must run.
     - minor
     - None in the mux, which must see the old leg off before the new one
       starts. The interface specification should state that both sources
       run during a switch, and that a core clock lost with its source is
       recovered with ``clk_rst_n`` and ``core_rst_n``. The stopped leg's
       reset synchronizer then stays in reset and holds its select flops
       off, so the other leg starts alone on its fifth rising edge, as the
       same run showed.
     - mux bench: one switch with the old source stopped low, then
       ``clk_rst_n``
   * - C4
     - The built pair (NAND2x2 with ``clk_a`` on pin A, NAND3x1 with the
       ``clk_a`` leg on pin A, driving the BUFx16f root buffer) leaves a
       rise-fall difference from the ``clk_a`` pin to the merge output of
       +0.59 ps at SS and +0.19 ps at FF with 0.6 fF of wire, and -0.06 and
       -0.04 ps with 1.0 fF. It moves by about 1.6 ps per fF at SS. A 50% ``clk_a`` then
       gives one phase at the mux output that much under 444.44 ps.
     - minor
     - None in the cells. Any difference shortens one phase of a 50% source,
       and pin A on both cells is the best choice, since every other pin
       pair leaves 1.8 to 7.4 ps at SS. The residual is measured per stage
       on the routed netlist at SS and FF, and a miss stays on the pending
       list with its figure.
     - clock switch simulation on the layout (``make clock-switch-layout``)
       at SS and FF, residual per stage in its record

Checked and found to hold
~~~~~~~~~~~~~~~~~~~~~~~~~

* In the event model, with select flops that resolve within 600 ps, 4,000
  runs each of four switches at random phase, of 40 moves of ``clk_sel`` at
  random points and of 60 moves within 2.7 ns never turned both legs on and
  gave no high or low phase under 444.44 ps. The legs overlapped only when a
  select flop was allowed about 700 ps to resolve.
* In function the enable reaches the latch 88 to 97 ps after the rising edge
  at SS, while the latch is closed. In the small netlist the latch hold is
  +66.9 ps at SS and +37.5 ps at FF, the gating setup at the NAND2 +369 ps at
  SS, and the gating hold +21.4 ps at SS and +8.5 ps at FF, before wires.
* After ``clk_rst_n`` rises, the selected leg starts on the fifth or sixth
  rising edge of its clock. A leg whose source is stopped stays held by its
  own reset synchronizer, so the other leg starts alone.
* With the sources low, ``clk_rst_n`` opens both latches, clears both
  enables and makes no edge.
* At power-on with ``scan_clk`` high and ``test_mode`` low, the scan leg's
  NAND2 stays at 1 and the select clocks stay on their sources.
* ``test_mode`` rising or falling with each source running, low or parked
  high behaves as the clock levels in the interface specification state. The
  AO22 test muxes can give the select flops one extra edge, which changes no
  state because ``clk_sel`` and the resets are held.
* In ``mode_a`` and ``mode_b``, case analysis on the idle leg's NAND2 pin B
  (after its latch) and on the scan leg's NAND2 pin B keeps the idle source
  and ``scan_clk`` off every core clock pin, and the idle leg's latch and
  select flops stay clocked by their own source. ``check_setup`` traces
  clocks past case values, and the disabled A-to-Y arc of the idle leg's
  NAND2 clears its multiple-clock warning at the core registers while the
  active leg keeps its gating checks.
* In ``shift``, ``test_mode`` at 1 on its port is enough. ``scan_clk`` reaches
  the core clock pins through the scan NAND2 and the merge, and the select
  and reset flops run on ``scan_clk``.

Matched inverting pairs, considered
-----------------------------------

Release 1.1 left a 443.34 ps high phase at the mux output at SS. The change
reviewed here built the ``clk_a`` path from pairs of identical inverting
stages, so that each pair would cancel its own rise-fall difference. The
review used table look-ups in the kit's SLVT Liberty at SS, TT and FF with
lumped loads and the SDC's BUFx4 driver at the port. Its model gave the 1.1
port buffer -1.90 / -0.24 ps (SS / FF) against the measured -1.53 /
-0.16 ps, so its figures hold to about 1 ps. The change was dropped. The
mux keeps its NAND2 legs and NAND3 merge, and the port stage and drive
strengths are chosen from the routed nets instead (``flow/mux_trim.tsv``,
made by ``scripts/mux_trim.py``, put in by ``flow/mux_trim.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A NAND3x1 leg and merge at 2.69 fF with ``clk_a`` on pin A. The leg
       sees 9.3 ps slews and the merge sees the leg's 32.9 ps rise and
       23.5 ps fall, so the pair leaves +0.67 ps at SS (+0.41 to +1.21 ps
       over 1 to 4 fF, alike at TT and FF). With the port buffer as built the
       low phase becomes the short one, at 443.21 ps.
     - serious
     - The residual is a signed sum over every stage, port stage included,
       and it is trimmed on the extracted loads so that the worst corner is
       smallest.
     - clock switch simulation on the layout at SS, TT and FF with the sum
       per stage, against the trim table's row
   * - M2
     - A pair of non-inverting buffers at the port adds the errors
       (-3.36 ps at SS) and 15.5 ps of insertion. An inverter pair still
       leaves -0.87 / -0.43 / -0.21 ps, because the driver's 16.5 ps slew
       differs from the first inverter's.
     - serious
     - The port stage is the trim element, chosen together with the leg and
       merge from 11 buffers and 81 inverter pairs.
     - as M1
   * - M3
     - Leg loads of 2.19 / 2.69 / 3.19 fF against the merge's 2.69 fF give
       +1.20 / +0.67 / +0.18 ps at SS, so a load tolerance of 0.5 fF alone
       exceeds the aim.
     - serious
     - Loads and slews are taken from the sign-off extraction of the routed
       nets, not matched by rule.
     - as M1
   * - M4
     - Padding the leg to the merge's load and a buffer pair at the port add
       26.8 ps at SS (345.9 ps, or 355.9 ps with 10 ps of tree movement,
       against 350 ps). An extra ``clk_b`` stage costs 16 to 20 ps.
     - serious
     - No stage is added on the ``clk_b`` path, and the trim may move the
       insertion from either source by at most 15 ps at SS.
     - insertion from ``clk_a`` and ``clk_b`` at SS and FF after the trim
       (``make figures``)
   * - M5
     - A BUFx4f between a leg latch's clock and its gate's clock pin gives a
       clock-gating hold of -1.1 ps at FF (latch clock-to-Q 17.0 ps early
       against 10.1 ps late and 8 ps uncertainty), and the enable can rise
       while the gate's clock is high.
     - minor
     - Nothing stands between a leg latch's clock and its gate. The port
       stage drives the leg's NAND2 and its select clock mux from one net,
       and the flow's clock-gating checks stay on.
     - clock-gating hold in the sign-off record run

The review also found these to hold:

* Each output edge of a pair passes one rise arc and one fall arc.
* The kit's NAND3 arcs carry no state conditions.
* An idle NAND leg rests at 1 into the NAND merge, and case analysis keeps
  the merge's other inputs constant in ``mode_a`` and ``mode_b``.
* Skew is unaffected, since one tree sits behind the mux.
* The switch gap is longer than two synchronizer cycles.

The model gives the external driver a rise-fall difference of its own of
-6.3 / -2.7 / -1.0 ps at SS / TT / FF. That part belongs to the chip, and the
switch run starts at the ``clk_a`` pin with a 50% source.

Clock gating for power
----------------------

Release 1.3 gates the macro clock pins and the enabled register groups. The
plan of that change was reviewed in the same way, and two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A gated group with a synchronous reset keeps its value through the
       reset. The core's 16-bit frame counter loads on a finished frame and
       clears on the core reset. Gated by the finished frame alone, its gate
       is shut from the second reset cycle, so a FRAMES read after a core
       reset in mid-traffic returns at least 6 too many. The FIFO pointers
       fail the same way if gated by their take and fetch strobes alone, and
       stale words reach ``dec_data`` after a reset.
     - serious
     - A gate's enable is the OR of every condition that loads its group,
       the domain's reset and every clear included: the frame count's gate
       opens on ``core_reset`` and on a finished frame, and the FIFO
       pointers' gates on their flush clears.
     - the bench's reset runs (``reset_core``, ``reset_core_b``,
       ``reset_dec``, ``reset_random``, ``reset_sweep``) on the RTL and on
       the synthesized and final netlists, the netlists from three random
       starts and from all ones (sign-off's bench and gate-level checks)
   * - P2
     - An ICGx4 is slower than the stage it replaces. At a macro clock pin
       it gives 49.0 ps at SS into 26 fF against the BUFx12f's 28.4 ps, and
       with 32 flops it adds 10.7 ps at SS over a loaded leaf. With the core
       skew at 75.8 ps at FF, a gated group at the south corners would take
       it to 80.7 ps and a south-row bank to 85.7 ps, and SRAM input hold at
       FF would lose 9.9 ps against a margin of 3.0 ps.
     - serious
     - An ICGx8DC at each macro clock pin, in place of its BUFx12f, and one
       ICGx4 for about 16 flops at its part's centre, in place of a leaf
       buffer.
     - insertion and skew per domain at SS and FF after the tree stage and
       on the final layout (``runs/release_1_3.rst``), hold cells by class
       (``make hold-cells``)

The review also found these to hold: the macro enables come from flops
nearby and meet the gate's setup at SS with room; a gate's enable hold is
easy within one tree; the macro models hold their outputs when not accessed,
so the function is unchanged; with the test enable on ``scan_en`` every gate
is open in shift; and the clock switch, trim, latency, drain and coverage are
untouched by the gating.

The plan's one ICGx4 for about 16 flops assumed that a gate takes the place
of a loaded leaf. In the layout the leaves lose their gated flops, and the
gates double the leaf-level drivers, so the tree stage also cuts the leaves
again and gives the gates' parents buffers of their own level
(``runs/release_1_3.rst``).
