Release 1.3, clock gating for power
===================================

Release 1.2 (commit 834b24a) had no clock gate outside the mux, so every
flop and every macro took every edge, and the kit's fake macros charge a
fixed energy on each edge whatever the access. This record covers the clock
gating of release 1.3: the power of 1.2 before it (``runs/power_1_2.rst``),
the RTL, the tree stage, two development layouts and their figures. The
testbench is the one of 1.2, unchanged, so the function is judged by the same
runs.

RTL
---

``cwr_icg`` wraps the kit's ICGx4 (SLVT), with ``scan_en`` on its test
enable.

* Each of the 27 macro clock pins has a gate of its own in the SRAM
  wrappers, enabled by the signal that drives the macro's ``ce_in``, or its
  ``wen_in`` or ``ren_in`` for a register file's write and read clocks.
* 48 register groups of 8 bits or more in the core and on the decoder side
  are gated in place of their hold muxes: 44 in ingest, lookup, context,
  store, drain and the FIFO, and four core-side groups of the register block
  (configuration, profile write, result and the frame count). The frame
  count's gate opens on ``core_reset`` as well as on a finished frame (P1),
  and the FIFO pointers' gates on their flush clears.
* The drain's five gates open only when their group takes an entry that is
  used. Open on every idle cycle at first, they were narrowed to the pop or
  take that loads them; the lanes and the packer read those registers only
  under the valid flags that the same take sets.
* Not gated: the ``reg_clk`` logic, synchronizers, reset synchronizers, the
  mux's own flops, and 3,392 flops that load every cycle (crossbar slot
  registers, the write bus, the context pipeline, the FIFO write data).

A probe bound to every gate in the 12 bench runs (not committed) found no
gate open in more than 0.14% of idle cycles after the drain's gates were
narrowed.

Synthesis (``make synth``) gives 44,908 cells against 57,142 for the 1.2 RTL
in the same tool run, since the hold muxes go: 9,280 flops, 5,888 of them
(63.4%) behind 75 gates.

The function check on the gated RTL (``signoff run --only
lock,design,bench,coverage,mutants``) passed: the bench 19 of 19, lines
98.73% and branches 96.42% (1.2: 98.7% and 96.7%), mutants 27 of 30 over
all modules and 19 of 20 in control logic. The four survivors are those of
1.2 (three in the clock mux and ingest's ``slot_free`` test, which
``runs/mutants.rst`` shows cannot be reached). 17 drawn mutants on the gates'
test pins were set aside by the tool's rule and drawn again. ``make
four-state parked-clock clock-switch`` passed.

Tree stage
----------

The gates must sit at the leaf level of the tree, in place of leaf buffers,
so that a gated flop passes as many stages as an ungated one (P2). The tree
builder cannot place a gate there by itself: given the gates' clock pins as
sinks it hangs them under leaf buffers, one stage deeper, and without a list
of nets it tries to build a tree into the mux's legs. So ``flow/cts.tcl``
builds the tree over every flop, as in 1.2, with each gate's flops on the
gate's own clock, and then puts the gates in:

#. Each macro pin's gate becomes an ICGx8DC beside the pin, driven from the
   parent of the nearest leaf, in place of 1.2's BUFx12f.
#. Each group is cut by location into parts of about 16 flops, each part
   halved again while wider than 30 um (down to 6 flops, or further if twice
   as wide), and each part gets an ICGx4 at its centre.
#. Under each parent whose leaves lost flops, the ungated flops are cut into
   leaves of up to 28 within 50 um, reusing the leaf buffers.
#. Each parent with gates is split into parts of up to 12 loads within 60
   um, each on a BUFx12f of its own level, beside the parent's buffer or
   halfway to a part more than 25 um away.
#. A leaf driver whose earliest sink is more than 74 ps ahead of the tree's
   latest sink is slowed one size at a time.

The steps came from reading the latest and earliest sinks of each try. The
tries ran on a placement of the RTL before the register block's four groups
were gated, and the last two again on the 1.3 placement (core tree at SS,
placement estimate, from the stage's own report):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - try
     - insertion (ps)
     - skew (ps)
   * - gates hung on the parents of their leaves
     - 266.3 to 483.5
     - 217.2
   * - a BUFx12f for the gates of each parent, on the net ahead
     - 269.3 to 384.8
     - 115.5
   * - parents split, their buffers moved to the parts' centres
     - 264.8 to 368.4
     - 103.6
   * - leaves cut again, new buffers beside the parent's
     - 262.4 to 379.1
     - 116.7
   * - distant parts' buffers halfway (beyond 40 um, then 25 um)
     - 267.3 to 351.6
     - 84.3
   * - gate parts no wider than 30 um
     - 266.0 to 358.5
     - 92.5
   * - leaves no wider than 50 um
     - 266.1 to 349.2
     - 83.1
   * - parent parts no wider than 60 um, leaf balance
     - 257.4 to 343.9
     - 86.5
   * - smallest parts of 6 flops, 12 flops and 3 loads
     - 262.0 to 332.0
     - 70.0
   * - the same on the 1.3 placement
     - 269.4 to 358.9
     - 89.5
   * - parts twice as wide as their bound cut below the smallest size
     - 261.5 to 334.3
     - 72.9
   * - the same on the 1.3 placement (the stage as committed)
     - 269.4 to 346.1
     - 76.7

1.2's tree stage gave 266.4 to 343.5 ps (77.1 ps). The first try hung up to
28 gates on one parent, loading it to up to 100 fF, and leaves there took
224 ps. The tree
builder places each parent's buffer at the branch point beside the buffer
ahead of it, and parts 80 to 128 um from there were the latest sinks.

The tree was judged before routing with ``scripts/clock_figures.tcl`` on the
tree stage's database (placement estimate, ``PLACEMENT=1``), one session a
corner and mode. Routing went ahead since every figure holds:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (ps)
     - SS
     - FF
     - limit
     - 1.2 final, SS / FF
   * - insertion from ``clk_a``
     - 346.1
     - 256.0
     - 350
     - 322.2 / 242.4
   * - insertion from ``clk_b``
     - 348.4
     - 257.5
     - 350
     - 321.2 / 242.3
   * - core skew
     - 76.7
     - 73.0
     - 80
     - 72.2 / 75.8
   * - decoder skew
     - 26.3
     - 23.8
     - 80
     - 31.1 / 28.1
   * - register skew
     - 5.3
     - 5.8
     - 80
     - 11.0 / 11.3

In 1.2 the routed tree came out 20 ps faster at SS than the tree stage's
estimate (343.5 against 322.2 ps). At TT the worst flop clock pin saw 74.8 ps
of slew on the estimate, on four decoder-side reset synchronizer stages 95 um
from their leaf. The routed ECO moves those to a buffer of their own, as in
1.2; every other clock pin is under 60 ps.

The tree stage puts in 27 ICGx8DC at the macro pins and 464 register gates
(453 ICGx4, 9 ICGx3 and 2 ICGx2 after the leaf balance) for the 48 groups,
and takes out 168 leaf buffers and 20 dummy loads (``scripts/gated_flops.tcl``
on the stage's database: 5,888 of 9,280 flops gated, 63.4%).

First development layout
------------------------

The development layout ran the flow of commit c2bc244 from synthesis to the
GDS on 8 threads (detailed route 32 min, 0 violations). The tree stage gave
each new gate part and its clock net the same name, which sign-off's yosys
refused in the flat netlist. The 416 nets were renamed on the routed
database (names only, as commit 48400ab now names them) and the final stage
was run again. Its floorplan predates commit dafc71d: the die shrank with
the hold muxes to 329.7 x 224.6 um (74,057 um2, against 76,459), 29 M7 bands of 59 tracks fit
and held 1,711 of 5,151 tracks (33.2%), and the floorplan check on the final
layout fails for that. The next build has 60-track bands (33.8%).

Sign-off without ``--record`` (``signoff run signoff/cwr.toml --out
build/signoff/cwr -j 8``, 27 min) gave SIGNOFF FAIL: 26 checks pass, and
slack, electrical and record fail. Record fails because every figure moved
from 1.2's record, which stays until the 1.3 build records its own.

::

    fail setup/mode_a/SS: -0.013176 ns, eq_frame[0] to u_ingest/slot_free[3]$_SDFF_PP1_/D; 2 of 21849 endpoints miss
    fail hold/mode_a/FF: -0.001565 ns, u_xbar/slot_cell[1][117]$_SDFF_PN0_/QN to u_store/g_slot[1].low_word[1]$_DFF_P_/SI; 5 of 21452 endpoints miss
    fail slew/mode_a/FF: 20 pins over; worst u_xbar/_26816_/A 0.3417 ns (at most 0.32)
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  clocks       27 of 27 items passed

The same misses in mode_b and shift at FF, and the slew misses at every
corner, sit on the crossbar's nets over the store field. The enable checks
of all 491 gates are timed in every mode, and two are the worst setup
endpoints of their session: ``dec_ready`` to the FIFO's read clock gate in
mode_b at SS (+122.6 ps), and ``eq_valid`` to an ingest beat gate in mode_a
at FF (+214.6 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - worst slack (ps), SS / TT / FF
     - 1.2 clean build
     - 1.3 development layout
   * - setup, mode_a
     - +41.0 / +150.0 / +188.6
     - -13.2 / +139.5 / +214.6
   * - setup, mode_b
     - +86.6 / +185.0 / +241.0
     - +122.6 / +229.1 / +284.3
   * - setup, shift
     - +4837.6 / +5079.0 / +5194.0
     - +4889.4 / +5080.4 / +5179.6
   * - hold, mode_a and mode_b
     - +20.0 / +10.0 / +3.0
     - +12.0 / +4.9 / -1.6
   * - hold, shift
     - +10.4 / +10.0 / +3.0
     - +12.0 / +4.9 / -1.6

Clock figures on the final layout (``make figures``, sign-off's kind of
extraction at SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (ps)
     - 1.2, SS / FF
     - 1.3 development, SS / FF
   * - insertion from ``clk_a``
     - 322.2 / 242.4
     - 326.0 / 236.8
   * - insertion from ``clk_b``
     - 321.2 / 242.3
     - 325.0 / 236.8
   * - core skew
     - 72.2 / 75.8
     - 65.8 / 63.9
   * - decoder skew
     - 31.1 / 28.1
     - 18.0 / 13.2
   * - register skew
     - 11.0 / 11.3
     - 7.5 / 7.6

Clock-pin slew 53.9 ps at TT (limit 60), IR drop 1.13% (1.2: 1.29%), SLVT
share 19.2%, utilization 50.4%.

Second development layout
-------------------------

The second build ran from synthesis with ``build/`` empty on 8 threads, on
the flow of commit 3402ac1: the floorplan's 60-track M7 bands (dafc71d), the
gate parts' clock nets named as 48400ab names them, the shift port budgets
from the mean of every register (c8407a4), and three changes made for it:

* Scan chains by leaf (7651f66). Placement stitches each chain by location
  before there is a tree, so two flops next to each other on a chain often
  hang on different leaves or gate parts, and each such step is a short path
  that hold repair pads. ``flow/scan_restitch.tcl`` keeps each chain's flops,
  its first and its last, and orders its middle again once the tree is
  final, so that a leaf's flops follow each other. On this build the chains
  changed leaf 5,237 times before and 779 after.
* Nets ahead of the gate parents (3402ac1). The tree stage's first try on
  this placement judged 267.2 to 357.5 ps at SS (core skew 90.3 ps), over
  the 350 ps limit. The latest sinks hung on gate parents' buffers fed by a
  level-3 buffer that stood 40 um from the centre of its new loads (15 of
  them, a 77 ps stage). Taking buffers on that path one size up made it
  later (the bigger input loads the long wire). Each driver of a net ahead
  of the gate parents now moves to the centre of its loads; moving the
  level-2 buffers as well made it worse (293.3 to 342.9 ps).
* Slow nets (7651f66). ``flow/slow_nets.tcl`` cuts the loads of a net still
  over 300 ps after the routed ECO's ``repair_design`` into parts of up to 24
  with a buffer each. The first layout's slew misses were one crossbar
  select net of 96 loads that ``repair_design`` had put on one BUFx16f.

Reading the first layout's hold miss showed a cause in the flow itself: its
SPEF named the gate parts' clock nets as the cells were named, so the flow's
timer found no parasitics for them (STA-1652) and timed the gated flops'
clocks without wires, 7 ps early at FF. The fast rounds left the five SI
endpoints at +3.0 to +7.1 ps, and sign-off read -1.6 ps. With the nets named
apart, this build's logs have no such warning.

The tree stage judged the core tree before routing (``scripts/clock_figures.tcl``
on the stage's database, placement estimate, one session a corner and mode),
and every figure holds:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - figure (ps)
     - SS
     - FF
     - limit
   * - insertion from ``clk_a``
     - 330.2
     - 244.4
     - 350
   * - insertion from ``clk_b``
     - 332.5
     - 245.9
     - 350
   * - core skew
     - 63.8
     - 60.0
     - 80
   * - decoder skew
     - 28.1
     - 26.2
     - 80
   * - register skew
     - 5.7
     - 6.0
     - 80

The leaf balance made no step on this placement. Its loop read each
driver's sinks right after ``replace_cell``, which drops the estimated wires
of the cell's nets, so a step was judged on ideal wires; commit f6d0681
estimates them again after each step. The layout is unchanged by it.

Routing went ahead: detailed route 0 violations, and the routed ECO found no
setup miss in mode_a. Sign-off of the final layout without ``--record``
gave SIGNOFF FAIL with 26 checks passing: slack passed in every mode and
corner (84 of 84 items, mode_a at SS +4.0 ps), and three failed:

::

    fail slew/mode_a/SS: 1 pins over; worst u_store/g_slot[6].high_word[85]$_DFF_P_/SI 0.3201 ns (at most 0.32)
    fail drop/VDD: 3.5117 % (at most 3), 24.6 mV at clkbuf_split_9 (249.75, 173.61)
    fail drop/VSS: 3.7633 % (at most 3), 26.3 mV at clkbuf_split_9 (249.75, 173.34)

and record, since every figure moved from 1.2's record.

* Slew: the routed ECO repairs slew and then routes its changes again, and
  the rounds after it repair none. Commit 471da92 adds a slew round on the
  port round's extraction ahead of the fast rounds (``flow/eco_slew.tcl``).
* IR drop: the drop map showed one hot row along the top of the two east
  columns of store banks. The core grid's M5 straps stop at the macro grids'
  halo, 1.08 um from each macro, while ``macros.tcl`` cuts the rows only
  0.54 um from it, so the rails in between have no strap above them across
  the macro's width and take their current from the channels. The first
  layout had light cells there (1.13%); here the tree stage had put five
  clock buffers in that row. The slew round now moves every clock buffer,
  gate and dummy load out of those rows (commit 094b3f6).

The trim table was then made again from this layout (below), and the stages
from the trim on were built again. That run came out with two misses of its
own, each read on its sign-off run and fixed in the flow before the next:

* IR drop 5.18% on VSS: the buffers moved just clear of the halo sat on the
  VSS rail on its edge, 1.08 um above the banks, which is as weak. The reach
  is now the halo and one row (b6597e3): ten clock cells move.
* Slew 328.8 ps at a moved gate's enable: the slew round had split nets
  before it moved the clock cells, and left a BUFx2 net of 23 loads over 75
  um to ``repair_design``. The cells now move first, and the round halves a
  slow net of four loads or more (2461ed8; the routed ECO's own call is
  unchanged).

The grid's gap itself is open: cutting the rows to the grid's halo, or the
grid to the rows', needs a build from the floorplan.

The layout as it stands: the stages up to the port round come from the
flow of commit 3402ac1 (the tree stage's balance change of f6d0681 makes no
step here, and the routed ECO's call of ``slow_nets.tcl`` behaves as at
7651f66), and the trim stage to the GDS from the flow of commit b6597e3 with
the new trim table. A clean build of b6597e3 runs the same stages on the
same inputs. Detailed route of the last round ended with 0 violations.

.. image:: release_1_3_routed.png
   :width: 600

Sign-off without ``--record`` (``signoff run signoff/cwr.toml --out
build/signoff/cwr -j 8``, 25 min) gave SIGNOFF FAIL with 28 checks passing;
only record fails, since every figure moved from 1.2's record, which stays
until a clean build of 1.3 records its own. Slack, electrical, IR, DRC, LVS,
equivalence, gate-level simulation, crossings and clocks pass.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst slack (ps), SS / TT / FF
     - 1.2 clean build
     - 1.3 first development
     - 1.3 second development
   * - setup, mode_a
     - +41.0 / +150.0 / +188.6
     - -13.2 / +139.5 / +214.6
     - +0.8 / +143.4 / +182.8
   * - setup, mode_b
     - +86.6 / +185.0 / +241.0
     - +122.6 / +229.1 / +284.3
     - +111.8 / +173.5 / +182.8
   * - setup, shift
     - +4837.6 / +5079.0 / +5194.0
     - +4889.4 / +5080.4 / +5179.6
     - +4927.7 / +5122.3 / +5227.8
   * - hold, mode_a and mode_b
     - +20.0 / +10.0 / +3.0
     - +12.0 / +4.9 / -1.6
     - +22.5 / +11.2 / +1.3
   * - hold, shift
     - +10.4 / +10.0 / +3.0
     - +12.0 / +4.9 / -1.6
     - +18.5 / +11.2 / +2.4

Setup in mode_a at SS is met by 0.8 ps only. The path is the one that the
first layout missed: ``eq_frame[0]`` to ``u_ingest/slot_free[3]``, 356 ps of
input delay and about 420 ps of logic, captured by a flop whose clock comes
about 66 ps before the port reference, with a hold buffer on the port's stem (30
ps) that a hold repair put in for a shorter branch. Moving that delay onto
the short branch, or a later leaf for ``slot_free``, would give it margin;
neither is done.

Figures of the final layout (``make figures``, sign-off's kind of extraction,
one session a corner and mode; IR, clock-pin slew and die from the sign-off
run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.2
     - 1.3 first development
     - 1.3 second development
   * - insertion from ``clk_a`` / ``clk_b``, SS (ps)
     - 322.2 / 321.2
     - 326.0 / 325.0
     - 312.7 / 311.5
   * - insertion from ``clk_a`` / ``clk_b``, FF (ps)
     - 242.4 / 242.3
     - 236.8 / 236.8
     - 219.4 / 219.3
   * - core skew, SS / FF (ps)
     - 72.2 / 75.8
     - 65.8 / 63.9
     - 58.0 / 50.5
   * - decoder skew, SS / FF (ps)
     - 31.1 / 28.1
     - 18.0 / 13.2
     - 19.0 / 14.0
   * - register skew, SS / FF (ps)
     - 11.0 / 11.3
     - 7.5 / 7.6
     - 8.1 / 8.3
   * - clock-pin slew at TT (ps)
     - 54.1
     - 53.9
     - 48.2
   * - static IR drop, worst rail
     - 1.29%
     - 1.13%
     - 2.12% (14.8 mV)
   * - utilization, SLVT share
     - 50.1%, 21.0%
     - 50.4%, 19.2%
     - 50.3%, 19.7%
   * - die area (um2)
     - 76,459
     - 74,057
     - 74,057
   * - flops behind gates
     - 0
     - 5,888 of 9,280, 491 gates
     - 5,888 of 9,280, 495 gates


Hold cells
----------

``make hold-cells`` counts the hold cells of the final layout (instances
named ``hold`` by the repair) by class and by the stage that put each in.
1.2's 2,861 counted every BUFx2 RVT cell, 31 of which are synthesis buffers
in the register block; its hold cells are 2,830.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - layout
     - port
     - scan
     - SRAM input
     - functional
     - total
   * - 1.2 clean build
     - 1,094
     - 523
     - 183
     - 1,030
     - 2,830
   * - 1.3 first development
     - 1,862
     - 845
     - 130
     - 1,121
     - 3,958
   * - 1.3 second development
     - 1,451
     - 78
     - 176
     - 922
     - 2,627

By stage (1.2 / 1.3 first / 1.3 second): tree stage, mode_a at SS 383 / 941
/ 800; hold stage mode_a at SS and FF 1,594 / 1,627 / 1,168, mode_b 4 / 7 /
1, shift 319 / 712 / 363; global route 65 / 170 / 29; routed ECO in mode_a
300 / 479 / 226; port round in shift 135 / 15 / 32; fast rounds at FF 30 / 7
/ 8.

On the first layout the port class grew by 768, of which 628 on ``eq_data``
(1,468 against 840) and 112 on ``map_data`` (304 against 192). Their port
registers, the beat registers of ingest and lookup, lost their hold muxes to
the gating, and a port's minimum input delay of 0 now reaches D without the
mux's delay. Their clocks are no later than in 1.2 (mean 798.0 against 813.0
ps of arrival at SS for the 256 ``eq_data`` registers, on the same
reference). Most of the port cells came in at the shift hold stage (633
against 244): the shift SDC picks its port reference register when it is
read, and in the flow's sessions the gated flops had no clock at that
moment, so the reference stood 12.7 ps (SS) and 9.1 ps (FF) ahead of the
mean of all 9,282 registers that sign-off takes (``make shift-view``).
Commit c8407a4 sets the shift port delays again once the gated flops are
clocked.

On the second layout, with that fix and the chains ordered by leaf:

* Scan: 78 against 845 on the first layout and 523 in 1.2. The chains change
  leaf 779 times against 5,237.
* Port: 1,451 against 1,862; the shift hold stage put in 273 against 633.
  The 357 more than 1.2 are the hold muxes' delay that the beat registers
  lost; their gates could take their clock one level higher in the tree,
  within the skew limit, which is not tried.
* In all, 2,627 hold cells against 1.2's 2,830.

Clock switch
------------

The trim table was made again from the second layout before its trim stage
was built again (``make mux-trim-table``, ``scripts/mux_trim.py`` with the
sign-off extraction at SS, TT and FF). Of 368 port stages and drive
strengths within the insertion budget it chose the cells that the table of
the 1.1 layout chose: a BUFx2 port buffer, the NAND2x2 leg and the NAND3x1
merge. The predicted residual at the mux output is -0.068 / -0.105 / -0.132
ps at SS / TT / FF; as laid out before the trim (BUFx4f port buffer) it was
0.979 ps at its worst corner. The tree of 1.3 loads the merge more than 1.2's
did, and the residual grows with it.

The switch on the final netlist of the second layout (``make
clock-switch-layout``), the same in steady running as around a ``clk_sel``
move, shortest high / low phase at the mux output (limit 444.44 ps):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - layout
     - SS
     - TT
     - FF
   * - 1.2 clean build
     - 444.40 / 444.48
     - 444.49 / 444.39
     - 444.50 / 444.38
   * - 1.3 first development (1.1's table)
     - 444.48 / 444.40
     - 444.54 / 444.34
     - 444.55 / 444.33
   * - 1.3 second development (its own table)
     - 444.51 / 444.37
     - 444.55 / 444.33
     - 444.58 / 444.30

The low phase is 0.07 to 0.14 ps short at every corner, 0.01 to 0.08 ps
more than in 1.2. The row stays in ``signoff/pending`` with these figures
and the three attempts.

Own checks
----------

On the second layout, after its sign-off run (the own checks of ``make
signoff`` with the final database held as built):

* passed: scan flush through all eight chains (chains of 1,465 to 1,466
  flops in the core, 39 and 436 on the decoder and register sides), clock,
  utilization and SLVT figures (24 of 24), the floorplan check (the M7 bands
  of dafc71d), four-state start, parked clock, clock switch on the RTL,
  shift view, power per mode, and the hand-off views (``HANDOFF CHECK PASS``:
  nine Liberty views within 2.2 / 1.6 / 1.4 ps of our own derated port
  timing at slow / typical / fast);
* failed: the clock switch on the netlist (above, in ``signoff/pending``);
* report only: capture fails 381 endpoint checks at SS and 396 at FF (first
  layout: 380 and 400; 1.2: 329 and 379), launched from the ``reg_clk`` or
  ``dec_clk`` tree.

On the first layout the floorplan check failed on its M7 bands (29 of 59
tracks, 33.2%), and the other checks gave the results above.

Power before and after
----------------------

The 1.3 columns are the second development layout; the first gave the same
totals within 0.04 mW (23.169 / 17.164 mW with the sign-off's workload,
13.897 / 10.652 mW in service). Both releases were measured the same way at TT from Liberty: ``make
power-breakdown`` with the sign-off's workload (the activity of each
layout's own sign-off run, in mode A, scaled per core cycle for mode B), and
``make power-inservice`` with the in-service workload (one symbol of 238
beats every 20 us, K = 8, pages loaded ahead, ``dec_ready`` high, two frames
and a 320 us window), simulated on each final netlist without cell delays
and with a 1 ps clock-to-output on registers and macros (``tests/power``).
Both in-service runs on the second 1.3 netlist passed the bench's check of
all 7,039 decoder beats (346 s for both, 1.6 us of simulated time a second). The
macro rows rest on the SRAMs' typical-only views, so every total is an
estimate. 1.2's figures are in ``runs/power_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12 12

   * - mW at TT
     - sign-off A, 1.2
     - sign-off A, 1.3
     - sign-off B, 1.2
     - sign-off B, 1.3
     - in service A, 1.2 / 1.3
     - in service B, 1.2 / 1.3
   * - macros
     - 83.863
     - 9.398
     - 58.733
     - 7.837
     - 84.121 / 3.508
     - 58.925 / 3.508
   * - clock tree
     - 8.856
     - 6.020
     - 5.971
     - 4.073
     - 8.887 / 5.919
     - 5.996 / 4.008
   * - flop clock pins
     - 12.027
     - 4.242
     - 8.052
     - 2.858
     - 12.205 / 4.133
     - 8.172 / 2.788
   * - data
     - 3.608
     - 3.367
     - 2.405
     - 2.245
     - 0.225 / 0.209
     - 0.224 / 0.208
   * - leakage of the cells
     - 0.176
     - 0.169
     - 0.176
     - 0.169
     - 0.175 / 0.162
     - 0.175 / 0.162
   * - total
     - 108.525
     - 23.196
     - 75.335
     - 17.182
     - 105.591 / 13.932
     - 73.470 / 10.674

Shift (every gate open, 0.5 transitions a ``scan_clk`` cycle on every signal
pin) takes 16.719 mW against 17.252 mW.

The aims are met: mode B in service takes 10.67 mW, 14.5% of 1.2's 73.47 mW
(aim a third), and with the sign-off's workload mode A and mode B take 23.2
and 17.2 mW against 108.5 and 75.3 mW.

* Macros: a macro's clock pin now takes an edge only in a cycle that
  accesses it. In service the 24 macros take 3.51 mW, of which 3.10 mW is
  their leakage (0.129 mW each). The sign-off's workload keeps the store
  banks and the FIFO busier, so 9.40 mW remain in mode A.
* Flop clock pins: 63.4% of the flops sit behind gates that are shut in
  nearly every cycle. What remains (4.1 mW in service, mode A) is mostly the
  flops that load every cycle: the crossbar's slot registers (1.86 mW),
  the context pipeline (0.95 mW) and ingest's write stage (0.45 mW).
* Clock tree: the leaf nets behind shut gates stop, but the tree above the
  gates and the 491 gates' own clock pins run on every edge (5.9 mW in
  service). It is now the largest group.
* Data and leakage change little; the hold cells added are on paths that
  rarely toggle (8 uW in service).

Every gate is shut in at least 97.8% of its clock's cycles in service in
mode A (97.1% in mode B), and 99.8% on average (495 gates on the second
layout, the FIFO's read and write pointers the least shut). The least shut are the
FIFO's pointers and register-file clocks, which open for every decoder beat.
With the sign-off's workload the FIFO's read gates are shut in 69.8% of the
cycles and the average gate in 97.4%.

By unit in service, mode A (1.2 / 1.3 second layout, mW): ``u_store`` 59.99 /
2.70, ``u_fifo`` 11.80 / 0.58, ``u_lookup`` 11.01 / 0.86, clock buffers 8.88
/ 5.42, ``u_context`` 8.43 / 1.20, ``u_xbar`` 2.04 / 2.03, ``u_drain`` 1.49 /
0.46, ``u_ingest`` 1.29 / 0.53, ``u_regs`` 0.65 / 0.11. A store bank, map
page or profile macro takes 0.13 to 0.15 mW against 3.16 mW, and each
register file 0.21 mW against 5.8 to 6.2 mW.

Open
----

* Setup in mode_a at SS is met by 0.8 ps on the ``eq_frame[0]`` path above.
* The rows between the macros' grid halo and the row cut have no M5 strap
  over the macros' width; the slew round keeps clock cells out of them, and
  the grid or the row cut is to be changed from the floorplan.
* 357 port hold cells more than 1.2, the hold muxes' delay that the beat
  registers lost.
* The clock switch on the final netlist, 0.07 to 0.14 ps short (pending).
* The uninterrupted clean build of the 1.3 commit, ``make signoff`` with its
  record run, and ``make release``. The second layout is what such a build
  of commit b6597e3 runs, but it was built in parts as the flow changed
  (the stages from the trim on four times, the last in a second folder),
  and is not that build.
