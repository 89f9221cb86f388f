Profile write meeting a frame
=============================

A frame of ``K x 1`` beats still went over the latency bound when a
``PROF_HI`` write reached the core as its first beat was taken, although its
page had been loaded well ahead. The mend is in the RTL of grant lookup, and
the design was laid out anew from an empty ``build/``.

Cause
-----

Grant lookup streams the oldest loaded page ahead of its frame, and the plan
pass holds those early records ahead of the context read until ingest
accepts the page. A pending profile write flushed the early records at once,
was applied, and the page streamed again. When the write met the frame, the
page's plan started again at the frame's match, and the stream and the plan
pass need about 13 cycles to the first plan queue entry while six beats are
written in about seven. On the issue's input (K 6, B 1, the ``PROF_HI``
request about 21 ns ahead of the first beat) the first cell beat was on
``dec_data`` 22.0 core cycles after the last beat in mode A and 21.1 in
mode B.

Mend
----

A write now waits only until the stream in progress has read the profile
word of its page's last block, whether the page is accepted or streamed
ahead. A flag is set when that block's record leaves the entry stage, where
the profile table is read, and the write goes in from the next cycle. The
records already streamed keep the words that they read, so the frame is
planned with the table as it stood before the write, and the next page reads
the new table. The page is not streamed again, so the frame's plan is as
early as without a write.

The hold can stop an early page before its last profile read only when its
records fill the four held plan stages and the four-entry minislot FIFO,
which takes more than eight blocks. A write then still flushes the page,
since it must not wait for a frame that may not come, unless ingest accepts
the page in that cycle. That frame has at least 54 beats, longer than the new
stream and plan. The context unit exports its hold for this test. In scratch
runs of 32 request times each (K 6, mode A), pages of 5 to 8 blocks were
never flushed, and pages of 9, 10 and 16 blocks were flushed in 14 of 32
trials, all within 12 cycles.

Test
----

``frame_b`` gains 96 trials. In each, the frame's page is loaded at least
200 ns ahead, a ``PROF_HI`` write of the word that the table already holds
follows ``PROF_ADDR`` and ``PROF_LO``, and the frame's first beat comes a gap
of core cycles after the ``PROF_LO`` write is done (a new wait kind of the
bench), so the ``PROF_HI`` request rises from about 53 ns before to 10 ns
after that beat. The run fails any frame above 16 cycles. On the design
before the mend it fails::

    BENCH FAIL at 30263.554 ns: latency: frame index 87 (frame 8, mode A, K 6, B 1): the first cell beat is on dec_data 21.95 core cycles after the edge that took the frame's last equalizer beat, more than 16

Worst frame of each group, in core cycles on ``dec_data`` as the bench prints
them, before (the same trials with the bound check off) and after the mend:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16

   * - mode
     - K
     - B
     - trials
     - before (over 16)
     - after
   * - A
     - 6
     - 1
     - 31
     - 22 (4)
     - 13
   * - A
     - 6
     - 3
     - 5
     - 12
     - 12
   * - A
     - 6
     - 9
     - 5
     - 12
     - 12
   * - A
     - 8
     - 1
     - 12
     - 18 (2)
     - 12
   * - A
     - 8
     - 2
     - 5
     - 11
     - 12
   * - B
     - 6
     - 1
     - 23
     - 21 (3)
     - 12
   * - B
     - 6
     - 5
     - 5
     - 11
     - 11
   * - B
     - 7
     - 1
     - 10
     - 19 (3)
     - 11

The mend let a cut profile write in ``reset_reg`` complete before the
rewrite, and a mutant survived; ``runs/mutants.rst`` gives the test change.

A discarded page puts the next page's plan at the frame's match too, since
only the head page streams early. A scratch run of seven discards (K 6, B 1
and 2, both modes) gave at most 16 cycles in mode A (by the bench's bound,
not above it) and 15 in mode B, before and after the mend; it stays at the
bound, as does a page that completes as its frame arrives.

Layout
------

One clean clone of main, ``build/`` empty, 8 threads. The flow stages ran
at commit 75c7065 (``make final``: synthesis at 08:59, final database at
11:34, 2 h 35 min, the detailed routes one at a time). The machine's memory
in use peaked at 30.6 GiB during the first detailed route, with a CI run of
the project beside it. Synthesis gives 45,187 cells (45,105 before the
mend). The fast round, which repairs hold only, ended with::

    mode_a after the fast round
    worst slack max -1.38
    worst slack min 0.37

and the record run of that database failed on one endpoint::

    FAIL  slack        83 of 84 items passed, 1232 s
            fail setup/mode_a/SS: -0.00064 ns (at least 0), eq_frame[1] to u_ingest/slot_free[3]$_SDFF_PP1_/D; 1 of 21916 endpoints miss, by 0.00064 ns in all
    SIGNOFF FAIL cwr (not signed off): 26 passed; failed: slack; ...

The path runs from the port through its hold buffer (BUFx2, RVT) and input
buffer (BUFx3, LVT) into the frame-start match of ingest, and nothing after
the fast round judged setup. The new stage (``make eco-setup``, commit
f2e6d4f) takes every path under 5 ps at SS in mode A, mode B and mode A
again, and gives each cell on it whose hold slack at FF is at least 15 ps its
SLVT twin, which has the same footprint and pins, so no wire moves. It
swapped seven cells, hold 27.7 to 88.8 ps before the swap::

    swap hold12551 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL, hold 27.7 ps
    swap input7984 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, hold 27.7 ps
    ...
    7 cells swapped to SLVT, 0 kept for hold
    mode_b before the swap round
    worst slack max 77.77
    mode_a before the swap round
    worst slack max 18.65

The build went on from the fast round's database (5 min for the setup round
and the final stage). ``make signoff`` and ``make release`` ran at f2e6d4f.
The record run (``signoff run --record``, 35 min) gave::

    figures: bench_latency_cycles=12 bench_frame_drain_cycles=4046 synth_cells=45187 die_area_um2=74069 ...
             setup_slack_ns=0.019388 hold_slack_ns=0.000369 ...
    SIGNOFF PASS cwr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's parent folder, so the run found no lock
to compare; ``signoff lock`` in the project's checkout gives LOCK PASS.
The release run (``signoff run --release``, 36 min, started beside the own
checks once the record was written) gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cwr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - this layout
     - port mends (f91b8c1)
     - 1.2 (834b24a)
   * - setup, mode_a, SS / TT / FF (ps)
     - +19.4 / +150.8 / +180.1
     - +6.3 / +136.0 / +181.2
     - +41.0 / +150.0 / +188.6
   * - setup, mode_b, SS / TT / FF (ps)
     - +77.8 / +171.0 / +180.1
     - +118.3 / +172.1 / +181.2
     - +86.6 / +185.0 / +241.0
   * - hold, mode_a / mode_b / shift at FF (ps)
     - +0.4 / +0.4 / +0.4
     - +1.8 / +1.8 / +1.9
     - +3.0 / +3.0 / +3.0
   * - insertion from clk_a / clk_b, SS (ps)
     - 329.6 / 328.9
     - 313.9 / 312.5
     - 322.2 / 321.2
   * - core skew, SS / FF (ps)
     - 74.7 / 61.0
     - 56.1 / 51.7
     - 72.2 / 75.8
   * - clock-pin slew at TT (ps)
     - 40.4
     - 47.7
     - 54.1
   * - IR drop, worst rail
     - 1.68%
     - 1.33%
     - 1.29%
   * - die area (um2), utilization, SLVT
     - 74,069, 50.4%, 27.4%
     - 74,166, 50.3%, 22.7%
     - 76,459, 50.1%, 21.0%
   * - flops behind clock gates
     - 6,138 of 9,299, 520 gates
     - 6,138 of 9,295, 505 gates
     - 0
   * - hold cells: port / scan / SRAM input / functional
     - 3,244: 1,588 / 89 / 195 / 1,372
     - 2,865: 1,558 / 60 / 123 / 1,124
     - 2,861
   * - power at TT, sign-off workload, mode_a / mode_b / shift (Liberty, mW)
     - 22.9 / 17.0 / 16.8
     - 22.8 / 16.9 / 16.8
     - 108.5 / 75.3 / 17.3
   * - clock switch, shortest high / low at the mux output, SS (ps)
     - 444.31 / 444.57
     - 444.56 / 444.32
     - 444.40 / 444.48

The own checks (``make signoff``, four at a time, 42 min) pass but one:
power, scan flush (9,289 SDFH, 1,725 shift cycles, SE and random D
asserted), figures (core skew 74.7 ps at SS and 61.0 ps at FF, insertion
329.6 / 328.9 ps at SS), the clock switch on the RTL, four-state, parked
clock, shift view, capture (report: 380 / 404 core D pins fail hold at SS /
FF, all launched from the ``reg_clk`` or ``dec_clk`` tree), floorplan, hold
cells, gated flops, and the hand-off views (HANDOFF CHECK PASS: every late
view within 2.3 ps of the derated port timing, every early view's outputs
exact at the SDC's load, inputs within 1.0 ps). The clock switch on the
final netlist fails as listed in ``signoff/pending``, so ``make signoff``
ends with an error::

    CLOCK SWITCH NETLIST FAIL: SS delays: ... mux output high 444.310 ps in steady running, under the 444.440 ps limit
    CLOCK SWITCH NETLIST FAIL: TT delays: ... mux output high 444.430 ps ...
    CLOCK SWITCH NETLIST FAIL: FF delays: ... mux output low 444.400 ps ...

The stage table of the ``clk_a`` path gives the rise-fall sum at the mux
output as +0.108 / +0.012 / -0.033 ps at SS / TT / FF, with the trim table
made from the 1.3 layout (predicted -0.068 / -0.105 / -0.132 ps).

What failed or was not checked
------------------------------

* The clock switch on the final netlist, 0.01 to 0.13 ps short (pending).
* Hold at FF has 0.4 ps of margin in every mode, on the scan input of
  ``u_drain/walk_start[8]``; the setup round swaps cells by their hold slack
  before the swap, and the hold after it is judged only by the sign-off run.
* A frame whose page completes as it arrives, or whose page becomes the
  oldest by a discard at its first beat, reaches the latency bound (16
  cycles in mode A) in scratch runs; no bench run holds a page back that way.
* The early page that a write still flushes (more than eight blocks) was
  seen in one ``frame_b`` trial and in scratch runs; the bench does not
  count how often the flush happens.
* The mutant at ``cwr_ingest.sv:128`` (``slot_free != 0`` stuck at 1)
  survives, as before; the condition cannot be false where it is read.
