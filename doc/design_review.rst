Goyang-CWR design review
========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each row below is a fault shown with a worked
case, and each fix is part of the design as built. Rows R1 to R12 come from
that review. Rows S1 to S6 come from a second reading of the fixed plan, and
S7 from the first gate-level runs, and S8 from the first sign-off's crossing
check. Where a row names a bench run, the run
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
     - A profile write is applied only between two frames' plan passes and is
       acknowledged once applied. Each frame is planned with the table as it
       stood either before or after the write.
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
