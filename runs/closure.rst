Closure runs
============

The first full pass left three misses: VDD static drop 3.15% at the east FIFO
register file, 1.9 ps of output hold at two shift outputs at FF, and the clock
mux's reset crossing. We fixed each at its cause, cut the hold buffers where
they had one, and rebuilt the block from a clean checkout with ``build/``
empty. The sign-off runs below found two further misses, which three more ECO
rounds on the routed database addressed. Every database below comes from
``make`` with no hand step.

Fixes
-----

Static drop
  The drop map of the first sign-off (``doc/ir_vdd_before.png``) peaked on
  the three 64x64 register files at the east edge. Each draws about 8 mW on
  8.4 x 28 um, and the core grid crossed each with only two M6 straps a rail,
  so the M5 straps that feed the macro's M4 rails ran up to 8.6 um. The
  register files now have a macro grid of their own, with M5 straps at
  1.35 um and M6 straps every 2.7 um joined to the M7 pair over each, and the
  core's M6 straps reach the ring. The M7 bands are unchanged.

Reset crossing
  ``clk_rst_n`` now reaches only two-flop reset synchronizers, one on each
  leg's select clock (``cwr_reset_release``), and each clears its leg's select
  flops (design review S8).

Port hold in the ECO
  The ECO's shift round had left a port path at +3.0 ps by its estimate, which
  routed at -2.8 ps and signed off at -1.9 ps. The ECO now asks every port for
  6 ps more hold than its budget (``flow/port_margin.tcl``).

Hold buffers
  A study of the first pass's 2,981 hold cells by endpoint class found 1,484
  on port paths, 724 on scan paths between leaf buffers, 676 on SRAM inputs,
  and none caused by a doubled derate (the SRAM derate is applied once). The
  hold margin of the tree and hold stages fell from 5 to 2 ps, since the 8 ps
  hold uncertainty and the derates are in already (a trial: 1,753 to 1,385
  buffers in mode A). Two other fixes were measured and not taken. Moving six
  SRAM clock buffers one tree level up saved 404 buffers in a trial but cost
  18.8 ps of setup at SS before repair. A hold false path from the inputs to
  the scan flops' D pins in shift saved 594, but a clocked port must keep its
  hold check.

Found by the clean run's sign-off
  Hold in shift at FF missed by 1.9 ps on three equalizer inputs into D pins,
  and 30 clock pins on four leaf nets in the store field's channels were at
  up to 85 ps of slew at TT (limit 60). A third ECO round (``eco_port``)
  gave each leaf whose slowest clock pin is above 60 ps at SS a second buffer
  for its farther half of sinks, and repaired shift hold with the ports asked
  for 12 ps. The clock slew then passed, but hold in shift at FF missed by
  4.7 ps on two inputs::

      fail hold/shift/FF: -0.004702 ns (at least 0), eq_data[207] to
      u_ingest/beat_data[207]$_DFFE_PP_/D; 2 of 10100 endpoints miss

  The path report shows the cause. The flow's sessions load both corners, and
  at_mean_arrival then takes the reference register that suits both
  (``u_lookup/beat_data[0]``, 170.4 ps at FF), while sign-off, with FF alone,
  takes ``u_drain/fifo_wr_data[23]`` at 165.2 ps, so every shift input looked
  4.7 ps better in the flow. A fourth round (``eco_fast``) loads FF alone, as
  sign-off does, and repairs shift hold with the 6 ps port margin. It added
  29 buffers and ended at +2.95 ps with the margin, but the release run still
  found the two inputs at -4.2 ps. With FF alone the flow's session took its
  reference register at 183.7 ps (``u_ingest/beat_data[4]``), still 18 ps
  later than sign-off's. The difference lies in which registers the mean
  counts: the flow's shift sessions open the scan leg in place of holding
  ``test_mode`` at 1 (see the shift SDC), and the two views do not clock the
  same set of sinks alike. We did not settle which sinks differ; the next
  round should take the reference registers from the sign-off run's own
  effective SDC.

The drop maps of VDD before and after, on one colour scale from 0 to 3.5%,
are ``doc/ir_vdd_before.png`` and ``doc/ir_vdd_after.png`` (drawn by
``scripts/drop_map.py`` from the sign-off runs' voltage files)::

    first pass  drop/VDD 3.1526 % (at most 3), 22.1 mV at u_fifo/u_high/u_macro
    release     drop/VDD 1.2609 % (at most 3), 8.83 mV at clkbuf_5_25__f_core_clk
    release     drop/VSS 1.2436 % (at most 3), 8.71 mV at clkbuf_5_25__f_core_clk

Runs
----

All on 8 threads from one clean checkout. The flow stages up to the first
sign-off ran at commit 0e16942, and the later stages at the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``make signoff`` from synthesis
     - 0e16942
     - GDS in 2 h 7 min; own checks pass; the sign-off step refused
       ``--record`` with ``--release`` and did not run
   * - ``signoff run --record``
     - ec2ba3d
     - 26 checks pass; slack (shift hold at FF, -1.9 ps) and clocks (slew)
       fail
   * - ``make final`` with ``eco_port``, ``signoff run --record``
     - 4c8d0c0
     - 27 pass; slack fails (shift hold at FF, -4.7 ps on two inputs)
   * - ``make final`` with ``eco_fast``, ``signoff run --release``
     - 752b1fe
     - SIGNOFF FAIL: 28 checks pass, slack fails (shift hold at FF, -4.2 ps on the same two inputs)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (flow 2ab5d48)
     - clean run
   * - VDD static drop
     - 3.15% (22.1 mV), east FIFO register file
     - 1.26% (8.8 mV), a clock buffer above the store banks
   * - VSS static drop
     - 2.97% (20.8 mV), same macro
     - 1.24% (8.7 mV), same place
   * - reset crossing of ``clk_rst_n``
     - fail
     - pass (12 of 12 crossing items)
   * - worst setup, mode_a SS
     - +52.6 ps
     - +34.2 ps (``eq_frame[2]`` into ingest)
   * - worst hold at FF, mode_a / shift
     - +2.9 / -1.9 ps (output)
     - +1.0 / -4.2 ps (release run)
   * - hold cells (BUFx2, RVT)
     - 2,981, 217.3 um2, 203 nW leakage at TT
     - 2,822, 205.7 um2, 192 nW leakage at TT
   * - clock pins over 60 ps at TT
     - 0
     - 30 before ``eco_port``, 0 after
   * - core insertion from clk_a, SS / core skew SS / FF
     - 304.3 ps / 66.2 / 69.2 ps
     - 313.4 ps / 74.2 / 78.0 ps (final layout)

The register file grid took, over each of the three register files, 6 more
M5 straps (17% of its width against 9%) and 16 more M6 straps (21 to 23% of
its height against 4 to 6%). No signal bus crosses there. Setup at SS fell by
18 ps, on equalizer input paths that now carry the ECO's port hold buffers, so
the port margin, not the grid, cost that slack. Hold cells per stage:

.. list-table::
   :header-rows: 1

   * - stage
     - first pass
     - clean run
   * - tree (SS)
     - 342
     - 366
   * - hold, mode_a / mode_b / shift
     - 1,753 / 6 / 600
     - 1,476 / 5 / 127
   * - global route
     - 100
     - 184
   * - ECO mode A / shift
     - 165 / 15
     - 322 / 105
   * - ECO ports / FF alone
     -
     - 208 / 29

Leakage is 68.2 pW a cell at TT (BUFx2_ASAP7_75t_R), 943 pW at SS.

What went unchecked
-------------------

* No run between the ECO rounds re-ran the whole flow, so the four rounds
  have not been tried in one pass from synthesis.
* The core skew at FF is 78.1 ps against 80 after ``eco_port``, close to its
  limit.
* Mode A hold at FF is +1.0 ps on the same equalizer input; no round repairs
  mode A at FF alone.
* The hand-off views and the power figures were built on the final layout
  after the release run, and the clock switch on the final netlist ran on it
  too; none of them is part of the sign-off run.
