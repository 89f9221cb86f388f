First clock tree and route
==========================

Run at commit affee54, on 8 threads, from the placed database of the first
placement. The detailed route was restarted from ``5_1_grt.odb`` after the
first try stopped on deprecated layer options (``DRT-0509``); ``route.tcl``
now carries the corrected call.

Clock tree
----------

The tree keeps the trial's settings (SRAM clock pins hung on the register
tree, muxes fixed under their pins, buffers at least 80 um apart)::

    core_clk from clk_a: 8828 sinks, insertion 296.1 to 374.9 ps, skew 78.9 ps
    core_clk from clk_b: 8828 sinks, insertion 298.1 to 377.0 ps, skew 78.9 ps

Every sink sits behind about 59 ps of mux, where the OR3x4 drives a 109 um
wire to the tree's centre, then five BUFx24 stages of about 52 ps and a leaf
stage of up to 88 ps over about 380 um of wire. Buffers 120 um apart removed
a level but saved only 4 ps (371.1 ps) and raised skew to 95.4 ps, so 80 um
was kept. The 240 ps that the plan gives the tree does not hold with the M5
wire estimate; a trunk on M6 and M7 or a strong driver at the OR output is the
next try. Insertion stays open in ``signoff/pending``.

Building the tree with both corners loaded stopped with ``CTS-0118`` (a dummy
load from the FF Liberty without a layout), so the tree is built at SS and
fast-corner hold is repaired at the start of the route stage.

Timing
------

.. list-table::
   :header-rows: 1

   * - point
     - setup (ps)
     - hold (ps)
   * - mode_a after the tree, SS
     - WNS 0, worst +9.4
     - worst +4.8 after 408 buffers
   * - mode_b after the tree, SS
     - worst +53.4
     - not reported
   * - fast corner before routing
     -
     - -57.8 on 1,291 endpoints, +5.0 after 2,659 buffers
   * - mode_a at global route
     - -39.1 (TNS -1,754)
     - -33.0 (TNS -3,929)
   * - after incremental repair
     - +0.77
     - -4.42 (TNS -4.84)

Routing
-------

Global route has no overflow on any layer, with M7 at 0.5% use and 750,577 um
of wire. The detailed route fell from 17,251 markers to 9 by its fifth
iteration, all M4 metal spacing, and stayed there through more than twenty
further iterations. The markers are thought to lie at the SRAMs' M4 pins on
their left edges, but ``reports/5_route_drc.rpt`` has not been read yet.

Not run: the final stage (fill and GDS), extraction-based timing of the
routed database, mode B hold, the shift mode, and the blocking of chosen M7
tracks for detailed routing, which the flow still does only by the
global-route adjustment.
