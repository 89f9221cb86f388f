Port mends
==========

Two defects at the ports and two timing checks weaker than their stated
basis, mended in the RTL, the constraints and the hand-off flow of the design
on main (the 1.3 clock gating included), and laid out anew from an empty
``build/``.

Latency of a short frame
------------------------

A frame of ``K x 1`` beats waited for its plan. Grant lookup started a page's
stream only once ingest had accepted the page at the frame's first beat, and
the stream (page read, entry register, profile read, code, minislot FIFO) and
the plan pass (input, count, sum, bits, context read, loop, queue write) put
the first queue entry about 13 cycles after that match, while six beats are
written about 7 cycles after it.

Lookup now streams the oldest loaded page as soon as the previous page's end
record has been taken. The plan pass holds such an early record at the stage
that issues the context read, with the three stages behind it, until ingest
accepts the page, and the record takes the frame's base slot there. A discard
of the page or a pending profile write flushes the early records from the
stream pipeline, the minislot FIFO and those four stages and returns their
credits; after a write the page streams again, so the frame is planned with
the new table.

Latency from the edge that takes the last beat, in core cycles, worst frame
of each group (first cell written into the FIFO, from a probe outside the
repository / first cell beat on ``dec_data``, from the bench):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - frames
     - before, mode A
     - before, mode B
     - after, mode A
     - after, mode B
   * - the report's frame (K 6, B 1)
     - 19 / 21.5
     - 19 / 20.8
     - 9 / 12.5
     - 9 / 10.9
   * - K 7, B 1
     - 17 / 19.9
     - 17 / 19.2
     - 8 / 10.6
     - 8 / 9.9
   * - K 8, B 1
     - 16 / 19.4
     - 16 / 18.1
     - 8 / 11.2
     - 8 / 10.0
   * - B 2
     - up to 14.0 on ``dec_data``
     - up to 12.7
     - up to 11.4
     - up to 10.2
   * - B 3 or more
     - up to 11.5
     - up to 10.2
     - up to 11.4
     - up to 10.3

A page that completes as its frame arrives cannot be streamed early. A
scratch run of 40 such frames (K 6, B 1 to 3, page and frame released
together) gave at most 16 cycles on ``dec_data`` in mode A and 15 in mode B
after the mend, 23 and 22 before. The bound is met there without margin, and
the specification says so.

The ``frame_b`` run now also sends the report's frame, groups of K = 6, 7, 8
with B = 1, 2, 3, 5, 16 in both modes, a ``PROF_HI`` write after a page is
loaded and before its frame, and discarded pages between frames of the same
grants, and fails any frame above 16 cycles. On the design before the mend it
fails::

    BENCH FAIL at 18073.554 ns: latency: frame index 3 (frame 3, mode A, K 6, B 1): ... 21.47 core cycles ... more than 16

STATUS read cut by ``reg_rst_n``
--------------------------------

The core cleared its sticky bits when it took a ``STATUS`` snapshot, and the
value went to the port through the result register, the transfer result and
the port's read data. ``reg_rst_n`` cleared the register side's transfer and
port state, so a value on its way was dropped after the core had cleared it.
Cuts 22 to 58 ns after ``reg_req`` lost the events; cuts 50 to 58 ns also
raised ``reg_ack`` after ``reg_req`` had fallen.

The core now keeps the bits that it returned and returns them with every
later snapshot until the register side confirms, by one more transfer after
``reg_ack`` was high with them, that the host took them. The flag that calls
for the confirmation is cleared only by that transfer or a core reset, and no
``STATUS`` read starts while it is set. The port no longer raises ``reg_ack``
for an access whose ``reg_req`` fell before the acknowledge. The access after
a ``STATUS`` read waits about 50 ns for the confirmation (119.9 ns instead of
69.9 ns).

The ``reset_reg`` run now ends with 82 trials, cuts 0 to 80 ns in 2 ns steps
in mode A and then mode B, each after setting all four core-kept bits and
``profile_lost``. On the design before the mend it fails::

    BENCH FAIL at 100715.450 ns: register port: STATUS bit 0 (eq_framing) reported 0 times, expected once: mode A, reg_rst_n fell 22001 ps after reg_req rose ...

The twelve runs stay within the sign-off's limit of twelve: the latency
content runs after ``frame_b``'s own frames, and the cut trials after
``reset_reg``'s own scenario, each on its former seed and traffic. Mutants 27
of 30 and 19 of 20 (the four survivors as before, among them
``cwr_ingest.sv:128``, ``slot_free != 0``, which cannot be false where it is
read), coverage 98.8% of lines and 96.4% of branches.

Early hand-off views
--------------------

The Liberty views gave every output its late, longest-path clock-to-output
figure at every corner. Each mode and corner now has an early view beside
the late one, whose outputs hold the earliest derated arrival over the
shortest path; the chip loads it with ``-min``. On ``dec_data[5]`` in the fast
mode_a view of the first route, OpenSTA gives a minimum arrival of 299.1 ps
with both views and 359.3 ps with the late view alone. The hand-off check
compares the early outputs with the block's own earliest arrival and fails a
view that carries the late figure; the self-test fails nine of nine doctored
views.

``reg_rst_n`` bound
-------------------

``reg_rst_n`` also enters a two-flop synchronizer on the core clock, so the
mode A and mode B constraints now bound it by the core period (888.88 ps and
1,333.33 ps) instead of the ``reg_clk`` period. On the first route of the
previous design the path to either synchronizer has 802.6 ps of slack at SS
in mode A.

Layout
------

One clean clone of main, ``build/`` empty, 8 threads. The flow stages ran at
commit 76eab87 (``make final``: synthesis at 03:27, final database at 06:32,
3 h 05 min; the detailed routes ran one at a time). ``make signoff`` and
``make release`` ran at commit f91b8c1, whose later commits change no input
of a flow stage, so no stage was rebuilt. The machine's memory in use peaked
at 33.6 GiB during the first detailed route, with a CI run of the project
beside it. Synthesis gives 45,105 cells (44,884 for the 1.3 RTL). After the
routed ECO rounds the flow reported setup +6.05 ps and hold +1.76 ps at its
own corners.

The record run (``signoff run --record``, 41 min) gave::

    figures: bench_latency_cycles=12 bench_frame_drain_cycles=4046 synth_cells=45105 die_area_um2=74166 ...
             setup_slack_ns=0.006324 hold_slack_ns=0.001757 ...
    SIGNOFF PASS cwr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's parent folder, so the run found no lock
to compare; ``signoff lock`` in the project's checkout gives LOCK PASS. The
release run (``signoff run --release``, 37 min, started beside the own
checks once the record was written) gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cwr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - this layout
     - 1.3, second development layout
     - 1.2 (834b24a)
   * - setup, mode_a, SS / TT / FF (ps)
     - +6.3 / +136.0 / +181.2
     - +0.8 / +143.4 / +182.8
     - +41.0 / +150.0 / +188.6
   * - setup, mode_b, SS / TT / FF (ps)
     - +118.3 / +172.1 / +181.2
     - +111.8 / +173.5 / +182.8
     - +86.6 / +185.0 / +241.0
   * - hold, mode_a / mode_b / shift at FF (ps)
     - +1.8 / +1.8 / +1.9
     - +1.3 / +1.3 / +2.4
     - +3.0 / +3.0 / +3.0
   * - insertion from clk_a / clk_b, SS (ps)
     - 313.9 / 312.5
     - 312.7 / 311.5
     - 322.2 / 321.2
   * - core skew, SS / FF (ps)
     - 56.1 / 51.7
     - 58.0 / 50.5
     - 72.2 / 75.8
   * - clock-pin slew at TT (ps)
     - 47.7
     - 48.2
     - 54.1
   * - IR drop, worst rail
     - 1.33%
     - 2.12%
     - 1.29%
   * - die area (um2), utilization, SLVT
     - 74,166, 50.3%, 22.7%
     - 74,057, 50.3%, 19.7%
     - 76,459, 50.1%, 21.0%
   * - flops behind clock gates
     - 6,138 of 9,295, 505 gates
     - 5,888 of 9,280, 495 gates
     - 0
   * - hold cells: port / scan / SRAM input / functional
     - 2,865: 1,558 / 60 / 123 / 1,124
     - 2,627: 1,451 / 78 / 176 / 922
     - 2,861
   * - power at TT, sign-off workload, mode_a / mode_b / shift (Liberty, mW)
     - 22.8 / 16.9 / 16.8
     - 23.2 / 17.2 / 16.7
     - 108.5 / 75.3 / 17.3
   * - clock switch, shortest high / low at the mux output, SS (ps)
     - 444.56 / 444.32
     - 444.51 / 444.37
     - 444.40 / 444.48

The own checks (``make signoff``, four at a time) pass but one: power, scan
flush (9,285 SDFH, 1,724 shift cycles, SE and random D asserted), figures,
the clock switch on the RTL, four-state, parked clock, shift view, capture
(report: 376 / 403 core D pins fail hold at SS / FF, all launched from the
``reg_clk`` or ``dec_clk`` tree), floorplan, hold cells, gated flops, and
the hand-off views (HANDOFF CHECK PASS: every late view within 2.3 ps of
the derated port timing, every early view's outputs exact at the SDC's load,
inputs within 0.9 ps). The own checks took 43 min. The clock switch on the
final netlist fails as listed in ``signoff/pending``, so ``make signoff``
ends with an error::

    CLOCK SWITCH NETLIST FAIL: SS delays: ... mux output low 444.320 ps in steady running, under the 444.440 ps limit
    CLOCK SWITCH NETLIST FAIL: TT delays: ... mux output low 444.350 ps ...
    CLOCK SWITCH NETLIST FAIL: FF delays: ... mux output low 444.300 ps ...

The stage table of the ``clk_a`` path gives the rise-fall sum at the mux
output as -0.116 / -0.082 / -0.138 ps at SS / TT / FF, with the trim table
made from the 1.3 layout.

What failed or was not checked
------------------------------

* The clock switch on the final netlist, 0.09 to 0.14 ps short (pending).
* The latency of a frame whose page completes as the frame arrives reaches
  the bound, 16 cycles in mode A; it was measured in a scratch run, and no
  bench run holds a page back that way.
* The FIFO write point of the latency rule is bounded through the port
  figure; the bench sees only the ports.
* The early views' output tables are exact at the SDC's load by
  construction; their slope over load is not compared.
* The mutant at ``cwr_ingest.sv:128`` (``slot_free != 0`` stuck at 1)
  survives, as before; the condition cannot be false where it is read.
