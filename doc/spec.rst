Goyang-CWR specification
========================

Goyang-CWR is the upstream minislot-to-codeword reassembler of one 96 MHz
channel of the remote-PHY node. It takes equalized cells one symbol at a time,
keeps a whole frame of ``K`` symbols (``K`` from 6 to 8), and hands each
minislot's data cells to the decoder cluster in de-interleaved order, behind a
descriptor beat that marks any codeword end with its bit offset. The block is
one flat level on ASAP7 (top module ``cwr``) of about 50,000 cells and 24 SRAM
macros. Its core runs at 1.125 GHz in mode A and at 750 MHz in mode B, behind
a glitch-free clock mux, and scan shift is the third mode.

The ports, beat formats, registers and the outcome of each reset at the ports
are given in the interface specification. Sizes below are for the built
configuration, ``SYMBOL_SLOTS = 9``, unless stated.

Data flow
---------

::

    eq_ --> ingest --> frame store --> read xbar --> drain --> FIFO --> dec_
              ^                                        ^
              |                                        |
    map_ --> grant lookup --> plan pass --> plan queue +
              ^
    reg_ --> registers

A symbol arrives as up to 238 beats, one block of eight cells a beat. Ingest
takes each beat with its block's map entry, drops the pilot and excluded
cells, moves the data cells to the low positions and writes the beat into the
symbol's slot of the frame store, at word = block. The store hands out its
slots in a ring, one per symbol.

The map of a frame (a page) is loaded ahead of the frame into one of two page
macros. When a page's last beat is taken, the page also takes a copy of the
frame settings (``CTRL.k``, ``CWSIZE`` and the pilot patterns). Ingest, the
plan pass and the drain use that copy for the whole frame, and a register write
during traffic takes effect only from a later page.

The plan pass walks the oldest loaded page ahead of its frame. It works out
each minislot's data cells and bits, and holds the page's first records ahead
of the context read until ingest has matched the page to its frame's first
beat. It then updates each grant's codeword context and puts the result into
an eight-entry plan queue. When the page was complete at least 12 core
cycles before the frame's first beat is taken, and no older page was waiting
for its frame, the first entry is in the queue five cycles after that beat,
before a frame of six beats is written, so the drain waits for the frame and
not for the plan. A profile table write that arrives with the frame does not
change this, since the write does not make a page of up to eight blocks
stream again. A page that completes later, or that becomes the oldest only
when ingest discards an older page at the frame's first beat, delays the
frame's first cell beat by up to three core cycles against a page planned
ahead, or four when a profile table write holds back the page's stream. Such a frame has its first cell
beat on ``dec_data`` up to 17.6 core cycles after its last beat in mode A and
16.0 in mode B (see "Latency to the decoder port").

When the frame's last beat has been written, the drain takes the queue entries
in block order. For each minislot it reads the block from all ``K`` slots at
once, and four lanes pick the cells in de-interleaved order through a
two-stage read crossbar. The packer writes one descriptor beat and then four
cells a beat into the output FIFO, which crosses to ``dec_clk``.

One frame drains while the next one fills. A frame holds its ``K`` slots until
its drain is done, and the second symbol of frame N + 1 takes a slot that the
drain of frame N releases. If that drain is late, ingest holds ``eq_ready``
low.

Units and pipeline
------------------

Each unit is one module in a file of the same name. SRAMs, clock gates and
synchronizers sit behind wrappers (``cwr_sram_store``, ``cwr_sram_map``,
``cwr_sram_profile``, ``cwr_regfile``, ``cwr_clock_gate``,
``cwr_scan_clock_gate``, ``cwr_sync``, ``cwr_reset_sync``,
``cwr_reset_release``), and kit cells appear only inside the clock wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - job
     - clock
   * - ``cwr_ingest``
     - Framing, frame and page pairing, compaction, slot ring, store write
     - core
   * - ``cwr_grant_lookup``
     - Page loading and state, map entries for ingest, minislot stream for
       the plan pass, profile table
     - core
   * - ``cwr_context``
     - Plan pass, grant contexts, plan queue
     - core
   * - ``cwr_frame_store``
     - ``SYMBOL_SLOTS`` slots of two 256x128 banks, bank output registers
     - core
   * - ``cwr_read_xbar``
     - Read crossbar from every bank to the four lanes
     - core
   * - ``cwr_drain``, four ``cwr_drain_lane``
     - Beat schedule, de-interleaving, packing, FIFO writes, slot release
     - core
   * - ``cwr_out_fifo``
     - Two-clock FIFO of 64 beats of 128 bits
     - core, ``dec_clk``
   * - ``cwr_regs``
     - Register port, configuration copy to the core, status and counters
     - ``reg_clk``, core
   * - ``cwr_clock_mux``, ``cwr_test_clock_mux``
     - Core clock mux, test muxes of ``dec_clk`` and ``reg_clk``
     -

The cycle budget of each unit is below. Cycles are core cycles unless stated,
and the latency derivation under "Sizes and margins" adds them up.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - unit
     - stages
     - budget
   * - ingest
     - input register, compaction into the west write register, store write
     - write edge 2 cycles after the beat is taken
   * - grant lookup
     - request, page read, output register (entries); page read, profile
       read, record (stream)
     - entry 2 cycles after a granted request, four stream records in six
       cycles
   * - plan pass
     - counts and bits, context read, loop, queue write
     - one minislot a cycle
   * - frame store
     - read request, macro read, bank output register
     - bank registers loaded 2 cycles after the request
   * - read crossbar
     - per-slot select, per-lane merge
     - 2 cycles
   * - drain
     - lane select, packer, FIFO write
     - first cell beat written 7 cycles after the frame is written
   * - output FIFO
     - pointer synchronizer, register file read
     - at most 4 ``dec_clk`` cycles

Ingest
~~~~~~

Ingest registers the beat at the port together with its block and symbol
counts. In the next cycle it builds the data-cell mask of the block (the
entry's ``exclude`` field or'ed with byte ``k`` of the selected pilot pattern),
compacts the data cells to the low positions and loads the result into the
write register at the west edge of the store field. The store write follows
one cycle later. The 256-bit write bus fans out from that register to the
nine slots, and bank 0 of a slot takes cells 0 to 3 while bank 1 takes cells 4
to 7. Ingest reports a frame as written (``frame_written``) in the cycle after
the write edge of its last beat at the latest.

Map entries are prefetched from grant lookup, one per beat. The page macro
serves ingest and the plan pass with one read a cycle, with priority to the
plan pass. When ingest loses a read to it and the prefetch falls behind,
``eq_ready`` is low for a cycle. A slot is allocated at the first beat of each
symbol, and the drain returns ``K`` slots at the end of each frame.

Grant lookup
~~~~~~~~~~~~

The loader writes a page's entries into the free page macro. Because a map
beat carries two entries and a page macro takes one write a cycle, the map
port takes at most one entry beat every two cycles. This is ample, because a
page is loaded a whole frame ahead. The page is complete at its ``map_last``
beat, and the settings copy is made in that cycle.

The two pages form a ring in load order. The oldest page not yet accepted is
offered to ingest, which accepts it with the slot of the frame's first symbol
or discards it. A page is freed when its frame's last beat has passed ingest
and the plan pass has taken the page's end record, or at once when ingest
discards it.

For each page in load order, after the previous page's end record has been
taken, lookup streams one record per block to the plan pass and then an end
record. An accepted page goes first, and otherwise the oldest page streams
before ingest accepts it. Lookup takes a new record only while the records in
its pipeline and its four-entry FIFO number fewer than four, so it streams
four records in six cycles. A block's record holds its entry, its profile code
(nibble ``block[3:0]`` of profile table word ``{profile, block[7:4]}``), the
64-bit pilot mask of its pattern, the codeword size code of its profile and
the frame's base slot, which a record streamed ahead of the match takes in the
plan pass. A profile table write from the register port is applied only
while no stream has a profile read left, to avoid planning a frame with a mix
of old and new words. It waits until the page in the stream has read the word
of its last block, which can last until that page's frame has drained, since
the plan pass takes records only while the plan queue has room. The records keep the words that they read, so the
page's frame is planned with the table as it stood before the write, and the
next page reads the new table. This holds for a page streamed ahead of its
frame as well. The hold stops such a page before its last profile read only
when its records fill the four held stages and the minislot FIFO, which
takes more than eight blocks, and its frame then has at least 54 beats. Such
a page does not hold a write back: unless ingest accepts the page in that
cycle, the write flushes the page's records from lookup and the plan pass, is
applied, and the page streams again with the new table. A discard flushes an
early page's records in the same way.

Plan pass and the context loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ahead of the loop, the plan pass counts the data cells of each symbol
``n(k)`` for ``k`` below ``K``, sums them, and takes the bits per cell from
the profile code. Minislots without data cells, or with an unused code (0, 13
to 15), are dropped there, and each queue entry carries cells. A later stage
forms the minislot's bits ``b`` and the constants ``S - b`` and ``S - 1 - b``,
where ``S`` is the codeword size of the profile. The grant's context is read
from the 64x64 register file two cycles ahead of the loop, so the read data is
registered before the bypass select.

A context holds an open flag and the offset ``o`` of the open codeword's last
bit from the next minislot's first bit (14 bits). The offset is ``r - 1``,
where ``r`` is the number of bits still owed. The 64 open flags are
flip-flops, cleared by the core reset. The loop is::

    restart = first or not open
    borrow  = (o - b < 0)
    o'      = restart ? S - 1 - b
            : borrow  ? o + (S - b)
            :           o - b

Keeping ``r - 1`` makes the borrow of the one subtraction the codeword end
flag (``b >= r``), and ``r_in = o + 1`` (or ``S`` on a restart) is the end
offset (``end_bits``). On a restart no codeword can end, because ``b`` is at
most 768 and ``S`` at least 1,120. The constants do not depend on the
context, so the loop is the bypass select, one 14-bit subtraction and one
addition side by side, and the result select. The register file read misses
the last two updates, and a bypass from the loop's output and the stage after
it supplies them.

We keep the bits owed rather than a running count because a count of up to
16,199 plus a minislot of up to 768 bits needs 15 bits and would wrap in 14.
The loop must close in one cycle because consecutive minislots of one grant
depend on each other through ``r``, and a whole frame can belong to one grant.
The plan pass rate is then one minislot per loop length. The drain can take an
entry every two cycles (a one-cell minislot is a descriptor and one cell beat),
and each dropped minislot costs the plan pass one and a half cycles of the
stream without an entry. A two-cycle loop would starve the drain on such
frames.

Plan queue
~~~~~~~~~~

The plan queue holds eight entries (``plan_t``). The plan pass takes a record
from lookup only while the queue has room for everything already in flight,
so no stage from the context read on stalls. A record of a page that ingest
has not accepted yet waits in the stage that issues the context read, with
the three stages behind it. It goes on in the cycle after the page is accepted
and takes the frame's base slot there. A flush drops the page's records from
those four stages and returns their credits. The refill path, from a pop back
through the lookup stream and the plan pass to a new entry, is about seven
cycles. At the drain's fastest rate of one entry every two cycles, four
entries cover that path, and the other four hide a run of about five dropped
minislots. The end
record of a frame passes through the queue as an entry with ``frame_end``
set.

Frame store and read crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is single-ported, and a cycle serves either ingest's write or the
drain's read. The two never meet on one bank, because ingest writes only the
current symbol's slot and the drain reads only slots of a frame that is
completely written.

The drain reads a minislot once. The read addresses word = block in the
frame's ``K`` slots (a slot mask), and the bank output registers load in the
next cycle and hold until the next read. The hold matters because a minislot's
cells are picked from these registers over up to 16 cycles.

The crossbar has two register stages:

* Stage 1 is a 33-bit register (a cell and a valid bit) per slot and lane,
  placed in the channel beside the slot's banks. It loads the lane's cell
  from the slot's two bank registers, or zero when the lane addresses
  another slot.
* Stage 2 is one register per lane at the east side, loaded with the OR of
  the nine stage-1 registers.

No path crosses the macro field in one cycle without a register in a channel.

Drain
~~~~~

The drain takes a frame's entries once ingest reports the frame written. For
each minislot it issues the store read, writes the descriptor beat, and then
writes ``ceil(cells / 4)`` cell beats, one a cycle. Lane ``l`` handles cell
indices ``4t + l``. It maps an index to its symbol ``k`` and position ``j`` in
de-interleaved order from the counts ``n(k)``, and reads cell ``j`` of slot
``(base + k) mod SYMBOL_SLOTS``. Unused positions of the last beat are zero.

Minislots follow back to back. The next minislot's read is issued so that its
bank registers load right after the current minislot's last select, and its
descriptor fills the one cycle between the two minislots' cell beats. A
minislot therefore costs ``1 + ceil(cells / 4)`` cycles. The descriptor is
taken with the entry, starts the store read and travels to the packer in step
with the cell beats, and it enters the FIFO in the cycle before the
minislot's first cell beat.

The drain issues a minislot only when the FIFO has room for all its beats and
those already in flight. No stage behind the issue point can then stall. At a
``frame_end`` entry, after the frame's last read, it returns the frame's
``K`` slots to ingest and counts the frame for ``FRAMES``.

Output FIFO
~~~~~~~~~~~

The FIFO holds 64 beats of 128 bits in two 64x64 register files (``u_low``
with bits 63:0, ``u_high`` with bits 127:64). The pointers are kept in Gray
code and cross through two-flop synchronizers. The read side is show-ahead,
so ``dec_data`` comes straight from the register files' read data, and the
next word is read in the cycle the current one is taken. ``dec_valid`` comes
from a flip-flop.

At full rate the FIFO needs room for the drain's beats in flight (about seven)
and the pointer round trip (about three cycles each way), about 14 beats. The
register file's 64 entries leave ample room.

Register port
~~~~~~~~~~~~~

``cwr_regs`` holds the registers in the ``reg_clk`` domain and a copy of the
configuration in the core. Accesses that reach the core (configuration
writes, profile table writes, ``STATUS`` and ``FRAMES`` reads) cross by a
four-phase request and acknowledge, each direction through ``cwr_sync``, with
the data held by the sender while the request is high. After a core reset the
core takes a full copy of the configuration before ingest or the map port
raise their ready.

The core keeps the sticky bits that a ``STATUS`` read returned and returns
them again with every later read until the register side confirms, by one
more transfer after ``reg_ack`` was high with them, that the host took them.
The flag that calls for the confirmation is cleared only by that transfer or
a core reset, so it outlives a register reset, and no ``STATUS`` read starts
while it is set. The access that follows a ``STATUS`` read therefore waits for
the confirmation, about 50 ns.

Memories
--------

All macros are the kit's ASAP7 fake memories, with their pins on the west
edge. Each has a typical view only, with read data 218 ps after the clock and
50 ps setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 16 14

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
   * - frame store, two banks a slot
     - ``fakeram_256x128``
     - 18
     - 16.72 x 84
     - 25,280.64
   * - map pages
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42
     - 702.24
   * - profile table (16 profiles x 16 words of sixteen 4-bit codes)
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
     - 702.24
   * - grant contexts
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28
     - 234.08
   * - output FIFO
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28
     - 468.16
   * - total
     -
     - 24
     -
     - 27,387.36

A slot holds 238 blocks of eight 32-bit cells, two 128-bit words a block. A
page holds 238 entries of 32 bits. The kit's model of the register file has
the wrong ports, and the project writes models with the pins of the LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - clock
     - period
     - source
     - drives
   * - ``clk_a``
     - 0.88888 ns
     - node PLL
     - core in mode A
   * - ``clk_b``
     - 1.33333 ns
     - node PLL
     - core in mode B
   * - ``dec_clk``
     - 1.0 ns
     - decoder cluster
     - FIFO read side
   * - ``reg_clk``
     - 10 ns
     - host
     - register port
   * - ``scan_clk``
     - 10 ns
     - tester
     - every flip-flop in shift

All five clocks are asynchronous to one another. There are no generated or
virtual clocks, and the constraints name each clock as its port.

Clock mux
~~~~~~~~~

``cwr_clock_mux`` has three legs, for ``clk_a``, ``clk_b`` and ``scan_clk``.
Every source passes two inverting SLVT stages on its way to the core tree: a
NAND2 of the clock and its leg's enable, and one NAND3 (``u_merge``) that
takes the three inverted gated clocks. Nothing else is on the path from a
clock port to the core tree.

* The ``clk_a`` and ``clk_b`` legs (``cwr_clock_gate``) hold their enable in
  a latch that is transparent while the leg's select clock is low. The
  enable thus moves only between pulses, and each pulse at the output is a
  whole high phase of one source. With 50% duty sources the shortest is half
  a ``clk_a`` period.
* Each leg has a select clock (``select_clk_a``, ``select_clk_b``) from a
  small test mux (``cwr_test_clock_mux``) off the main clock path. It is the
  source, about 21 ps later at SS, in function and ``scan_clk`` in shift. It
  clocks the leg's latch, select flops and reset synchronizer, so in shift
  the whole mux runs on ``scan_clk`` and no latch is left without a clock in
  any mode. The NAND2 takes the source itself. The select flops move the
  enable on the same late clock, so it still reaches the latch after the
  latch has closed.
* The scan leg (``cwr_scan_clock_gate``) is a NAND2 driven by ``test_mode``
  directly, without a latch, because a latch cannot clear while its clock is
  parked high.
* The ``clk_a`` and ``clk_b`` legs are enabled by select flops, two stages
  that synchronize ``clk_sel`` on the leg's select clock (0 selects
  ``clk_a``).
* The legs are cross-coupled. Each stage of a leg turns on only while both
  select stages of the other leg are seen off, so one leg is off before the
  other starts, even when ``clk_sel`` moves back during a switch.
* ``test_mode`` opens the scan leg and forces the latch inputs of the other
  two to 0. The select clocks turn to ``scan_clk`` at the same moment, so
  both latches open while ``scan_clk`` is low and clear, even with a source
  parked high.
* ``clk_rst_n`` clears a two-flop reset synchronizer (``cwr_reset_release``)
  on each leg's select clock, and each synchronizer clears its leg's select
  flops at once. The raw reset reaches only these synchronizers.
* ``clk_a`` takes the merge's pin A, whose rise and fall are the closest
  pair, because only the ``clk_a`` path sets the shortest pulse.

``scan_clk`` is a leg of the glitch-free mux rather than a test mux ahead of
it. A test mux in series would put a third cell on the functional clock path
and break the insertion budget. As a leg, it costs the functional path
nothing. ``dec_clk`` and ``reg_clk`` each pass one test mux
(``cwr_test_clock_mux``) at the port.

When ``clk_rst_n`` rises, the selected leg needs these rising edges of its
own clock before the core clock starts:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 1
     - first stage of the leg's reset synchronizer set
   * - 2
     - reset synchronizer released
   * - 3
     - first select stage on
   * - 4
     - second select stage on, and the latch takes the enable in the low
       phase that follows
   * - 5
     - first rising edge of the core clock

The first stage of the reset synchronizer can miss its recovery time, so the
core clock starts on the fifth or sixth rising edge after the release. We
take six periods as the mux's start-up time, 5.33 ns with ``clk_a`` and
8.00 ns with ``clk_b``.

After a move of ``clk_sel``, the old leg's first stage turns off on the first
or second edge of its clock (one edge may fall inside the move's setup
window) and its second stage on the next, within three cycles of the old
clock. The new leg's first stage then sees both stages off on the first or
second edge of its clock, and its second stage turns on at the next, within
three cycles of the new clock. The select stages of both legs have settled
within three cycles of each clock, at most six cycles of ``clk_b``, the slower
one (8.0 ns), and the new leg's first pulse follows one cycle later. With one
cycle of margin, ``clk_sel`` must stay put for at least 8 cycles of ``clk_b``
(10.67 ns) after every move, which lets each switch finish before the next
begins. A move back within that time still cannot turn both legs on.

``clk_rst_n`` clears the select flops at once, at any phase of the running
leg. When it falls between about 30 ps before and 29 ps after a rising edge
of the source at SS (the latch's delay and hold time, plus the 21 ps by which
the select clock trails the source), the latch is still open as the NAND2
passes the edge, and the core tree gets a runt pulse. The design review gives
0.6 to 38 ps for the runt before the latches moved to the select clocks
(section "Clock mux as built"). No change to the mux removes this window,
because the clear must act at once to hold both legs off while a source may
be stopped. The runt is made harmless by order instead, and the interface
specification requires the core to be in reset before ``clk_rst_n`` falls.

Clock levels
~~~~~~~~~~~~

A latch-held enable changes only while its latch clock is low, and a select
flop moves only on a rising edge of its clock. The interface specification
states the levels that the sources must keep for this (section "Clock select
and modes") and what the core sees when they do not. The mechanisms are
these:

* A switch needs both sources to run. A stopped old source leaves its select
  stages on and the new leg waits for them, and a stopped new source never
  sets its own stages. Either way the core clock stays stopped.
* ``clk_rst_n`` brings the core clock back when a source has stopped low,
  once ``clk_sel`` selects the running source, because the stopped leg's
  reset synchronizer then holds its select flops
  off and the other leg starts alone.
* In function a source parked high keeps its latch closed, so its enable and
  the high level at the merge output stay until the source falls.
  ``clk_rst_n`` clears the leg's select flops but not its latch.

The clock switch is simulated with 200 switches each way at random phase,
with traffic paused. The simulation checks every pulse at the mux output
against the pulse rule of the interface specification, and checks that no
cell is lost or repeated. It also moves ``clk_sel`` back at random times
within the hold time and checks that the two legs are never on together. The
mux bench further switches away from ``clk_a`` stopped low and recovers with
``clk_rst_n``, and asserts ``clk_rst_n`` at random phase and just after rising
edges of the running source, each time after ``core_rst_n``. It accepts a
runt only while the core is in reset, but at zero delay the runt does not
occur, so that check is not exercised on the RTL. The parked-clock run parks
``clk_a`` high in function and passes only when the core sees what the
interface specification states.

Clock tree
~~~~~~~~~~

One tree behind the mux serves both sources. The mux is placed at its root at
the north centre, the two legs are the same cells, and the tree is built of
SLVT ``BUFx12f`` buffers with its wires on M5 and above. The SRAM clock pins
are taken off the tree while it is built, and each then gets a buffer of its
own, driven from the parent of the leaf buffer nearest to it, so that the
macros' pin load does not make them the latest sinks. Insertion delay must be at most 350 ps from either source, mux
included, and skew at most 80 ps in each domain. A trial tree on the first
placement confirms both before the RTL is frozen.

Resets
------

There is one reset port per domain, each active low. Both edges of every reset
are synchronous. Each port passes a two-flop synchronizer
(``cwr_reset_sync``) in its domain, and the synchronized reset drives the
synchronous reset of the logic behind it. The same synchronized reset gates
that domain's ready or valid output (``eq_ready`` and ``map_ready`` in the
core, ``reg_ack``, ``dec_valid``), and the output changes on the same edge
as the logic behind it. A ready or valid therefore moves only just after a
clock edge, within its port budget, and never inside the far side's setup
window. No transfer is taken by logic in reset, and none is cut halfway. The
only asynchronous reset is ``clk_rst_n``, which clears the clock mux's two leg
reset synchronizers (and through them the select flops) and sets both stages
of the core reset synchronizer. In test mode the
domain reset synchronizers are bypassed from the ports. The mux's leg reset
synchronizers are not, since the legs are off in test mode.

.. list-table::
   :header-rows: 1
   :widths: 13 29 20 38

   * - reset
     - clears
     - carried to
     - the other domains see
   * - ``core_rst_n``
     - ingest, page state and loader, context open flags, plan pass and
       queue, drain, slot ring, FIFO write side, status events and
       ``FRAMES``
     - ``dec_clk`` and ``reg_clk``, each through a further synchronizer of
       the port
     - The decoder port empties the FIFO and keeps ``dec_valid`` low until
       both sides are out of reset. The register port completes accesses
       alone while the core is in reset.
   * - ``dec_rst_n``
     - FIFO read side, ``dec_valid``
     - core (FIFO write side)
     - The core keeps running. The drain's beats are dropped from the flush
       until both sides are out of reset and the next descriptor is due.
   * - ``reg_rst_n``
     - all registers, the access in progress
     - core, whose synchronizer ends the core side of the access in progress
     - The core keeps its frames, pages and contexts, and takes the reset
       configuration as a normal write afterwards. ``CTRL.enable`` is then 0,
       so ``eq_ready`` and ``map_ready`` stay low until the host enables the
       block again, while stored frames still drain. A ``PROF_HI`` write cut
       by the reset is applied whole or not at all.
   * - ``clk_rst_n``
     - the leg reset synchronizers of the clock mux and through them the
       select flops (asynchronously), and sets the core reset synchronizer
     - none
     - The core clock stops, and the core is held in reset until the clock
       restarts and ``core_rst_n`` has been released through the
       synchronizer. ``dec_clk`` and ``reg_clk`` logic keeps running.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay low for at least 40 ns. A reset must pass the two-flop
synchronizer of the slowest clock it reaches, which is ``reg_clk`` at 10 ns
(the register domain synchronizes ``reg_rst_n`` and the ``core_rst_n``
port). Two stages take two periods, the phase
of the release against the clock adds at most one more, and we add one period
of margin::

    t_min = (2 + 1 + 1) x 10 ns = 40 ns

``dec_rst_n`` reaches only ``dec_clk`` and the core, and ``clk_rst_n`` acts
asynchronously, but all four share the one figure. A reset only has to be
seen by every synchronizer it feeds, and the handshakes it starts may finish
after its release. The FIFO's flush (below) crosses three times, twice into
the core and once into ``dec_clk``, about 11 ns in mode B. The register port
abandons a transfer when it sees the core in reset, and the core ignores a
request that was already up when its reset ended.

The core reset synchronizer needs the core clock to release the reset. At
power-on the core flops start from any value while the core clock is still
stopped, and a ready built from them could accept a beat before any reset had
acted (the gate-level bench from random starts showed this). Both stages of
the core synchronizer are therefore set asynchronously by ``clk_rst_n``, so
``eq_ready`` and ``map_ready`` are low from power-on.

The core sees no clock edge while ``clk_rst_n`` is asserted, so the time that
``core_rst_n`` spends low before ``clk_rst_n`` rises does not count towards its
own minimum. ``core_rst_n`` must be asserted while ``clk_rst_n`` is, and it
must stay asserted after ``clk_rst_n`` rises for the mux's start-up time (six
cycles, see "Clock mux") plus its own 40 ns, counted in cycles of the selected
clock:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - selected clock
     - start-up
     - own minimum
     - ``core_rst_n`` after ``clk_rst_n``
   * - ``clk_a``
     - 6 cycles
     - 45 cycles
     - 51 cycles, 45.33 ns
   * - ``clk_b``
     - 6 cycles
     - 30 cycles
     - 36 cycles, 48.00 ns

The core then takes its reset on at least 45 edges of ``clk_a`` or 30 of
``clk_b``, plus the two of its synchronizer. The register domain and the
FIFO's read side also synchronize the ``core_rst_n`` port on their clocks,
and they see the core reset while the core clock is still stopped.
``clk_rst_n`` is meant for power-on, where all four resets are asserted
together and ``clk_rst_n`` is released first, and for the recovery of a core
clock lost with its source.

Output FIFO across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both pointers of the FIFO are cleared by one flush, a handshake across the
two clocks in which neither pointer moves while the other side still compares
against it:

#. The read side stops when it sees its own reset, the core reset (from the
   port) or the write side's stop flag. It holds ``dec_valid`` low and
   signals that it has stopped.
#. The write side raises its stop flag when it sees the core reset or the
   read side stopped. From then on it drops the drain's beats and reports
   all 64 entries as free, and the drain keeps running.
#. Once it sees the stop flag and the core reset has ended, the read side
   clears its pointer and signals that it is cleared.
#. The write side then clears its pointer, and it drops its stop flag when
   neither reset is seen any longer. The read side resumes when it sees the
   flag low.

After the flush, the write side keeps dropping beats until the drain writes
the next descriptor, and the stream restarts at a minislot boundary. The read
side raises ``dec_restart`` with the first beat after its flush, which is
always a descriptor. The minislots that were in the FIFO or drained during the
flush are lost, and the decoder drops any minislot it has not received in
full.

Frames and pages after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, ingest drops equalizer beats until one with ``eq_sof``,
and the loader drops map beats until one with ``map_first``. Pages and frames
are then paired by frame number (the page header's ``frame`` field and
``eq_frame``), and ingest discards the older of a pair that does not match.
The frame and page cut by the reset are dropped, and the next complete pair is
handled normally. An older frame is dropped up to the next beat with
``eq_sof`` rather than by a count, because its own page is gone and the newer
page's ``B`` and ``K`` need not fit it.

Modes
-----

Each mode has a constraint set, and all three are closed on one routed
database at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF,
0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - mode
     - held by case analysis
     - clocks defined
     - notes
   * - ``mode_a``
     - ``test_mode`` 0, ``scan_en`` 0, the ``clk_b`` leg's enable off
     - ``clk_a``, ``clk_b``, ``dec_clk``, ``reg_clk``
     - Core ports are timed against ``clk_a``. ``clk_b`` still clocks its
       leg's select flops.
   * - ``mode_b``
     - ``test_mode`` 0, ``scan_en`` 0, the ``clk_a`` leg's enable off
     - ``clk_a``, ``clk_b``, ``dec_clk``, ``reg_clk``
     - Core ports are timed against ``clk_b``.
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``clk_sel`` and all reset ports at 1
     - ``scan_clk``
     - Every flip-flop runs on ``scan_clk``.

The leg's enable is an inner pin of the mux. It is held by case analysis
because its value comes from a select flop, and no port value can hold it.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Derates are
5% on cells and nets, early and late, and 10% on the macros, which have a
typical view only.

Port budgets count from the mean clock arrival at the port registers, and the
minimum input and output delay is 0. Mode B keeps mode A's fractions of the
core period.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - ports
     - clock
     - mode A
     - mode B
     - shift
     - fraction
   * - ``eq_`` inputs
     - core
     - 356 ps
     - 534 ps
     - 4.0 ns
     - 40%
   * - ``eq_ready``
     - core
     - 400 ps
     - 600 ps
     - 4.0 ns
     - 45%
   * - ``map_``
     - core
     - 480 ps
     - 720 ps
     - 4.0 ns
     - 54%
   * - ``dec_``
     - ``dec_clk``
     - 500 ps
     - 500 ps
     - 4.0 ns
     - 50%
   * - ``reg_``
     - ``reg_clk``
     - 4.5 ns
     - 4.5 ns
     - 4.0 ns
     - 45%

In shift all ports are timed against ``scan_clk`` at 40% of its period. In
the functional modes the scan ports are timed at 40% of their chain's clock,
and clocks, resets, ``clk_sel`` and ``test_mode`` are asynchronous. A core
reset is required after ``test_mode`` falls, because the legs can cut a pulse
while ``test_mode`` moves.

Shift carries one timing exception inside ``scan_clk``. Register-to-register
paths that end on an ``SDFH`` D pin or on an SRAM input have no hold check in
shift. The kit's ``SDFH`` gives its D pin a hold check with no condition, yet
its Liberty next state is the inverse of SI whenever SE is high, and
``scan_en`` is held high throughout shift, so D is never captured there. The
SRAMs are written with whatever the chains hold, so their contents are
undefined after shift whatever the hold margin at their inputs. Without the
exception, shift would time the paths between the register, decoder and core
trees, which are asynchronous in the functional modes, and hold repair put
5,286 buffers on them. SI paths and port paths keep their hold checks. The
scan flush simulation shifts every chain with D ignored.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of about 3:2, sized so that macros and cells fill 48%
of it at the floorplan. With the macro area ``A_m`` = 27,387 um2 and the cell
area of the first synthesis ``A_c`` (with the tap cells), the core's area,
width and height are::

    A_core = (A_m + A_c) / 0.48
    W      = sqrt(1.5 x A_core)
    H      = sqrt(A_core / 1.5)

We plan for ``A_c`` of about 5,500 to 7,000 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``A_c`` (um2)
     - ``A_core`` (um2)
     - W x H (um)
   * - 5,500
     - 68,515
     - 320.6 x 213.7
   * - 7,000
     - 71,640
     - 327.8 x 218.5

The floorplan script applies this rule to the cell area of the first
synthesis. With ``A_c`` = 7,009 um2 the core is 328.482 x 218.160 um and the
die 337.122 x 226.800 um, at 48.0% utilization. The height is at
least 208 um, 168 um for the store field and 40 um above it for the north
band, and is rounded up to whole multiples of 2.16 um (eight rows) so that
macros flush with the north and south edges both have their pins on track.
The width must hold the field (below) and the west and east strips. The die
adds 4.32 um (16 rows) on each side for the ring and the pins.

Macro placement
~~~~~~~~~~~~~~~

All macros have their pins on the west edge, and each is oriented so that its
pins face into the core.

* The store field lies flush with the south edge, in two rows of nine banks
  (168 um of the height). Bank 0 of slot ``s`` is in the north row and bank
  1 in the south row, both in column ``s`` from the west.
* Columns are mirrored in pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7), and one
  vertical channel of 16 um serves the pins of the four macros of a pair.
  The pairs abut. Column 8 is mirrored too, and its pins face the crossbar's
  stage 2 in the east strip. The field is 4 x (2 x 16.72 + 16) + 16.72 =
  214.5 um wide.
* The channels hold the bank output registers, the crossbar's stage 1, the
  write bus fan-out and the macros' input hold buffers.
* The two map pages are flush in the north-west corner. Page 0 is mirrored,
  so the pins of both face one channel between them, with grant lookup
  beside them.
* The profile macro and the context register file are flush in the north-east
  corner, with the plan pass beside them.
* The two FIFO register files are flush on the east edge, ``u_low`` below
  and ``u_high`` above, with the ``dec_`` pins in the band between them.
* The clock mux is at the north centre next to the clock pins, with the
  register block in the north band.

The west strip holds ingest beside the ``eq_`` pins, with the write register
at the field's west edge. The east strip holds the crossbar's stage 2, the
drain lanes, the packer and the FIFO write side, and the ``dec_clk`` logic is
at the east edge. Macros sit on the manufacturing grid with their pins on
the M4 tracks, flush with the core edge where they touch it. The rows stop
1.08 um short of every macro, and a keep-out of 2.16 um along each pin edge
keeps pin access free.

Pins
~~~~

The equalizer pins are on the west edge, the decoder pins on the east edge,
and the map bus, register port, clocks, resets, select, test and scan pins on
the north edge. No pin is on the south edge. The pin order is given in the
integration notes.

Routing layers
~~~~~~~~~~~~~~

Signals and supplies use M1 to M7. The east-west buses over the store field
run on M6, and M7 carries the clock trunk and the top straps of the grid. A
third of M7's tracks is reserved for the other channels' buses over the block.
These are specific tracks: one band of 59 tracks (3.776 um) in each 10.8 um
pitch of our M7 straps, centred in the gap between two strap pairs and
running across the full height of the block. The power grid stage places an
M7 obstruction over each band, so neither our straps nor detailed routing
can use them. The hand-off abstract leaves them open, and the integration
notes list them. The die is 337.122 um wide, which gives 5,267 M7 tracks at a
64 nm pitch. The 30 bands reserve 1,770 of them, or 33.6%.

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails through vertical M5 and horizontal M6
straps to vertical M7 straps, which carry the block's supply pins, with a ring
on M6 and M7 in the core margin. Over the macros, M5 straps at a 2.7 um pitch
connect down to the macros' M4 supply pins. The M7 strap pairs repeat every
10.8 um and take about a tenth of the M7 tracks, inside our two thirds. The
supply enters on the M7 pins, where the chip's grid lands on the block.

The static drop must stay within 3% of the supply on each rail (21 mV at the
typical 0.70 V). It is judged with 4 mW per store bank and 2 mW per other
macro, added to the cells' power from the workload run:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - load
     - count
     - power
     - current at 0.70 V
   * - store banks
     - 18
     - 72 mW
     - 103 mA
   * - other macros
     - 6
     - 12 mW
     - 17 mA
   * - macros in all
     - 24
     - 84 mW
     - 120 mA

Most of the current is drawn in the store field (about 214 x 168 um). The
straps are densest there, and the drop is set by the short path from the M7
straps down to the bank pins. The macro powers are assumed figures, so the
drop is an estimate.

Sizes and margins
-----------------

Cells are mapped to LVT first, then to RVT where slack allows and to SLVT
where it is needed, with SLVT at most 35% of the cells. The clock path and the
context loop may use SLVT. After routing, a last setup round swaps the cells
of any path within 5 ps of setup at SS to their SLVT twins, which have the
same footprint, where the hold slack through the cell at FF is at least
15 ps.

Latency to the decoder port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency runs from the core edge that takes a frame's last beat to its
first cell beat on ``dec_data``, with ``dec_ready`` high and the drain idle.
The two tables below assume that the first plan queue entry is there when
the frame is written. On the core side the worst case is a frame whose first
minislot needs the block that was written last:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - core edge
     - stage
   * - 0
     - last beat taken into ingest's input register
   * - 1
     - compaction into the west write register
   * - 2
     - store write of the last block, frame written
   * - 3
     - drain's read request
   * - 4
     - macro read
   * - 5
     - bank output register
   * - 6
     - crossbar stage 1
   * - 7
     - crossbar stage 2
   * - 8
     - lane and packer register
   * - 9
     - FIFO write of the first cell beat

The crossing takes at most four ``dec_clk`` cycles: one for the phase, two for
the synchronizer on the Gray write pointer, and one for the register file read
that puts the beat on ``dec_data``. The descriptor enters the FIFO one cycle
ahead of the cell beat. In mode A the decoder takes a beat every 1.0 ns
against a core cycle of 0.89 ns, and the cell beat can wait up to 0.11 ns
behind the descriptor. In mode B the core cycle is the longer one and the
descriptor costs nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - mode A
     - mode B
   * - core side, 9 cycles
     - 8.0 ns
     - 12.0 ns
   * - crossing, 4 ``dec_clk`` cycles
     - 4.0 ns
     - 4.0 ns
   * - behind the descriptor
     - 0.1 ns
     - 0
   * - total
     - 12.1 ns, 13.6 cycles
     - 16.0 ns, 12.0 cycles
   * - limit
     - 16 cycles
     - 16 cycles
   * - margin
     - 2.4 cycles
     - 4.0 cycles

The plan queue entry is there in time when the page is planned ahead. Lookup
can stream a page three core cycles after the edge that takes its
``map_last`` beat, and the first record reaches the stage ahead of the context
read nine cycles after the stream starts. It must be there at the edge after
the one that takes the frame's first beat, when ingest's acceptance shows, for
the entry to be in the queue five cycles after the first beat (at the last
beat of a frame of six beats, two cycles before the frame is written). That
takes the ``map_last`` beat at least 11 core cycles before the first beat. A
profile table write applied in the cycle in which the page could start
streaming holds the stream back one cycle, so the condition is 12 core cycles.
It also needs the page to be the oldest not yet accepted by then, with the
previous page's stream done, which the idle drain ensures.

When the page completes later, the first beat waits for it in ingest's input
register. Ingest's acceptance shows nine core cycles after the edge that
takes the ``map_last`` beat, once its first entry read, which loses one cycle
to the stream, has come back. The first record reaches the stage ahead of the
context read 12 cycles after that edge, three cycles after the acceptance
shows, and the first cell beat is written into the FIFO three cycles later
than in the stage table. A profile table write applied in the cycle in which
the page could stream adds one cycle. The acceptance is then one cycle earlier, but
ingest's second entry read loses a cycle to the stream instead, so the frame's
last beat comes no earlier. A page that becomes the oldest when ingest
discards an older page at the frame's first beat behaves in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part, page planned late, without / with a profile write
     - mode A
     - mode B
   * - core side, 12 / 13 cycles
     - 10.7 / 11.6 ns
     - 16.0 / 17.3 ns
   * - crossing, 4 ``dec_clk`` cycles
     - 4.0 ns
     - 4.0 ns
   * - behind the descriptor
     - 0.1 ns
     - 0
   * - total
     - 14.8 / 15.7 ns, 16.6 / 17.6 cycles
     - 20.0 / 21.3 ns, 15.0 / 16.0 cycles
   * - limit
     - 16 cycles
     - 16 cycles
   * - margin
     - -0.6 / -1.6 cycles
     - 1.0 / 0 cycles

Such a frame meets the 16-cycle bound on ``dec_data`` in mode B and can miss
it by up to 1.6 core cycles in mode A. The first cell beat is in the FIFO at
most 13 core cycles after the last beat in both modes, three cycles inside
the requirement's 16.

The testbench prints each latency it measures as ``FIGURE latency_cycles N``.
The ``frame_b`` run also sends short frames (``K`` = 6 to 8, ``B`` = 1 to 16)
in both modes, each held until the drain is idle, and fails any frame above
16 cycles. Among them are frames of one to nine blocks whose page is loaded
ahead and whose first beat meets a ``PROF_HI`` write, with the write's
request rising from about 53 ns before to 10 ns after that beat. The bench sees only the ports, so the write into the FIFO, which
comes earlier, is bounded with it.

Drain of a full frame
~~~~~~~~~~~~~~~~~~~~~

A full frame has ``K = 8``, ``B = 238`` and no pilot or excluded cell, so
each minislot has 64 cells, which is 16 cell beats and one descriptor beat.
In mode B the decoder takes a beat a nanosecond and the core writes one every
1.33 ns. The core then sets the pace at one beat a cycle::

    238 minislots x (1 + 16) beats = 4,046 cycles

The goal is 4,180 cycles (3,800 cell beats plus 10%), which leaves 134 cycles.
The plan queue and the FIFO keep the drain from stalling, as derived above.
The mode B frame run prints ``FIGURE frame_drain_cycles N``, in core cycles
from the frame's first beat on ``dec_data`` to its last.

The drain must also finish within one symbol, before the next frame's second
symbol needs a slot. A symbol lasts at least 20 us at 50 kHz spacing, and a
full frame drains in 5.4 us in mode B (4,046 x 1.333 ns) and in about 4.0 us
in mode A, where the decoder's 1 ns beat sets the pace.

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - delay
   * - NAND2 of the selected leg and NAND3 merge, SLVT
     - about 90 ps
   * - tree from the merge to the farthest sink, about 370 um away
     - at most 240 ps
   * - total
     - 330 ps, 347 ps with the 5% late derate
   * - limit
     - 350 ps

The farthest sinks are the south corners of the strips, about 160 + 214 um of
wire from the mux at the north centre. Because the two legs are the same cells,
the skew from either source is that of the tree, at most 80 ps.

Context loop
~~~~~~~~~~~~

The loop runs from the offset register through the bypass, the carry chain
and the result select back to the offset register. At SS in LVT, mode A:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - ps
   * - clock to output of the offset register
     - 92
   * - bypass select
     - 65
   * - 14-bit carry chain, ``o - b`` and its borrow
     - 375
   * - result select (restart, borrow)
     - 130
   * - cells in all, about 680 with wire
     - 662
   * - with the 5% late derate
     - about 714
   * - period less setup uncertainty and setup (888.9 - 26.7 - 25)
     - 837
   * - margin
     - about 123

The loop is placed next to the context register file, and its path is the
first one reported in placed timing at SS.

Other paths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - estimate
     - available
   * - store write and read fan-out at SS
     - at most 440 ps
     - 837 ps
   * - crossbar stage 2, across the field
     - about 500 ps
     - 837 ps
   * - FIFO read to ``dec_data`` (1,000 - 500 - 30)
     - about 330 ps
     - 470 ps

The east end of the field carries the most east-west wires on M6: the four
lanes' 33 bits from each of the nine slots (1,188), the 256-bit write bus and
about 30 store control lines, about 1,474 wires. The field's 168 um give 2,625
M6 tracks at 64 nm pitch, of which the buses take about 56% before the M6
straps.

Scan
----

There are eight chains, each within one clock domain, of at most 2,000
flip-flops. Chain lengths within a domain differ by at most one flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chains (``scan_in`` and ``scan_out`` bits)
     - domain
     - count
   * - 0 to 5
     - core
     - 6
   * - 6
     - ``dec_clk``
     - 1
   * - 7
     - ``reg_clk``
     - 1

Flip-flops are swapped for ``SDFH`` scan cells by an OpenDB script after the
floorplan, and the chains are stitched by location after global placement,
because ``scan_replace`` fails on ASAP7. The kit's flip-flops and ``SDFH``
both have only a ``QN`` output. The swap is one for one, and each stage of a
chain inverts. A chain of odd length delivers its input inverted at
``scan_out``. No chain ends on a synchronizer's first stage, to keep the
scan-out wire and the port load off a node that can be metastable. The clock
mux's select flops and leg reset synchronizers and the core reset
synchronizer have an asynchronous reset or set and are left out of the chains.
The scan shift simulation flushes every chain, entering and leaving shift as
the modes above require.

Area and SYMBOL_SLOTS
---------------------

``SYMBOL_SLOTS`` (7 to 9) sets the store's size and is the area lever. A frame
of ``K`` symbols needs ``K + 1`` slots so that the next frame can start, so
``K`` is capped at ``SYMBOL_SLOTS - 1`` (6 with 7 slots). Each slot costs two
banks (2,808.96 um2), two bank output registers of 128 bits, four stage-1
registers with their selects, and its share of the write fan-out.

The first synthesis was run at each value, with the flow's own settings:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``SYMBOL_SLOTS``
     - ``K`` at most
     - cells
     - flip-flops
     - cell area (um2)
   * - 7
     - 6
     - 51,147
     - 8,503
     - 6,337
   * - 8
     - 7
     - 53,998
     - 8,884
     - 6,658
   * - 9
     - 8
     - 57,104
     - 9,285
     - 7,009

Seven slots come nearest 50,000 cells, but they cap frames at six symbols,
and the requirements carry frames of up to eight symbols. We keep
``SYMBOL_SLOTS = 9``. A slot costs about 2,950 cells, mostly crossbar selects
and bank output registers, so the 57,104 cells are 14% over the planned
50,000 and well inside the ceiling of the specification's limits. No logic is
added or removed to reach a count.
