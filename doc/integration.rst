Goyang-CWR integration notes
============================

Goyang-CWR reassembles the upstream minislots of one 96 MHz channel into
codeword order for the decoder cluster, and the node chip carries six of them.
Each is one flat hard block on ASAP7 (top module ``cwr``) with its 24 SRAM
macros inside, placed between its equalizer on the west and its decoders on
the east. Its ports and registers are given in the interface specification,
and its design, floorplan and port budgets in the specification.

Pins
----

The block has 565 signal pins. The equalizer is on the west edge, the decoder
on the east edge, and everything else on the north edge. No pin is on the
south edge, where the store field is flush. Pins on the west and east edges
are on M4 and pins on the north edge on M5, spread evenly within each run.
The hand-off LEF gives the place of each.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - pins
     - order
   * - west
     - 265
     - From south to north: ``eq_data[255]`` down to ``eq_data[0]``,
       ``eq_frame[3]`` down to ``eq_frame[0]``, ``eq_eos``, ``eq_sos``,
       ``eq_sof``, ``eq_ready``, ``eq_valid``. The run ends below the map
       pages in the north-west corner.
   * - east
     - 131
     - From south to north: ``dec_data[0]`` to ``dec_data[63]``,
       ``dec_valid``, ``dec_ready``, ``dec_restart``, ``dec_data[64]`` to
       ``dec_data[127]``. The run lies in the band between the low and the
       high FIFO register files.
   * - north
     - 169
     - From west to east, in three runs. From the map pages to 10 um west of
       the middle: ``map_valid``, ``map_ready``, ``map_first``,
       ``map_last``, ``map_data[0]`` to ``map_data[63]``, ``reg_req``,
       ``reg_ack``, ``reg_write``, ``reg_addr[0]`` to ``reg_addr[5]``,
       ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_rdata[0]`` to
       ``reg_rdata[31]``. Within 8.64 um of the middle, above the clock mux:
       ``clk_rst_n``, ``core_rst_n``, ``clk_sel``, ``clk_a``, ``clk_b``,
       ``scan_clk``, ``test_mode``, ``dec_clk``, ``dec_rst_n``,
       ``reg_clk``, ``reg_rst_n``. From 10 um east of the middle, west of
       the profile macro: ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``.

The block's timing assumes a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each output.

Clocks and modes
----------------

``clk_a`` (1.125 GHz) and ``clk_b`` (750 MHz) come from the node PLL and enter
the block's glitch-free mux. ``dec_clk`` (1.0 GHz) comes from the decoder
cluster, ``reg_clk`` (100 MHz) from the host, and ``scan_clk`` (100 MHz) from
the tester. All five are asynchronous to one another, and the block needs no
relation between them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 10 56

   * - mode
     - ``clk_sel``
     - ``test_mode``
     - ``scan_en``
     - core clock
   * - mode A
     - 0
     - 0
     - 0
     - ``clk_a``, for high-split nodes
   * - mode B
     - 1
     - 0
     - 0
     - ``clk_b``, for low-split nodes within the node's thermal budget
   * - shift
     - 1
     - 1
     - 1
     - ``scan_clk``, which then also clocks the ``dec_clk`` and ``reg_clk``
       logic

``clk_sel`` may move at any time, but traffic should be paused while it does,
because the port timing follows the selected clock. In shift the test
procedure holds ``clk_sel`` and the reset ports as the interface specification
requires, and a core reset follows the fall of ``test_mode``.

The SDC of each mode (``mode_a``, ``mode_b``, ``shift``) carries the block's
clocks under the names of their ports and the port budgets of the
specification. Budgets count from the mean clock arrival at the block's port
registers, and the chip times each interface from the clock at the block's
pin.

Resets
------

All four resets are active low and asynchronous at the pins, and each must be
held low for at least 40 ns with its clocks running. At power-on:

#. Assert all four resets with the clocks running.
#. Release ``clk_rst_n``. The selected leg of the mux starts on the fifth or
   sixth rising edge of its clock.
#. Release ``core_rst_n`` at least 40 ns after ``clk_rst_n``. ``dec_rst_n``
   and ``reg_rst_n`` may be released at any time after their 40 ns.

In operation ``core_rst_n``, ``dec_rst_n`` and ``reg_rst_n`` may each be
pulsed alone, at any time. What each does at the ports is given in the
interface specification. ``clk_rst_n`` stops the core clock and may only be
asserted together with ``core_rst_n``.

Routing over the block
----------------------

The block routes on M1 to M7. A third of the M7 tracks, all vertical at 64 nm
pitch, is reserved for the other channels' buses over the block. Our M7
supply straps come in pairs every 10.8 um, and in each such pitch one band of
59 tracks (3.776 um), centred between two pairs, runs across the full height
of the block and is kept free of our wires and straps. The first band starts
at x = 10.480 um from the die's lower left corner, and the 30 bands repeat
every 10.8 um. The hand-off abstract leaves these bands open and obstructs
the rest of M7. The chip must not route over the block on M1 to M6, or on M7
outside those bands.

Power
-----

``VDD`` and ``VSS`` are pins on our vertical M7 straps, and the chip's grid
lands on them from above. The block keeps its static drop within 3% of the
supply on each rail, judged with 4 mW per store bank and 2 mW per other macro
plus the cells' power in the workload. The drop of the chip's grid adds to
it, and the chip's budget must leave the block its 3%.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - The block's layout. The SRAM macros are references only, because the
       kit has no layout for them.
   * - LEF
     - The block's abstract with its pins, the supply pins on M7, and
       obstructions on M1 to M7 that leave the reserved M7 bands open.
   * - Liberty
     - Timing abstracts of the block for each mode at the slow and fast
       corners.
   * - netlist
     - The routed Verilog netlist with the scan chains.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - One constraint set for each mode: ``mode_a``, ``mode_b`` and
       ``shift``.

SRAM models
-----------

The SRAM macros are the kit's ASAP7 fake memories. Their Liberty has a
typical view only (read data 218 ps after the clock, 50 ps setup and hold),
and the block's timing takes it at both corners with a 10% derate. Their power
is an assumed figure. Figures that rest on these views are estimates:

* slack on paths to and from the macros at SS and FF
* the Liberty abstracts' arcs through the macros
* macro power and the static IR drop

Where the chip uses real memories of the same size and pins, the block's
timing must be checked again with their views.
