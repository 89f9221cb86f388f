First placement and trial tree
==============================

Run at commit 2072b4a: ``make place cts-trial flow-checks early
check-floorplan`` on 8 threads, from the synthesis of the first synthesis
record. Placement took 11 to 15 minutes, the trial tree 1.5.

Floorplan
---------

The floorplan script sized the core from 7,009 um2 of cells and 27,387 um2 of
macros at 48%: core 328.482 x 218.160 um, die 337.122 x 226.800 um. The strips
beside the store field follow the logic that sits in them: west 47.5 um for
ingest and grant lookup, field 214.5 um, east 66.5 um for the drain, the
crossbar merge and the FIFO. After placement the utilization is 49.6%.

Timing at placement
-------------------

Ideal clocks, SS, 5% OCV and 10% on the SRAMs::

    mode_a   tns max 0.00   wns max 0.00   worst slack max 30.20
    mode_b   tns max 0.00   wns max 0.00   worst slack max 73.68

The worst path in mode A is the synchronized core reset to ``eq_ready`` (+30
ps), then ``eq_valid`` to the enables of ingest's 256-bit input register (+36
ps). The worst register path in the core is the FIFO's write pointer (+97 ps);
the context loop is not among the worst. In mode B the decoder outputs lead
(``dec_restart`` +74 ps, ``dec_valid`` +98 ps). Moving ``dec_clk`` and
``dec_rst_n`` to the east end of the north edge took both from -14 ps to these
figures. SLVT is 21.4% of the placed cells.

Global route on the placed cells, with the M7 adjustment of 0.34::

    M2  17.07%   M3  21.60%   M4  8.33%   M5  7.57%   M6  20.17%   M7  0.39%
    Total overflow 0

Trial tree
----------

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - insertion (ps)
     - skew (ps)
   * - core, from clk_a
     - 8,828
     - 296 to 375
     - 78.9
   * - core, from clk_b
     - 8,828
     - 298 to 377
     - 78.9
   * - decoder
     - 41
     - 158 to 211
     - 53.2
   * - register
     - 436
     - 161 to 167
     - 6.5

The mux costs 59 ps from clk_a and 61 ps from clk_b, inside its 90 ps share,
but the tree below it takes about 316 ps against 240, so insertion misses the
350 ps budget by 25 ps. On the way three causes were found and fixed: the
tree builder put six delay buffers on the clk_b leg (only the nets behind the
muxes now get a tree), it moved the mux's OR to the middle of its sinks (the
muxes are now fixed under their clock pins), and it built seven or eight
levels (buffers at least 80 um apart give four or five and saved 37 ps). The
remaining cure is our own trunk on M6 and M7 from the north-centre mux, which
belongs to the real clock tree stage.

Flow checks
-----------

The first run of ``flow/checks.tcl`` on the placed database failed::

    unconnected supply pins: 11272
    FLOW CHECK FAIL: 1 problems

The buffers that repair added during placement had no supply connection,
because ``global_connect`` ran only before placement. ``place.tcl`` and
``cts_trial.tcl`` now end with it.

Not checked here: hold (clocks ideal), routing and DRC, parasitics from
extraction, and the fast corner.
