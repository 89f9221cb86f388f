Goyang-CWR integration notes
============================

Goyang-CWR reassembles the upstream minislots of one 96 MHz channel into
codeword order for the decoder cluster, and the node chip carries six of them.
Each is one flat hard block on ASAP7 (top module ``cwr``) with its 24 SRAM
macros inside, placed between its equalizer on the west and its decoders on
the east. The die is 337.122 x 226.800 um. Its ports and registers are given
in the interface specification, and its design, floorplan and port budgets in
the specification.

Pins
----

The block has 565 signal pins. The equalizer is on the west edge, the decoder
on the east edge, and everything else on the north edge. No pin is on the
south edge, where the store field is flush. Pins on the west and east edges
are on M4 and pins on the north edge on M5, spread evenly within each run.
The hand-off LEF gives the place of each, and the pin order file lists them.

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
       ``eq_sof``, ``eq_ready``, ``eq_valid``. The run starts 8 um above the
       south edge and ends 4 um below the map pages in the north-west corner.
   * - east
     - 131
     - From south to north: ``dec_data[0]`` to ``dec_data[63]``,
       ``dec_valid``, ``dec_ready``, ``dec_restart``, ``dec_data[64]`` to
       ``dec_data[127]``. The run lies in the band between the low and the
       high FIFO register files.
   * - north
     - 169
     - From west to east, in four runs. From 4 um east of the map pages to
       10 um west of the middle: ``map_valid``, ``map_ready``, ``map_first``,
       ``map_last``, ``map_data[0]`` to ``map_data[63]``, ``reg_req``,
       ``reg_ack``, ``reg_write``, ``reg_addr[0]`` to ``reg_addr[5]``,
       ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_rdata[0]`` to
       ``reg_rdata[31]``. Within 8.64 um of the middle, above the clock mux:
       ``clk_rst_n``, ``core_rst_n``, ``clk_sel``, ``clk_a``, ``clk_b``,
       ``scan_clk``, ``test_mode``, ``reg_clk``, ``reg_rst_n``. From 10 um
       to 40 um east of the middle: ``scan_en``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``. From 8 um to
       4 um west of the profile macro: ``dec_clk``, ``dec_rst_n``.

``dec_clk`` and ``dec_rst_n`` sit at the east end of the north edge, so that
the decoder side's synchronized reset, which gates ``dec_valid`` and
``dec_restart``, is near the FIFO and the ``dec_`` pins.

Clocks and modes
----------------

All five clocks are asynchronous to one another, and the block needs no
phase or frequency relation between them.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - clock
     - frequency
     - source
     - drives
   * - ``clk_a``
     - 1.125 GHz
     - node PLL
     - the core in mode A, through the glitch-free mux
   * - ``clk_b``
     - 750 MHz
     - node PLL
     - the core in mode B, through the glitch-free mux
   * - ``dec_clk``
     - 1.0 GHz
     - decoder cluster
     - the FIFO's read side and the decoder port
   * - ``reg_clk``
     - 100 MHz
     - host
     - the register port
   * - ``scan_clk``
     - 100 MHz
     - tester
     - every flip-flop in shift, and nothing otherwise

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

Clock mux
~~~~~~~~~

Each source passes two inverting stages to the core tree and nothing else.
The ``clk_a`` and ``clk_b`` legs are a NAND2x2 of the source and an enable
that a DLLx1 latch holds while the leg's select clock is high, the scan leg
is a NAND2x2 of ``scan_clk`` and ``test_mode``, and a NAND3x1 merges the
three, with the ``clk_a`` leg on its pin A. A BUFx16f beside the merge drives
the tree. The ``clk_a`` port drives the leg through a BUFx2.

The phase at the mux output is the signed sum of every stage's rise-fall
difference on the ``clk_a`` path, port stage included. We chose the port
stage and the leg and merge drive strengths from the routed nets of the 1.3
development layout so that the worst of SS, TT and FF is smallest
(``flow/mux_trim.tsv``, 368 candidates), and the flow puts the choice in
after the port ECO round. The switch run on the final netlist starts at the
``clk_a`` pin with an exactly 50% source. On the layout of commit f2e6d4f it
gives these shortest phases at the mux output.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - predicted residual (ps)
     - measured residual (ps)
     - high phase (ps)
     - low phase (ps)
   * - SS
     - -0.068
     - +0.108
     - 444.31
     - 444.57
   * - TT
     - -0.105
     - +0.012
     - 444.43
     - 444.45
   * - FF
     - -0.132
     - -0.033
     - 444.48
     - 444.40

So the mux moves the duty by 0.13 ps at most, and switching adds no shorter
pulse. The prediction comes from the routed nets of the layout that the table
was made from, and each layout's own nets move the sum by about 0.1 ps. A 50% source cannot give exactly half a period at every corner,
because the sum moves with each corner's tables. The external driver's own
rise-fall difference is the chip's, and it is larger: about 6 ps at SS for
the BUFx4 driver that the SDC assumes. By a leaf the tree's buffers add
about 10 ps the other way (low phase 433.6 ps at SS).

The latches need their clocks to run or to stop low, and the chip must keep
these levels:

* ``scan_clk`` is held low while ``test_mode`` is low, and ``test_mode``
  moves only while ``scan_clk`` is low.
* A source is stopped only while it is low.
* ``clk_a`` and ``clk_b`` run or are low while ``clk_rst_n`` is asserted.
* Both ``clk_a`` and ``clk_b`` run from a move of ``clk_sel`` until the new
  leg has started, except in the recovery below, because each leg's select
  flops and latch run on the leg's own clock. A switch away from a stopped
  source never ends. A core clock lost with its source is recovered by
  setting ``clk_sel`` to the other source and then applying ``core_rst_n``
  and ``clk_rst_n``, as the interface specification describes. The core
  clock starts from the selected source on the fifth or sixth rising edge
  after ``clk_rst_n`` rises.

Clock switch
~~~~~~~~~~~~

``clk_sel`` must stay put for at least 8 ``clk_b`` periods (10.67 ns) after
each move, and the mux never gives a pulse shorter than the selected
source's own phases less the residual above. The port timing follows the
selected clock, though, so traffic on the core ports is paused for the
switch:

#. Stop between frames. The equalizer and the map source hold ``eq_valid``
   and ``map_valid`` low. The register port may keep running, and the
   simulation lets the decoder take the last frame before each switch.
#. Move ``clk_sel`` (0 for ``clk_a``, 1 for ``clk_b``).
#. Wait 8 ns, then resume the core ports on the new clock.

The old clock gives its last pulse on the second rising edge of its own
clock after ``clk_sel`` moves, the third if the first select flop misses
setup. The new clock gives its first pulse on the third rising edge of its
own clock after that, or the fourth. A switch to ``clk_b`` is thus over
within 3 x 0.889 + 4 x 1.333 = 8.0 ns, and a switch to ``clk_a`` within
7.6 ns. The clock switch simulation (``make clock-switch``, 200 switches each
way at random phase and 200 moves of ``clk_sel`` back during a switch)
measured a stop of at most 3.55 ns, with every pulse at least 444.44 ps long,
the legs never on together, and no cell lost or repeated.

Clock gating
~~~~~~~~~~~~

From release 1.3 the block gates its own clocks, to save the power of idle
edges. Every gate is the kit's integrated clock gate (ICG, SLVT) behind the
wrapper ``cwr_icg``, and every gate's test enable is ``scan_en``, so all
gates are open in shift and capture uses the functional enables. Nothing
changes at the ports, and the gating needs no signal from the chip.

* Each of the 27 macro clock pins (the 21 SRAM clocks, and the write and
  read clocks of the three register files) has its own gate, enabled by the
  macro's own access in that cycle.
* In the core and on the decoder side, each register group of 8 bits or
  more that loads under an enable is gated in place of its hold mux: 48
  groups, 5,888 of the block's 9,280 flip-flops. A group's gate opens on
  every condition that loads the group, the domain's reset and every clear
  included.
* The ``reg_clk`` logic, the synchronizers, the reset synchronizers and the
  clock mux's own flip-flops are not gated.

The gates sit at the leaf level of the clock tree, in place of leaf buffers,
so insertion and skew keep the budgets of the other leaves.

With the gates, the first routed layout of release 1.3 (development build,
Liberty at TT, estimates since the SRAM views are typical only) takes 13.9
mW in mode A and 10.7 mW in mode B in service (one symbol of 238 beats every
20 us), against 105.6 and 73.5 mW without them, and 23.2 / 17.2 / 16.7 mW in
mode A / mode B / shift with the sign-off's busier workload. The power
section below holds the released 1.2 figures until 1.3 is released.

Resets
------

Every reset is active low and asynchronous at its pin, and every clock it
reaches must run while it is low, except that the core clock is stopped while
``clk_rst_n`` is low. Each reset but ``clk_rst_n`` passes a
two-flop synchronizer in every domain that it clears, and its assertion and
release act on that domain's clock edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - minimum low
     - clears
   * - ``clk_rst_n``
     - 40 ns
     - The clock mux's leg reset synchronizers, and through them its select
       flops, at once, so the core clock stops. It also sets the core reset
       synchronizer, so ``eq_ready`` and ``map_ready`` are low from
       power-on.
   * - ``core_rst_n``
     - 40 ns
     - Ingest, pages, contexts, the slot ring, the plan pass, the drain and
       both sides of the output FIFO. Frames not yet sent in full are lost.
       The register domain keeps its configuration.
   * - ``dec_rst_n``
     - 40 ns
     - The FIFO's read side and ``dec_valid``, and through the core the
       FIFO's write side. The core keeps running.
   * - ``reg_rst_n``
     - 40 ns
     - Every register of the register domain and the access in progress.
       The core keeps its frames and takes the reset values as one
       configuration write, with ``CTRL.enable`` 0.

The 40 ns cover the two-flop synchronizer of the slowest clock that a reset
reaches (``reg_clk``, 10 ns), one period for the phase of the release and one
of margin. After ``core_rst_n`` or ``dec_rst_n`` the first beat on
``dec_data`` has ``dec_restart`` high.

At power-on:

#. Assert all four resets with ``clk_a`` and ``clk_b`` running or low, for at
   least 40 ns.
#. Release ``clk_rst_n``. The selected leg starts on the fifth rising edge of
   its clock, the sixth if the first stage of its reset synchronizer misses
   recovery.
#. Release ``core_rst_n`` no earlier than 51 ``clk_a`` periods (45.3 ns) after
   ``clk_rst_n`` in mode A, or 36 ``clk_b`` periods (48.0 ns) in mode B. The
   core sees no clock edge while ``clk_rst_n`` is asserted, so this is the
   mux's start-up of six periods plus the core reset's own 40 ns.
   ``dec_rst_n`` and ``reg_rst_n`` may be released at any time after their
   40 ns.

In operation ``core_rst_n``, ``dec_rst_n`` and ``reg_rst_n`` may each be
pulsed alone, at any time. ``clk_rst_n`` serves at power-on and to recover a
lost core clock. Outside power-on it may fall only after ``core_rst_n`` has
been low for 40 ns: a ``clk_rst_n`` that falls within about 30 ps of a
rising edge of the running leg's source can cut a runt pulse of a few tens of
picoseconds, which must reach a core already in reset.

Port budgets
------------

Each mode's SDC (``mode_a``, ``mode_b``, ``shift``) names the clocks as their
ports and sets the budgets below. A delay is the time that the far side
takes of the cycle: its launch and wire for an input, its wire and setup for
an output. The minimum delay is 0 on every port. In mode A the core clock is
``clk_a``, in mode B ``clk_b``, and mode B keeps mode A's fractions of the
core period.

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 18

   * - ports
     - clock
     - mode A (ps)
     - mode B (ps)
     - shift (ps)
   * - ``eq_valid``, ``eq_data``, ``eq_sos``, ``eq_eos``, ``eq_sof``,
       ``eq_frame`` (in)
     - core
     - 356
     - 534
     - 4,000
   * - ``eq_ready`` (out)
     - core
     - 400
     - 600
     - 4,000
   * - ``map_valid``, ``map_data``, ``map_first``, ``map_last`` (in),
       ``map_ready`` (out)
     - core
     - 480
     - 720
     - 4,000
   * - ``dec_ready`` (in), ``dec_valid``, ``dec_data``, ``dec_restart``
       (out)
     - ``dec_clk``
     - 500
     - 500
     - 4,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 4,500
     - 4,500
     - 4,000
   * - ``scan_in[0..5]``, ``scan_out[0..5]``
     - core
     - 355.56
     - 533.34
     - 4,000
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``dec_clk``
     - 400
     - 400
     - 4,000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 4,000
     - 4,000
     - 4,000
   * - ``scan_en`` (in)
     - all three
     - 355.56, 400, 4,000
     - 533.34, 400, 4,000
     - 4,000

In shift every port is timed against ``scan_clk``. In the functional modes
the scan ports hold 40% of their chain's clock period, and ``scan_en`` meets
all three clocks.

* The reference of every budget is the mean clock arrival at the block's
  port registers of that clock, once the tree is built. The core tree's
  insertion delay is 313.4 ps from ``clk_a`` and 314.1 ps from ``clk_b`` at
  SS on the final layout (``make figures``, commit 752b1fe). The chip times each
  interface with the hand-off Liberty abstracts, whose arcs start at our
  clock pins and include the tree.
* Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
  10 fF. A larger load or a weaker driver takes time from the block's
  share.
* ``clk_sel``, ``test_mode`` and the four resets are asynchronous and need
  only a clean edge. ``test_mode`` is static within a mode.

Routing over the block
----------------------

The block uses every layer from M1 to M7:

* cell pins on M1, and the supply rails on M1 and M2
* signals on M2 to M7, clocks on M4 to M7
* the power grid's straps on M5, M6 and M7, and its ring on M6 and M7
* the macros' own obstructions on M1 to M4
* the block's pins on M4 (west and east) and M5 (north), and the supply
  pins on M7

The chip must not route over the block on M1 to M6.

A third of M7's tracks is reserved for the other channels' buses over the
block. Our M7 supply straps come in pairs every 10.8 um, and in each such
pitch one band of 59 vertical tracks (3.776 um at the 64 nm pitch), centred
between two pairs, runs across the full height of the die and is kept free of
our wires and straps. There are 30 bands, which hold 1,770 of the die's
5,267 M7 tracks (33.6%). Each band starts half a track ahead of a track, so
that it holds whole tracks, and the pitch between bands is thus 10.752 or
10.816 um. The left edges are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bands
     - left edge x (um, from the die's lower left corner)
   * - 0 to 9
     - 10.480, 21.296, 32.048, 42.864, 53.680, 64.496, 75.248, 86.064,
       96.880, 107.696
   * - 10 to 19
     - 118.448, 129.264, 140.080, 150.896, 161.648, 172.464, 183.280,
       194.096, 204.848, 215.664
   * - 20 to 29
     - 226.480, 237.296, 248.048, 258.864, 269.680, 280.496, 291.248,
       302.064, 312.880, 323.696

The hand-off abstract leaves these bands open and obstructs the rest of M7.

Supply and static IR drop
-------------------------

``VDD`` and ``VSS`` are pins on our vertical M7 straps, and the chip's grid
lands on them from above. There are 31 strap pairs, 0.544 um wide and from
y = 1.952 to 224.848 um, with ``VSS`` at x = 6.048 + 10.8n um and ``VDD`` at
x = 6.912 + 10.8n um (n from 0 to 30), and the ring's west and east sides on
M7 are pins as well.

In a hierarchy the drops of the levels add, so the chip's static budget is
shared out. The block takes 3% of 0.70 V (21 mV) on each rail, measured from
our M7 pins with ideal supplies on them, at the sign-off's power of the
workload, which adds 4 mW per store bank and 2 mW per other macro to the
Liberty figures. The chip's grid above our pins must keep its own drop within
the chip's budget less that share. On the final layout the block's own drop
is 1.26% on ``VDD`` and 1.24% on ``VSS`` (the release sign-off run, commit
752b1fe), an estimate since the macros' power is assumed.

Power
-----

We measure the power of the routed layout per mode at TT (0.70 V, 25 C), the
corner of the sign-off's power figure, with extracted parasitics and the
SDC's drivers and loads. The activity is the sign-off's own. Its power check
simulates the testbench's workload (eight frames, about 14 us) on the final
netlist in mode A and records every pin's transitions and duty.

* Mode A takes that activity as it stands.
* Mode B takes the same activity per core cycle with ``clk_b`` at 750 MHz.
  Every pin's transition rate is scaled by the ratio of the core periods
  (0.666), except on the ports and trees of ``dec_clk``, ``reg_clk``,
  ``scan_clk`` and ``clk_a``'s own leg, whose frequency does not follow the
  core. The decoder side's data is scaled too, since it carries the core's
  beats.
* Shift has no workload. We give every input and every signal pin 0.5
  transitions a ``scan_clk`` cycle (random scan data flips a chain flop on
  half the cycles), which bounds the logic behind the flops from above, and
  the clock trees run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mW at TT
     - mode A
     - mode B
     - shift
   * - sequential
     - 12.51
     - 8.38
     - 2.30
   * - combinational
     - 3.27
     - 2.22
     - 3.63
   * - clock
     - 8.89
     - 5.99
     - 0.84
   * - macros, from their Liberty (estimate)
     - 83.86
     - 58.73
     - 10.48
   * - total
     - 108.52
     - 75.33
     - 17.25
   * - of which internal, switching, leakage
     - 98.18, 7.08, 3.27
     - 67.31, 4.75, 3.27
     - 10.89, 3.14, 3.22
   * - with the macros' stated 84 mW added, unscaled (estimate)
     - 192.52
     - 159.33
     - 101.25

The figures come from one run of the power script (``make power``, which
reads the activity that the sign-off run's power check wrote and runs the
script once a mode) on the final layout of commit 752b1fe, with the activity of that
layout's recorded sign-off run. The sign-off's power check, which adds the
same 84 mW to the Liberty figures, gives 192.7 mW in mode A. The fake macros' Liberty charges a
fixed energy on every clock edge, about 3 mW a macro at 1.125 GHz whatever
the access, so the macro rows and every total are estimates. The cells alone
take 24.7 mW in mode A and 16.6 mW in mode B. Glitches are not counted,
because the workload runs without cell delays.

Test mode and scan
------------------

The tester enters and leaves test mode in this order:

#. With the block out of reset, set ``clk_sel`` to 1, and hold it and all
   four resets at 1 until the test is over.
#. Raise ``test_mode``, then ``scan_en``. Only ``scan_en`` may move while
   ``test_mode`` is high, and only while ``scan_clk`` is low, because neither
   test constraint set times its path to the flip-flops.
#. Shift on ``scan_clk`` at up to 100 MHz.
#. To capture, lower ``scan_en``, give one ``scan_clk`` pulse, and raise
   ``scan_en`` again before the next shift. The next shift unloads the
   capture, and the bits of the masked flip-flops listed under Capture are
   not compared.
#. Lower ``scan_en``, then ``test_mode``, then return ``clk_sel`` to its
   functional value.
#. Pulse ``core_rst_n`` for at least 40 ns. The legs can cut a pulse while
   ``test_mode`` moves, so the core's state is not trusted until then.

In shift ``scan_clk`` clocks every flip-flop, the core's through the third
leg of the glitch-free mux and the ``dec_clk`` and ``reg_clk`` logic's
through a test mux at each of those ports, and the domain resets come
straight from their ports. The SRAMs take whatever the chains hold, so their
contents are undefined after shift.

There are eight chains, each within one functional clock domain. The counts
are those of the final layout's scan stitch, and they can move by a few
flip-flops with each layout. The test program takes the lengths from the
hand-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - chain (``scan_in``, ``scan_out`` bit)
     - domain in function
     - flip-flops
     - ``scan_out``
   * - 0
     - core
     - 1,466
     - true
   * - 1 to 5
     - core
     - 1,467 each
     - inverted
   * - 6
     - ``dec_clk``
     - 39
     - inverted
   * - 7
     - ``reg_clk``
     - 436
     - true

The kit's scan flip-flop (``SDFH``) has only a ``QN`` output, so every stage
of a chain inverts. A bit at ``scan_in`` reaches ``scan_out`` after as many
``scan_clk`` cycles as the chain has flip-flops, inverted when that count is
odd. The clock mux's select flops, its leg reset synchronizers and the core
reset synchronizer have an asynchronous reset or set and are not on a chain.

Shift cuts the hold check of register paths into every SDFH D pin and SRAM
input, because with SE high the SDFH takes SI alone. The scan flush
simulation of the final netlist (``make scan-flush``) covers that exception.
At every rising edge of ``scan_clk`` in shift it requires the SE pin of every
SDFH to be 1, so an unknown or floating value fails too. A quarter period
after each edge it forces every SDFH D pin to a new random value, and every
chain must still flush exactly. On the 1.1 layout this covered 9,276 SDFH
cells over 1,723 shift cycles. A run with the SE pins of one chain held low
for a single cycle (``--drop-se 2``) failed both the SE check and that
chain's flush. The SRAM inputs are not forced, since their contents are
undefined after shift.

Capture
~~~~~~~

A capture pulse clocks all three trees at once. ``test_mode`` puts
``scan_clk`` on the core tree through the scan leg of the glitch-free mux and
on the ``dec_clk`` and ``reg_clk`` trees through their test muxes, and no pin
selects one tree alone. Capturing one domain at a time would need
``test_mode`` low during the pulse, which the order above does not allow and
which costs a core reset each time. Every capture pulse therefore reaches all
domains, and the flip-flops that cannot capture reliably are masked.

The trees' insertion from ``scan_clk`` differs. At SS the latest sink sees
353.1 ps on the core tree, 196.2 ps on the ``dec_clk`` tree and 162.4 ps on
the ``reg_clk`` tree (``make figures``). A path launched on an early tree and
captured on the core tree loses that difference in hold. In function these
paths cross between asynchronous domains through synchronizers, so sign-off
does not time them and hold repair never sees them.

``make capture`` times capture with the shift constraints, ``scan_en`` at 0
and the D and SRAM paths included, and only reports. It fails only when it
cannot run. The table gives the worst slack and the failing endpoints for
each pair of trees at the 100 MHz ``scan_clk``, on the layout of commit
f2e6d4f with the sign-off run's extraction. Rows with an SRAM rest on the macros' typical view
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 11 9 12 11 9

   * - launch
     - capture
     - setup SS (ps)
     - hold SS (ps)
     - failing SS
     - setup FF (ps)
     - hold FF (ps)
     - failing FF
   * - core
     - core
     - 8,860.5
     - 23.8
     - 0
     - 9,194.1
     - 0.4
     - 0
   * - core
     - core SRAMs (estimate)
     - 9,066.1
     - 49.0
     - 0
     - 9,322.4
     - 2.7
     - 0
   * - core SRAMs (estimate)
     - core
     - 9,262.9
     - 105.8
     - 0
     - 9,353.1
     - 121.7
     - 0
   * - core
     - ``dec_clk``
     - 9,387.9
     - 121.0
     - 0
     - 9,514.8
     - 69.1
     - 0
   * - core
     - ``reg_clk``
     - 9,380.0
     - 153.3
     - 0
     - 9,506.8
     - 96.5
     - 0
   * - ``dec_clk``
     - core
     - 9,611.4
     - -79.7
     - 9
     - 9,672.0
     - -80.5
     - 9
   * - ``dec_clk``
     - ``dec_clk``
     - 9,272.8
     - 28.5
     - 0
     - 9,469.8
     - 4.6
     - 0
   * - ``dec_clk``
     - FIFO register files (estimate)
     - 9,325.9
     - 62.6
     - 0
     - 9,474.7
     - 4.2
     - 0
   * - ``reg_clk``
     - core
     - 9,249.7
     - -144.1
     - 371
     - 9,497.0
     - -128.1
     - 395
   * - ``reg_clk``
     - ``reg_clk``
     - 9,072.3
     - 39.7
     - 0
     - 9,322.7
     - 14.5
     - 0
   * - mux select flops
     - mux select flops
     - 9,558.6
     - 35.2
     - 0
     - 9,626.6
     - 11.7
     - 0

Port paths keep the shift budgets, and no port endpoint fails at either
corner. Every failing endpoint is a hold check at the D pin of a core
flip-flop launched from the ``reg_clk`` or ``dec_clk`` tree.

The test program masks every core flip-flop that the ``reg_clk`` or
``dec_clk`` tree reaches, 405 in all on the layout of commit f2e6d4f, of
which 380 at SS and 404 at FF fail hold. The same trees also reach the
enables of 24 clock gates, which pass. This includes the flip-flops that
pass, because their hold margin is small and moves with each layout, so the
list is taken again from each layout. ``make capture`` lists every failing
check and every check between trees in
``build/figures/capture_SS_endpoints.txt`` and ``capture_FF_endpoints.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - core flip-flops
     - launched on
     - flip-flops
     - failing SS
     - failing FF
   * - ``u_regs/cfg_pilots``
     - ``reg_clk``
     - 256
     - 256
     - 256
   * - ``u_regs/prof_wr_data``
     - ``reg_clk``
     - 64
     - 64
     - 64
   * - ``u_regs/cfg_cwsize``
     - ``reg_clk``
     - 32
     - 32
     - 32
   * - ``u_regs/core_result``
     - ``reg_clk``
     - 16
     - 4
     - 16
   * - ``u_regs/prof_wr_addr``
     - ``reg_clk``
     - 8
     - 8
     - 8
   * - ``u_regs/cfg_k``
     - ``reg_clk``
     - 4
     - 4
     - 4
   * - ``u_regs/returned``
     - ``reg_clk``
     - 4
     - 0
     - 4
   * - ``u_regs/sticky``
     - ``reg_clk``
     - 4
     - 0
     - 4
   * - ``u_regs/cfg_enable``, ``cfg_valid``, ``enable_copy``, ``config_hold``, ``core_ack``, ``core_armed``, ``core_busy``
     - ``reg_clk``
     - 7
     - 2
     - 6
   * - first stage of ``u_regs/u_req_sync``
     - ``reg_clk``
     - 1
     - 1
     - 1
   * - first stage of ``u_fifo/u_read_pointer_sync``
     - ``dec_clk``
     - 7
     - 7
     - 7
   * - first stage of ``u_fifo/u_read_flag_sync``
     - ``dec_clk``
     - 2
     - 2
     - 2

Whatever their timing, the flip-flops that take SRAM read data and the
``dec_data`` outputs capture the macros' contents, which shift leaves
undefined, so the test program treats them as unknown.

Hand-off views
--------------

The Makefile builds every view from the routed database (``make handoff``).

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
     - Timing abstracts of the block for each mode at the slow, typical and
       fast corners, with the SDC's derates, as a late and an early view.
   * - netlist
     - The routed Verilog netlist with the scan chains.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - One constraint set for each mode: ``mode_a``, ``mode_b`` and
       ``shift``.
   * - pin order
     - Every pin with its edge, layer and place.

Each mode and corner has two Liberty views, a late one
(``cwr_mode_a_slow.lib``) and an early one (``cwr_mode_a_slow_early.lib``).
They differ only in the outputs' clock-to-output tables. The late view gives
each output its latest arrival, and the early view its earliest, over the
shortest path from any of its registers. Setup, hold and clock tree arcs are
the same in both. The chip loads the late view for maximum and the early
view for minimum analysis, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -max cwr_mode_a_slow.lib
   read_liberty -min cwr_mode_a_slow_early.lib

Other timers take the early view as their minimum or early library in the
same way. A chip that loads the late view alone sees our outputs later than
they can arrive in its hold checks. ``dec_data``, for example, comes straight
from the FIFO register files, whose 218 ps read counts as 239.8 ps in the late
view and as 196.2 ps in the early view, ahead of the clock tree and the wire.

Each view carries the derates of its mode's SDC: 5% early and late on cells
and nets, and 10% on the SRAMs. The chip must not derate the block's arcs
again. OpenROAD's ``write_timing_model`` leaves the derates out and gives an
output its longest path only, so we set the tables from the block's own
derated port timing:

* For every port and transition the timer reports the worst path once with
  the derates and once without, and for an output its shortest path as
  well. The difference is added to the arc, using the late derate for setup
  arcs and the latest clock-to-output delays and the early derate for hold
  arcs. The clock latency at the capturing register is derated the other
  way, as in the block's own sign-off.
* An output's late table is raised by the difference at the SDC's load.
  Above and below that load the change is scaled by the late derate, since
  it is the output driver's own delay.
* An output's early table holds the derated shortest arrival at the SDC's
  load. Above and below that load it follows the late table's slope, scaled
  by the early derate.
* The clock tree arcs of the clock pins are scaled by the same 5%, down for
  the minimum and up for the maximum.

The port timing leaves out every port that its mode's SDC holds constant, in
shift ``test_mode``, ``scan_en``, ``clk_sel``, ``clk_a``, ``clk_b`` and the
four resets. Such a port starts no path, and ``write_timing_model`` gives it
no arc. Note that OpenSTA's report from ``test_mode``, ``clk_a`` or ``clk_b``
in shift does not end. Its search runs through the clock muxes into the
register trees and reaches the register clock pin that the port budgets
refer to, and that pin puts every input back on the search. The reports also
follow a full search of the block, without which the first report in shift
runs into the same loop. Every view then takes the port timing, and a session
takes about three minutes.

``make handoff`` then compares every view with the derated port timing of its
mode and corner, where each arc must agree within 5 ps or 2%, and reads every
view back with OpenSTA. The outputs of the late view are compared with their
latest arrival and those of the early view with their earliest. The early
table is set from that arrival at the SDC's load, so the comparison shows
that the view carries it but does not check the table's slope over load.

Known limits
------------

* The SRAM macros are the kit's ASAP7 fake memories, with a typical view
  only (read data 218 ps after the clock, 50 ps setup and hold). The block's
  timing takes that view at every corner with a 10% derate. Slack on paths
  to and from the macros, the Liberty abstracts' arcs through them, macro
  power and the static IR drop rest on it and are estimates.
* The macros' power is an assumed figure (4 mW a store bank, 2 mW any other
  macro) on top of their fake Liberty. Where the chip uses real memories of
  the same size and pins, timing, power and IR drop must be checked again
  with their views.
* The kit's register file model has the wrong ports, and our simulations use
  models written from the LEF.
* The kit has no antenna rules, so the block has no antenna check, and the
  sign-off's LVS compares the GDS's pins and nets with the database.
* The shortest phase at the clock mux's output is 0.01 to 0.13 ps under
  half the ``clk_a`` period at SS, TT and FF (444.31 ps at SS against
  444.44 ps), for a source at exactly 50% duty. Switching adds no shorter
  pulse.
* The shift Liberty views have no arcs for ``test_mode``, ``scan_en``,
  ``clk_sel``, ``clk_a``, ``clk_b`` and the four resets, which the shift SDC
  holds constant. No timing check covers them in shift, so the tester must
  keep them as the test procedure gives.
* A capture pulse clocks all three trees at once, and 405 core flip-flops
  reached from the ``reg_clk`` and ``dec_clk`` trees are masked in capture.
* The block is signed off only when a release run of the sign-off gives
  SIGNOFF PASS and the project's own checks pass. The release runs of the
  layout of commit f2e6d4f and of release 1.2 (commit 834b24a), each built
  from a clean checkout, gave SIGNOFF PASS, but the clock switch on the final
  netlist misses by the figures above, so the block is not signed off.
