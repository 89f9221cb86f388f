Shift timing at release 1.0
===========================

In shift every register runs on scan_clk, which reaches the core tree through
the core clock mux and the decoder and register trees through their test
muxes. At 1.0 the core mux gated each leg with an integrated clock gate
(``ICGx2``, the scan leg's enable on ``test_mode``) and merged the legs with an
OR3. The shift SDC holds ``test_mode`` at 1 in sign-off, while the flow's
sessions set ``scan_leg_open`` and hold the mux pins instead, because with
``test_mode`` at 1 the flow's timer passed no rising edge through the scan
leg's gate. This run settles what sign-off's shift timing clocked at 1.0, and
why the flow's last ECO round counted port hold from a reference register
18 ps later than sign-off's.

Run: 1.0 release database (commit 752b1fe), sign-off release run. The inputs
are that run's layout, its SS and FF extraction and the release's hand-off
copy of the shift SDC. Sign-off's own shift sessions (``sta.tcl`` at SS and
FF) were run again from a copy, with the part that writes reports replaced by
``scripts/shift_view.tcl``. Both wrote back an effective SDC identical, line
for line, to the one sign-off wrote. ``shift_view.tcl`` run alone on the same
inputs, with sign-off's Liberty (``LIBERTY_DIR``), printed the same tables at
both corners.

Sign-off clocked every register
-------------------------------

Sign-off did time the core chains at 1.0. Every register clock pin had a
rising arrival from scan_clk's rising edge, at SS and at FF alike:

.. list-table::
   :header-rows: 1

   * - tree
     - clock pins
     - rising scan_clk arrival
     - no clock
   * - core (chains 0 to 5, SRAMs)
     - 8,825
     - 8,825
     - 0
   * - dec_clk tree (decoder chain)
     - 41
     - 41
     - 0
   * - reg_clk tree (register chain)
     - 436
     - 436
     - 0
   * - clock mux select and leg reset flops
     - 8
     - 8
     - 0

These 9,310 pins are the 9,310 registers that sign-off's own ``sta.tsv``
lists as clocked. The statement in the first sign-off record holds only for
the kit's Liberty. Sign-off reads its own copies of the sequential Liberty, in
which the ICG's first CLK-to-GCLK arc (falling) has no ``when`` condition,
where the kit has ``(ENA) + (!ENA * SE)``. With the kit's files and ENA at 1,
``report_edges`` on the scan leg's gate shows the one arc that carries a
rising edge as disabled by constant (FF, no parasitics)::

    kit Liberty                          sign-off's copy
    CLK -> GCLK combinational            CLK -> GCLK combinational
      Disabled by constant                 ^ -> ^ 7.47:7.83
      ^ -> ^ 7.47:7.83                     v -> v 7.52:7.94
      v -> v 7.52:7.94                   CLK -> GCLK combinational
    CLK -> GCLK combinational              Disabled by constant
      Disabled by constant                 Condition: !ENA*!SE
      Condition: !ENA*!SE                  v -> v 7.60:8.02
      v -> v 7.60:8.02                   CLK -> GCLK combinational
    CLK -> GCLK combinational              v -> v 7.52:7.94
      Condition: ENA+(!ENA*SE)
      v -> v 7.52:7.94

Read with the kit's Liberty, the same SDC at FF leaves all 8,825 core clock
pins without a rising arrival, and the mean then counts only the 483
registers of the other trees (92.3 ps).

Endpoints
---------

SS and FF give the same counts. An output is put on the tree of the register
that launches its worst path, and a port input on the tree of the register it
reaches.

.. list-table::
   :header-rows: 1

   * - endpoint
     - tree
     - pins
     - setup
     - hold
   * - SI
     - core / dec / reg
     - 8,801 / 39 / 436
     - all
     - all
   * - SE
     - core / dec / reg
     - 8,801 / 39 / 436
     - 0
     - 0
   * - port into a register
     - core / dec / reg
     - 397 / 18 / 411
     - all
     - all
   * - output
     - core / dec / reg
     - 8 / 131 / 34
     - all
     - all

SE pins have no check, because scan_en is held at 1. The fanout search from
the inputs also stops at 12 pins off any register, where case values end the
path: the clock-mux inputs from clk_a, clk_b, dec_clk and reg_clk, and six
gates in the register port. None of them has a check.

Sign-off's 10,100 hold endpoints, grouped by the start of their worst path:

.. list-table::
   :header-rows: 1

   * - endpoint
     - core
     - dec
     - reg
     - mux
   * - SI from a register
     - 8,795
     - 38
     - 435
     -
   * - SI from a scan input
     - 6
     - 1
     - 1
     -
   * - D from a port
     - 391
     - 15
     - 410
     -
   * - SRAM input from a port
     -
     - 2
     -
     -
   * - D from a register (flops outside the D exception)
     - 1
     -
     -
     - 5

The 173 output hold checks and 4 removal checks come on top. The failing
path of the release run, ``eq_data[207]`` into ``u_ingest/beat_data[207]``,
is one of the 391 core port paths. In the flow form ``test_mode`` is a free
input with paths of its own, so at FF port paths reach 999 core, 22 dec and
414 reg register pins, and 10,887 endpoints have a hold check.

Mean clock arrival
------------------

``at_mean_arrival`` averages, at every register that scan_clk reaches, the
latency of its active edge midway between the early and late arrivals, and
takes as reference the register nearest that mean among those clocked without
inversion. Hold paths then start from the reference's early arrival.

.. list-table::
   :header-rows: 1

   * - session
     - mean, midway (ps)
     - reference register
     - reference early / midway (ps)
   * - sign-off, SS
     - 260.8 over 9,286
     - ``u_lookup/ev_map_framing``
     - 240.8 / 260.8
   * - sign-off, FF
     - 178.8 over 9,286
     - ``u_store/bank_q[1925]``
     - 165.8 / 178.8
   * - flow form, FF, SPEF read before the SDC
     - 178.8 over 9,286
     - ``u_store/bank_q[1925]``
     - 165.8 / 178.8
   * - flow form, FF, SDC read before the SPEF
     - 91.2 without wires
     - ``u_ingest/beat_data[4]``
     - 183.7 / 198.4

On this database the two forms of the SDC clock the same registers and give
the same mean and reference, so the form does not cause the 18 ps. The order
of reading does. The flow's ECO sessions (``flow/eco_port.tcl``,
``flow/eco_fast.tcl``) read the SDC before the SPEF, so ``at_mean_arrival``
measures a tree without wire parasitics, whose mean is 91.2 ps at FF, and
keeps the register nearest that figure. With the extraction read, that
register stands 19.6 ps past the mean. Sign-off reads the SPEF first. In the
flow's order the release run's failing path shows +13.8 ps, against -4.2 ps
in sign-off, 18 ps apart as the references are::

    183.7  183.7   clock network delay (propagated)
      0.0  183.7 v input external delay
             ...
            227.7   data required time
           -241.5   data arrival time
             13.8   slack (MET)

Since commit abcf1f4 every flow session reads or estimates its parasitics
before the SDC, as sign-off does.

Table script
------------

``scripts/shift_view.tcl`` prints the tables above for one corner a session,
from ``DB``, ``SPEF``, ``CORNER`` and ``SDC`` (``SCAN_LEG_OPEN=1`` for the
flow form, ``LIBERTY_DIR`` for sign-off's Liberty copies). Sourced at the end
of a copy of sign-off's ``sta.tcl``, it reads that session instead. It failed
as it should on a missing database, on a file that is no SPEF, and on the
mode A SDC (the build folder's path is written as <build>)::

    FAIL  no DB file at '<build>/signoff/release/layout/missing.odb'
    FAIL  <build>/signoff/release/layout/export.tcl has no DIVIDER line
    FAIL  no clock named scan_clk

What was not checked
--------------------

* TT was not run, and the flow form only at FF.
* The flow scripts of 1.0 were not read. The order of reading is the one in
  today's ECO scripts, and the cause rests on the session above reproducing
  the register and the 183.7 ps that the closure record gives.
* Why sign-off's Liberty copies lack the condition was not looked into.
* SI pins are grouped by tree, not by chain.
* Today's shift SDC and clock mux were not run.
