Power of release 1.2 before clock gating
========================================

Release 1.2 has no clock gate apart from the mux's two leg gates, so every
flop and every macro takes every edge. This record splits the 1.2 final
layout's power per unit, per macro and by kind, as the baseline for the
gated layout. Every figure is at TT (0.70 V, 25 C) from Liberty, on the
released 1.2 final layout (the uninterrupted clean build of commit 834b24a,
whose build folder is ``<1.2 build>`` below) with
the sign-off run's extraction (``parasitics/TT.spef``). The macro figures
rest on the SRAMs' typical-only views and on the kit's fake macros, which
charge a fixed energy on every clock edge, so they and every total are
estimates.

What was run
------------

::

    make power-breakdown POWER_FLOW=<1.2 build>/flow \
         POWER_SIGNOFF=<1.2 build>/signoff/cwr POWER_THREADS=1

``scripts/power_breakdown.tcl`` sources ``scripts/power_by_mode.tcl`` for
the session, the activity and the design figure, then takes every cell's
power from the timer. The sign-off workload is the activity that the 1.2
sign-off run recorded in mode A, scaled per core cycle for mode B. Shift
gives every signal pin 0.5 transitions a ``scan_clk`` cycle, as before. The
per-mode tables are ``build/power/breakdown_<workload>_<mode>_TT.tsv``.

The cells are split like this:

* clock tree: the dynamic power of every cell that drives a clock net
  (clock buffers and inverters, clock gates) and of every cell of the three
  clock muxes, with the clock nets' switching;
* flop clock pins: a register's internal power with its clock pin toggling
  as in the workload and every other pin held (density 0, duty kept), from a
  second pass of the timer;
* data: all other dynamic power, including the rest of each register's
  internal power and its output switching;
* leakage: the cells' leakage, without the macros;
* macros: each macro's internal power (energy per edge), switching and
  leakage.

Units are the first part of the instance name. The cells that the flow
added at the top level are grouped by name: ``clkbuf*``, ``clkload*``,
``clknet*`` and the three clock port buffers (clock buffers), ``hold*``
(hold buffers), ``input*`` and ``output*`` (port buffers), and ``place*``,
``load_slew*`` and ``wire*`` (repair buffers). Filler and tap cells are left
out.

Sign-off workload
-----------------

The design figures match the 1.2 record (108.5 / 75.3 / 17.3 mW), because
the sign-off's TT extraction gives the same totals as the extraction of the
1.2 power run. The sum over the 61,282 cells is within 5 uW of the design
figure.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - mW at TT
     - mode A
     - mode B
     - shift
   * - macros (estimate)
     - 83.863
     - 58.733
     - 10.482
   * - clock tree
     - 8.856
     - 5.971
     - 0.825
   * - flop clock pins
     - 12.027
     - 8.052
     - 1.897
   * - data
     - 3.608
     - 2.405
     - 3.921
   * - leakage of the cells
     - 0.176
     - 0.176
     - 0.127
   * - total from Liberty (estimate)
     - 108.525
     - 75.335
     - 17.252

Per unit in mode A (mW). The mode B figures are about two thirds of these,
except on the ``dec_clk`` and ``reg_clk`` side.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 12 10 10 12 12

   * - unit
     - cells
     - clock tree
     - flop clock
     - data
     - leakage
     - macros
     - total
   * - ``u_store``
     - 10,829
     -
     - 3.092
     - 0.737
     - 0.030
     - 56.601
     - 60.460
   * - ``u_fifo``
     - 794
     -
     - 0.101
     - 0.069
     - 0.002
     - 11.668
     - 11.840
   * - ``u_lookup``
     - 5,662
     -
     - 1.507
     - 0.046
     - 0.020
     - 9.434
     - 11.007
   * - clock buffers
     - 438
     - 8.828
     -
     -
     - 0.017
     -
     - 8.844
   * - ``u_context``
     - 7,315
     -
     - 2.191
     - 0.059
     - 0.009
     - 6.160
     - 8.419
   * - ``u_xbar``
     - 17,192
     -
     - 1.847
     - 1.724
     - 0.062
     -
     - 3.633
   * - ``u_ingest``
     - 4,883
     -
     - 1.249
     - 0.501
     - 0.010
     -
     - 1.760
   * - ``u_drain``
     - 6,675
     -
     - 1.411
     - 0.258
     - 0.014
     -
     - 1.683
   * - ``u_regs``
     - 3,900
     -
     - 0.623
     - 0.006
     - 0.010
     -
     - 0.639
   * - hold, port and repair buffers
     - 3,524
     -
     -
     - 0.209
     - 0.002
     -
     - 0.210
   * - clock muxes and reset synchronizers
     - 70
     - 0.029
     - 0.006
     -
     -
     -
     - 0.035

Per macro (mW, internal plus leakage, switching 0):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macros
     - mode A
     - mode B
     - shift
   * - 18 store banks, 2 map pages, profile table, each
     - 3.144
     - 2.139
     - 0.400 to 0.409
   * - context register file (two core clocks)
     - 6.160
     - 4.150
     - 0.669
   * - two FIFO register files (core and ``dec_clk``), each
     - 5.834
     - 4.829
     - 0.672 and 0.675

Each macro's leakage is 0.129 mW. Nearly all the rest is the fixed energy
per clock edge, so the macros take 77% of the block's power whether or not
they are accessed.

In-service workload
-------------------

The in-service stimulus (``tests/cases/inservice``, written by
``tests/cases/gen_inservice.py``) is two frames of eight symbols of 238
beats, one symbol every 20 us, with the next page loaded ahead and
``dec_ready`` high. The measured window is 320 us. It opens with the first
symbol and closes 15 us (mode B) to 16 us (mode A) after the last decoder
beat of the second frame.

``tests/power/run.py`` simulates the 1.2 final netlist with Verilator 5.046.
The cells are functional models that ``tests/power/cell_models.py`` writes
into the work folder from the kit's RVT TT Liberty functions, one for every
cell that the netlist uses, with every threshold flavour simulated as RVT.
The SRAMs are the ``tb/macros`` models, unchanged, behind a generated
wrapper. The combinational cells have zero delay. Registers, latches and
the macros' read data change 1 ps after their clock edge, so that the edge
reaches every clock pin through the zero-delay tree before any data moves.
A counter bound into the netlist's module, one instance per 64 nets, counts
the transitions and the time high of all 64,232 nets that reach a cell pin
or a port, over the window only and with clocks counted like any net.
Changes within one time step count once. ``run.py`` writes the counts as a
per-pin activity file (density per second and duty) that
``power_by_mode.tcl`` reads in the mode that was simulated, without
scaling.

What was run::

    make power-inservice POWER_FLOW=<1.2 build>/flow \
         POWER_SIGNOFF=<1.2 build>/signoff/cwr POWER_THREADS=3

It regenerates the stimulus and checks it against the committed files,
runs ``run.py`` on ``6_final.v`` with both modes side by side, and then the
two breakdowns with ``scripts/power_breakdown.tcl`` (``WORKLOAD=inservice``,
the same database and parasitics as above). The target stops when the
bench fails in either mode. Both modes gave ``INSERVICE PASS``, and neither
log holds an ``ACTIVITY FAIL`` line, since the counter ignores the start-up
pass of its window block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - run
     - mode A
     - mode B
   * - Verilator build, three threads
     - 139 s
     - same binary
   * - simulation, 330 us in all
     - 277 s, 1.20 us/s
     - 278 s, 1.22 us/s
   * - pins and ports in the activity file
     - 221,180
     - 221,180
   * - pins annotated by the timer
     - 215,235 of 220,657 (97.54%)
     - 215,235 of 220,657 (97.54%)
   * - breakdown (openroad, three threads)
     - 78 s
     - 82 s
   * - ``make power-inservice`` in all
     - 584 s
     -

Bench result
~~~~~~~~~~~~

With the kit's own cell models (``asap7sc7p5t_*_RVT`` Verilog, the
sequential ones without their timing checks) the zero-delay netlist gave
all 7,039 decoder beats, but 427 descriptor beats differed from the model
in both modes, from descriptor 223 of the first frame on, in the ``end``,
``end_bits`` and ``owed`` fields::

    150833.551 ns: ERROR decoder beat 223 is 000000000000000200f1240190300d0e
                   where the model gives 000000000000000200e8200010300d0e

The RTL passes the same bench in both modes, and the sign-off run passes
its own bench on this netlist. The difference lies in the kit's register
models under Verilator. A kit register (``SDFHx1`` and the rest) keeps its
state in a sequential UDP (``altos_dff``), which Verilator 5.046 turns into
a blocking assignment that runs in the active region as soon as the
clock's trigger fires. The generated code for one bit
of ``u_context/bits_counts`` reads, with the names shortened::

    Vinservice_tb___024root___act_sequent__TOP__2566:
        if (core_clk & ~(...bits_counts__05b7__05d__024_DFF_P___DOT__int_fwire_d)) {
            ...bits_counts__05b7__05d__024_DFF_P___DOT__int_fwire_IQN = 0U;

The ``tb/macros`` models and the bench use non-blocking assignments
(Verilator's ``__Vdly`` copies of ``mem`` and ``rdata_out``). On one clock
edge the kit registers therefore change before the macros and any register
evaluated in a later pass of the same time step sample their inputs, and
which of them sees the new value depends on Verilator's order of
evaluation, not on the netlist. The first failing register or macro access
was not located. A probe bound into the kit's register and macro modules,
which reports a sample of data changed earlier in the same time step, was
built on one thread and did not finish compiling in the time available.

The fix is in the simulation only. ``cell_models.py`` replaces the kit's
models by functional models from the Liberty ``function``, ``ff`` and
``latch`` groups, in which a register is an edge-triggered block with a
non-blocking update, and adds a 1 ps clock-to-output to every sequential
cell and macro. The netlist then simulates as zero-delay combinational
logic with a 1 ps clock-to-output on sequential cells and macros:

* a register without asynchronous set or reset (``SDFHx1``, ``SDFHx2``)
  samples on its clock edge and shows the sample 1 ps later, on a tick that
  every rising edge of a clock port raises (``cell_commit``, bound into
  ``cwr``). It skips a tick that falls in the time step of its own edge,
  which happens when another clock rose 1 ps earlier;
* the two latches (``DLLx1``), the ten set/reset registers
  (``DFFASRHQNx1``) and the read data of the 24 macros go through ``assign #1`` (``timescale
  1ps/1ps``).

A clock edge then settles through the whole tree at its own time step, and
every register and macro samples the values from before the edge. No clock
in this design is made by a register, so the delay never moves a clock
edge. ``run.py --clock-to-output 0`` builds the same models without the
delay and reports every register or macro that samples data which changed
earlier in its own time step.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - setup
     - mode A
     - mode B
     - speed
   * - kit models, zero delay (the run before)
     - 427 beats differ
     - 427 beats differ
     - 168 ns/s
   * - Liberty models, zero delay (``--clock-to-output 0``)
     - pass, no race reported
     - not run
     - 487 ns/s
   * - Liberty models, ``assign #1`` on every register
     - stopped after 208 us
     - stopped after 231 us
     - 124 ns/s
   * - Liberty models, 1 ps tick (``run.py``, mode A alone)
     - pass
     - not run
     - 1,171 ns/s
   * - Liberty models, 1 ps tick (``make power-inservice``)
     - pass
     - pass
     - 1,195 and 1,224 ns/s

The bench check was seen to fail on the previous setup, with the 427
mismatches above. The zero-delay Liberty models pass as well, because their
registers update only in the non-blocking region, but their result would
still rest on the simulator's order of evaluation, so the 1 ps delay stays.
A timed ``assign #1`` on each of the 9,276 registers made the run slower
than with the kit's models, because every register then has a trigger of
its own. The shared tick costs one trigger. Its toggle counts equal those of
the zero-delay Liberty models on all 64,232 nets in mode A, and the time
high differs by at most 30 ps per net over the 320 us window.

Figures
~~~~~~~

The figures come from the passing ``make power-inservice`` run above.
Design totals at TT (mW), with the sign-off workload from the table above:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW at TT
     - sign-off, mode A
     - in service, mode A
     - sign-off, mode B
     - in service, mode B
   * - macros (estimate)
     - 83.863
     - 84.121
     - 58.733
     - 58.925
   * - clock tree
     - 8.856
     - 8.887
     - 5.971
     - 5.996
   * - flop clock pins
     - 12.027
     - 12.205
     - 8.052
     - 8.172
   * - data
     - 3.608
     - 0.225
     - 2.405
     - 0.224
   * - leakage of the cells
     - 0.176
     - 0.175
     - 0.176
     - 0.175
   * - total from Liberty (estimate)
     - 108.525
     - 105.591
     - 75.335
     - 73.470

In service only the data power falls, from 3.6 to 0.2 mW. Everything that
the clocks drive stays: macros, tree and flop clock pins take 105.2 of the
105.6 mW in mode A. These three agree with the sign-off workload's figures
within 0.3 to 1.5%.

Per unit (mW, in service):

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12 12 12

   * - unit
     - flop clock, A
     - data, A
     - macros, A
     - total, A
     - total, B
     - sign-off total, A
   * - ``u_store``
     - 3.130
     - 0.043
     - 56.787
     - 59.990
     - 40.805
     - 60.460
   * - ``u_fifo``
     - 0.103
     - 0.005
     - 11.690
     - 11.800
     - 9.765
     - 11.840
   * - ``u_lookup``
     - 1.522
     - 0.002
     - 9.464
     - 11.009
     - 7.478
     - 11.007
   * - clock buffers (tree 8.859)
     -
     -
     -
     - 8.875
     - 5.986
     - 8.844
   * - ``u_context``
     - 2.234
     - 0.003
     - 6.181
     - 8.427
     - 5.667
     - 8.419
   * - ``u_xbar``
     - 1.868
     - 0.116
     -
     - 2.040
     - 1.417
     - 3.633
   * - ``u_drain``
     - 1.458
     - 0.017
     -
     - 1.492
     - 1.005
     - 1.683
   * - ``u_ingest``
     - 1.250
     - 0.027
     -
     - 1.287
     - 0.870
     - 1.760
   * - ``u_regs``
     - 0.635
     - 0.000
     -
     - 0.645
     - 0.452
     - 0.639

Per macro (mW, in service, internal plus 0.129 leakage):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - macros
     - mode A
     - mode B
   * - 18 store banks, 2 map pages, profile table, each
     - 3.155
     - 2.147
   * - context register file
     - 6.181
     - 4.165
   * - two FIFO register files, each
     - 5.845
     - 4.837

Unannotated pins
~~~~~~~~~~~~~~~~

The check needs 95% of the pins to carry the simulated activity, and it
stops the run below that (seen on a file cut to half its lines: ``only
108663 of 220657 pins are annotated, under the 95% needed``). The 5,422 pins
left are the same kinds on both workloads:

* 5,370 ``unknown`` pins: the 2,624 data outputs of the macros (``rd_out``
  of the 21 fakeram macros, ``rdata_out`` of the three register files) and
  2,746 pins behind them (2,358 ``AO21x1`` and 68 other gate inputs in the
  read crossbar, both pins of 128 ``BUFx2`` and 64 scan flop ``D`` pins).
  The file gives these pins an activity, yet the timer reports them as
  unknown. As far as we can tell it does not take a user activity on a macro
  output, whose Liberty pin has no function, and the cells behind inherit
  that. Their switching power is missing from the data figures, a small
  share next to the macros' clock energy.
* 42 ``propagated`` pins: the outputs of the 42 ``clkload`` cells, which
  the clock tree stage adds as loads with an open output.
* 10 ``clock`` pins of the three clock muxes, where the timer uses the clock
  definition.

Mode B scaling of the sign-off workload
---------------------------------------

The sign-off workload in mode B keeps the rate of every pin on a clock
network other than the core clock's and scales the rest by 0.889 / 1.333.
``u_regs`` holds 434 flops on ``reg_clk`` and 411 flops on the core clock
(the register copies in the core domain). Only the core clock's flops
scale, so ``u_regs`` drops from 0.623 to 0.433 mW of flop clock power, and
the split gives about 1.2 fJ per cycle for a flop of either kind. The
simulation in mode B agrees (0.635 to 0.441 mW). The scaling of data pins
on the ``reg_clk`` and ``dec_clk`` side is also right for the same
workload run more slowly, because the same accesses and decoder beats are
spread over 1.5 times the time.

Open
----

* The first register or macro access that fails with the kit's cell models
  was not located. The mechanism above is read from Verilator's generated
  code, and the bench passes without it.
* Mode B was simulated on the 1 ps tick only through ``make
  power-inservice``. The zero-delay Liberty models were run in mode A only.
