Power of release 1.2 before clock gating
========================================

Release 1.2 has no clock gate apart from the mux's two leg gates, so every
flop and every macro takes every edge. This record splits the 1.2 final
layout's power per unit, per macro and by kind, as the baseline for the
gated layout. Every figure is at TT (0.70 V, 25 C) from Liberty, on the
released 1.2 final layout (``/var/cache/cwr-clean13/flow/6_final.odb``) with
the sign-off run's extraction (``parasitics/TT.spef``). The macro figures
rest on the SRAMs' typical-only views and on the kit's fake macros, which
charge a fixed energy on every clock edge, so they and every total are
estimates.

What was run
------------

::

    make power-breakdown POWER_FLOW=/var/cache/cwr-clean13/flow \
         POWER_SIGNOFF=/var/cache/cwr-clean13/signoff/cwr POWER_THREADS=1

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
``dec_ready`` high, over a window of 320 us. ``tests/power/run.py``
simulates it on the final netlist without delays (zero-delay, the kit's cell
models and ``tb/macros``) with Verilator, traces only the netlist into a SAIF
and checks every decoder beat against the model.

The in-service figures were not measured in this run:

* Verilator 5.046 stops with an internal error in V3Localize when this
  netlist is traced, in SAIF and VCD alike. It builds with ``-fno-gate
  -fno-dfg`` (13 min), but then runs at 54 ns of simulated time a second, so
  the 320 us window would take about 100 minutes a mode. Both runs were
  stopped.
* A short run (one symbol in a 20 us window, mode A) gave a SAIF of 32 MB,
  and its failing checks showed the bench's own checks at work (``FRAMES
  reads 0 where 2 frames were sent``, no decoder beat where 7,039 are due).
  OpenSTA's ``read_saif`` then stopped on the first net whose name holds a
  generate index (``u_store/g_slot[5].u_bank1/net4965``), so the number of
  annotated pins is not known yet.
* ``run.py`` already cuts the SAIF back to the window, because Verilator
  counts transitions and time high from ``$dumpvars`` on but adds the time
  before it to every T0 and to DURATION.

The next steps are to escape such names in the SAIF (or drop the netlist
scope's nets, which the reader does not use) and to make the simulation
faster, for example with zero-delay models of the kit's sequential cells in
place of its UDPs.
