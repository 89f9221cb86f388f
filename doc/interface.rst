Goyang-CWR interface
====================

Goyang-CWR takes equalized OFDMA cells from the equalizer one symbol at a
time, stores a whole frame, and sends each minislot's data cells to the
decoder cluster in de-interleaved order, behind a descriptor beat that carries
the minislot's grant, bit count and codeword end. The minislot map arrives
ahead of each frame on the map bus, and the host sets the configuration
through a request/acknowledge register port.

This document states what is seen at the ports and registers. Sizes are given
for the built configuration, ``SYMBOL_SLOTS = 9``.

Terms
-----

cell
   One subcarrier of one symbol, 32 bits: I in bits 11:0, Q in bits 23:12
   (both two's complement) and the noise weight in bits 31:24.
block
   Eight adjacent subcarriers. Beat ``b`` of a symbol carries block ``b``,
   cell ``c`` of the block in bits ``32c+31:32c``.
frame
   ``K`` consecutive symbols, ``K`` from 6 to 8. Every symbol of a frame has
   the same number of blocks ``B``, from 1 to 238.
minislot
   One block over the ``K`` symbols of a frame, up to 64 cells.
page
   The map of one frame: one 32-bit entry per block.
grant
   A burst of minislots that belongs to one modem, numbered 0 to 63 within a
   frame. Grant numbers are reused between frames.

Ports
-----

All ports are synchronous to the clock given, sampled on its rising edge.
The core clock is ``clk_a`` in mode A and ``clk_b`` in mode B.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_a``
     - in
     - 1
     -
     - Core clock in mode A, 1.125 GHz.
   * - ``clk_b``
     - in
     - 1
     -
     - Core clock in mode B, 750 MHz.
   * - ``dec_clk``
     - in
     - 1
     -
     - Decoder port clock, 1.0 GHz.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only while ``test_mode`` is 1.
   * - ``clk_sel``
     - in
     - 1
     - async
     - Core clock select: 0 selects ``clk_a``, 1 selects ``clk_b``.
   * - ``clk_rst_n``
     - in
     - 1
     - async
     - Power-on reset of the clock mux, active low.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``dec_rst_n``
     - in
     - 1
     - async
     - Decoder port reset, active low.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``test_mode``
     - in
     - 1
     - async
     - Scan mode: every flip-flop runs on ``scan_clk``.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Scan chain inputs, one a chain.
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Scan chain outputs, one a chain.
   * - ``eq_valid``
     - in
     - 1
     - core
     - The equalizer presents a beat.
   * - ``eq_ready``
     - out
     - 1
     - core
     - The block takes the beat. A beat is transferred in a cycle with
       both ``eq_valid`` and ``eq_ready`` high.
   * - ``eq_data``
     - in
     - 256
     - core
     - Eight cells of one block, lowest subcarrier in bits 31:0.
   * - ``eq_sos``
     - in
     - 1
     - core
     - The beat is block 0 of a symbol.
   * - ``eq_eos``
     - in
     - 1
     - core
     - The beat is the last block of a symbol.
   * - ``eq_sof``
     - in
     - 1
     - core
     - The beat is block 0 of the first symbol of a frame.
   * - ``eq_frame``
     - in
     - 4
     - core
     - Frame number, read on a beat with ``eq_sof``.
   * - ``map_valid``
     - in
     - 1
     - core
     - The map source presents a beat.
   * - ``map_ready``
     - out
     - 1
     - core
     - The block takes the beat.
   * - ``map_data``
     - in
     - 64
     - core
     - Page header or two map entries.
   * - ``map_first``
     - in
     - 1
     - core
     - The beat is the header of a page.
   * - ``map_last``
     - in
     - 1
     - core
     - The beat is the last beat of a page.
   * - ``dec_valid``
     - out
     - 1
     - ``dec_clk``
     - The block presents a beat.
   * - ``dec_ready``
     - in
     - 1
     - ``dec_clk``
     - The decoder takes the beat.
   * - ``dec_data``
     - out
     - 128
     - ``dec_clk``
     - A descriptor or four cells.
   * - ``dec_restart``
     - out
     - 1
     - ``dec_clk``
     - High with the first beat after the output FIFO was emptied by a reset.
       That beat is always a descriptor.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register access request.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Register access acknowledge.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. The port budgets are those of the timing targets in the
specification's limits.

Equalizer port
--------------

A symbol is ``B`` beats, blocks 0 to ``B - 1`` in order. The first beat of a
symbol has ``eq_sos`` high and the last has ``eq_eos`` high (both on the same
beat when ``B`` is 1). The first beat of a frame also has ``eq_sof`` high and
carries the frame number on ``eq_frame``. ``eq_valid`` must stay high, with
the beat unchanged, until the beat is taken. The equalizer may leave any gap
between beats.

Ingest frames the stream by counting. ``B`` and ``K`` come from the frame's
page, so after ``eq_sof`` exactly ``K * B`` beats belong to the frame. A beat
whose ``eq_sos``, ``eq_eos`` or ``eq_sof`` disagrees with the count sets
``STATUS.eq_framing`` and is still stored as the count places it. While no
frame is open, beats without ``eq_sof`` are taken and dropped, and each such
run of beats sets ``STATUS.eq_framing`` once.

A beat with ``eq_sof`` that arrives while no frame is open is always
taken. Ingest then matches it against the
oldest loaded page, with ``eq_ready`` low until the match is resolved:

* no page is loaded: the beat waits until one is;
* the page's frame number equals ``eq_frame``: the frame is stored;
* the page is older (``eq_frame - page`` modulo 16 is 1 to 7): the page is
  discarded, ``STATUS.frame_dropped`` is set, and the beat is matched again
  against the next page;
* the frame is older (``eq_frame - page`` modulo 16 is 8 to 15): the frame's
  beats up to the next beat with ``eq_sof`` are taken and dropped without a
  framing check, and ``STATUS.frame_dropped`` is set.

``eq_ready`` is low while the core is in reset, while ``CTRL.enable`` is 0,
while a frame start is being matched, while the next symbol has no free
symbol slot or its map entry has not been fetched yet, and for one cycle while
the core loads a new copy of the configuration. A symbol needs a free slot at its first beat. Nine slots are
handed out in a ring, and a frame holds ``K`` of them until its last minislot
has been read by the drain. The second symbol of frame ``N + 1`` therefore
waits if the drain of frame ``N`` has not finished.

Map port
--------

A page is one header beat followed by ``ceil(B / 2)`` entry beats. The header
has ``map_first`` high; the last entry beat has ``map_last`` high.

.. list-table:: Page header
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``blocks``
     - ``B``, the blocks per symbol of the frame, 1 to 238
   * - 11:8
     - ``frame``
     - frame number, matched against ``eq_frame``
   * - 63:12
     -
     - reserved, write 0

Entry beat ``i`` carries the entry of block ``2i`` in bits 31:0 and of block
``2i + 1`` in bits 63:32. When ``B`` is odd the upper half of the last beat
is ignored.

.. list-table:: Map entry
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 5:0
     - ``grant``
     - grant number
   * - 9:6
     - ``profile``
     - profile, 0 to 15
   * - 11:10
     - ``pilots``
     - pilot pattern, 0 to 3 (registers ``PILOT``)
   * - 19:12
     - ``exclude``
     - excluded subcarriers of the block, bit ``c`` for cell ``c``, the same
       in every symbol
   * - 20
     - ``first``
     - first minislot of the grant's burst: a new codeword starts with its
       first bit
   * - 21
     - ``last``
     - last minislot of the grant's burst: the open codeword is closed after
       its last bit
   * - 31:22
     -
     - reserved, write 0

The page is complete when its ``map_last`` beat is taken. A page whose
``map_last`` does not fall on entry beat ``ceil(B / 2) - 1`` sets
``STATUS.map_framing``. The page is still completed at ``map_last``, and
entries that were not delivered are undefined. Beats that arrive while no page
is open and that lack ``map_first`` are taken and dropped, and set
``STATUS.map_framing`` once a run. A header inside an open page sets
``STATUS.map_framing`` and starts a new page in place of the open one. A
header whose ``blocks`` is 0 or above 238 sets ``STATUS.map_framing`` and is
dropped, and the beats that follow it up to the next header are a stray run,
which sets ``STATUS.map_framing`` again. Entry beats beyond ``ceil(B / 2)``
are written on into the page memory, which holds 256 entries and wraps, so
from the 129th entry beat they overwrite the page's first entries.

An entry beat fills two words of a single-port page memory, so ``map_ready``
falls for one cycle after each entry beat. The map bus therefore carries one
entry a cycle at most.

The block holds two pages. ``map_ready`` is low while both are in use, while
the core is in reset, while ``CTRL.enable`` is 0, and for one cycle while the
core loads a new copy of the configuration. A page is freed when its
frame's last beat has passed ingest and the frame's plan pass is done, or when
ingest discards it.

Each page takes a copy of the frame settings when its ``map_last`` beat is
taken: ``CTRL.k``, ``CWSIZE`` and ``PILOT0`` to ``PILOT7``. Ingest, the plan
pass and the drain use that copy for the whole frame, so a register write
during traffic changes only frames whose page completes after the write was
acknowledged.

Data cells and minislots
------------------------

In symbol ``k`` (0 to ``K - 1``) of a frame, cell ``c`` of block ``b`` is a
data cell unless bit ``c`` of the entry's ``exclude`` field or bit ``c`` of
byte ``k`` of the entry's pilot pattern is set. Ingest keeps only data cells.
The ``n(k)`` data cells of a block keep their subcarrier order and move to
the low positions ``0`` to ``n(k) - 1``.

A minislot's cells are sent in de-interleaved order, position major and
symbol minor::

    for j in 0 .. 7:
        for k in 0 .. K - 1:
            if j < n(k): send data cell j of symbol k

The minislot has ``cells = n(0) + ... + n(K - 1)`` data cells and
``bits = cells * m`` bits, where ``m`` is the bits per cell of the
minislot's profile:

``m = code(profile, b)``, the 4-bit code ``b mod 16`` (bits ``4(b mod 16)+3``
to ``4(b mod 16)``) of word ``16 * profile + b / 16`` of the profile table.
Codes 1 to 12 give that many bits per cell. Codes 0 and 13 to 15 mark the
minislot as unused.

A minislot is skipped, with no descriptor and no cells, when it has no data
cells or is unused. The map source must put ``first`` and ``last`` only on
minislots that carry data; a flag on a skipped minislot is lost.

Codewords
---------

Each grant has a context: ``r``, the bits still owed to its open codeword (1
to 16,200), and an open flag. Minislots update the contexts in block order,
frame after frame, with ``S`` the codeword size of the minislot's profile
(``CWSIZE``) and ``bits`` as above:

* ``first`` set, or the context is not open: ``r_in = S``. A minislot
  without ``first`` on a closed context also sets ``STATUS.no_first``.
* otherwise ``r_in = r``.
* if ``bits >= r_in``, a codeword ends in the minislot after its first
  ``r_in`` bits, and ``r = r_in + S - bits``. Otherwise ``r = r_in - bits``.
* ``last`` set: the context is closed after the minislot. Otherwise it is
  left open with the new ``r``.

A codeword that starts inside a minislot takes the size of that minislot's
profile. Because ``S`` is at least 1,120 and ``bits`` at most 768, a minislot
holds at most one codeword end besides the close that ``last`` makes. A core
reset closes every context.

Decoder port
------------

The decoder port sends the frames in order, and within a frame the minislots
that are not skipped in block order. Each minislot is one descriptor beat
followed by ``ceil(cells / 4)`` cell beats. Cell ``i`` of the minislot, in
de-interleaved order, is in beat ``i / 4`` at bits ``32(i mod 4)+31`` to
``32(i mod 4)``. Unused cell positions of the last beat are 0. A beat is
transferred in a cycle with both ``dec_valid`` and ``dec_ready`` high. Once
``dec_valid`` is high, it and ``dec_data`` hold until the beat is taken or a
reset empties the output FIFO (see "Resets").

.. list-table:: Descriptor beat
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``block``
     - block number ``b`` of the minislot
   * - 13:8
     - ``grant``
     - grant number
   * - 17:14
     - ``profile``
     - profile
   * - 21:18
     - ``bpc``
     - bits per cell ``m``, 1 to 12
   * - 28:22
     - ``cells``
     - data cells, 1 to 64
   * - 29
     - ``first``
     - a codeword starts with the minislot's first bit
   * - 30
     - ``last``
     - the open codeword is closed after the minislot's last bit
   * - 31
     - ``end``
     - a codeword ends inside the minislot
   * - 41:32
     - ``end_bits``
     - with ``end``: the codeword ends after this many of the minislot's
       bits (1 to 768); 0 without ``end``
   * - 55:42
     - ``owed``
     - ``r`` after the minislot, as the context rules give it, also with
       ``last``
   * - 57:56
     - ``size``
     - ``CWSIZE`` code of the minislot's profile
   * - 61:58
     - ``frame``
     - frame number
   * - 65:62
     - ``k``
     - symbols in the frame
   * - 127:66
     -
     - 0

``first`` is set on a minislot where ``r_in = S`` was taken, so a minislot
without the map's ``first`` on a closed context also shows ``first``.

Descriptor beats of a frame are sent only after the frame's last beat has
been taken at the equalizer port.

Latency and throughput
----------------------

With ``dec_ready`` high and the drain idle, the first cell beat of a frame is
on ``dec_data`` at most 16 core cycles after the core edge that takes the
frame's last beat, in mode A and in mode B, when the frame's page was complete
(its ``map_last`` beat taken) at least 12 core cycles before the edge that
takes the frame's first beat and no older page was then waiting for its
frame. Otherwise the first cell beat is on ``dec_data`` at most 17.6 core
cycles after that edge in mode A and at most 16 in mode B, and it is written
into the output FIFO at most 13 core cycles after it. The drain sends one
beat a core cycle when the decoder keeps up. A frame therefore takes at most
``1 + ceil(cells / 4)`` core cycles for each minislot that it sends and 1.5
for each skipped minislot between its first and last sent ones, plus one per
frame. A full frame (``K = 8``, ``B = 238``, every
cell a data cell) takes at most 4,180 core cycles from its first beat on
``dec_data`` to its last in mode B.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; they
must hold until ``reg_ack`` rises. The block completes the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The host then drops
``reg_req``, and the block drops ``reg_ack``. ``reg_rdata`` is 0 while
``reg_ack`` is low. ``reg_ack`` is low while the register port is in reset,
and it rises only at an edge where ``reg_req`` is high.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00000080
     - bit 0 ``enable``: the block takes equalizer and map beats. Bits 7:4
       ``k``: symbols per frame. A write of less than 6 stores 6 and a write
       of more than 8 stores 8.
   * - 0x01
     - ``CWSIZE``
     - RW
     - 0
     - bits ``2p+1:2p``: codeword size of profile ``p``. 0 is 16,200 bits,
       1 is 5,940 and 2 or 3 is 1,120.
   * - 0x02 to 0x09
     - ``PILOT0`` to ``PILOT7``
     - RW
     - 0
     - pilot pattern ``p`` is ``PILOT(2p)`` (byte ``k`` for symbol ``k``,
       0 to 3) and ``PILOT(2p+1)`` (byte ``k - 4`` for symbol ``k``, 4 to
       7). Bit ``c`` of a byte marks cell ``c`` of the block as a pilot.
   * - 0x0A
     - ``PROF_ADDR``
     - RW
     - 0
     - bits 7:0: profile table word for the next ``PROF_HI`` write
   * - 0x0B
     - ``PROF_LO``
     - RW
     - 0
     - bits 31:0 of the next profile table word
   * - 0x0C
     - ``PROF_HI``
     - RW
     - 0
     - A write stores ``{reg_wdata, PROF_LO}`` in profile table word
       ``PROF_ADDR``, then increments ``PROF_ADDR`` (wrapping at 256),
       also when the write is dropped. A read returns the last value
       written.
   * - 0x10
     - ``STATUS``
     - RC
     - 0
     - bit 0 ``eq_framing``, bit 1 ``map_framing``, bit 2 ``frame_dropped``,
       bit 3 ``no_first``, bit 8 ``core_reset`` (the core is in reset, not
       sticky), bit 9 ``profile_lost``. Bits 0 to 3 and 9 are sticky and
       clear when read.
   * - 0x11
     - ``FRAMES``
     - RO
     - 0
     - bits 15:0: frames whose last minislot has been read from the frame store since the core reset,
       a frame with no minislot sent included, wrapping
   * - 0x3F
     - ``ID``
     - RO
     - 0x43575231
     - block identifier
   * - others
     -
     - RO
     - 0
     - reads return 0, writes are acknowledged and ignored

Bits that no field names read as 0 and ignore writes, and writes to
``STATUS``, ``FRAMES`` and ``ID`` are acknowledged and ignored. The profile
table (16 profiles of 16 words) has no reset and cannot be read.

Register accesses and the core
------------------------------

``CTRL``, ``CWSIZE`` and the ``PILOT`` registers are held in the register
domain and copied to the core. A write to one of them is acknowledged after
the core holds the new value. A ``STATUS`` or ``FRAMES`` read is acknowledged
after the core has returned the value. The sticky bits that a ``STATUS`` read
returns are cleared once ``reg_ack`` has been high with them at a rising edge
of ``reg_clk``, so each event is reported by exactly one read. A read that
``reg_rst_n`` ends before then leaves them set, and the next read returns
them. A host that drops ``reg_req`` with ``reg_rst_n`` must therefore take a
``reg_ack`` that it sees at the next edge as a completed read.

A profile table write is applied between the table reads of two frames'
plans, as soon as the plan in progress has read the words of its last block.
Each frame is planned with the table as it stood before a write or after it,
never with a mix, and a frame whose page was loaded before the write can be
planned with either. The write is acknowledged once applied.

While the core is in reset, accesses complete in the register domain alone:
writes to ``CTRL``, ``CWSIZE`` and ``PILOT`` update the register domain's
copy, a ``PROF_HI`` write is dropped and sets ``STATUS.profile_lost``, and
``STATUS`` and ``FRAMES`` read as 0 except ``STATUS.core_reset``. A
``PROF_HI`` write whose access a core reset cuts also sets
``STATUS.profile_lost``, whether or not it reached the table. When the
core leaves reset it takes a full copy of the configuration before it raises
``eq_ready`` or ``map_ready``.

Resets
------

Each reset port but ``clk_rst_n`` is active low, and its assertion and its
release both act on the rising edge of the domain's clock, through a two-flop synchronizer, so every
flip-flop behind it and the ready or valid output that it gates change on the
same edge. Every clock must run while a reset is low, except that ``clk_a``
and ``clk_b`` may also be held low while ``clk_rst_n`` is low.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum low
     - effect
   * - ``clk_rst_n``
     - 40 ns
     - Stops the core clock and puts the core in reset at once, so
       ``eq_ready`` and ``map_ready`` are low from power-on. A fall while the
       core clock runs can cut the high phase in progress into one runt
       pulse of a few tens of picoseconds, so ``core_rst_n`` must have been low for at
       least 40 ns before ``clk_rst_n`` falls, except at power-on, where the
       two fall together. When ``clk_rst_n`` rises the core clock starts on
       the fifth or sixth rising edge of the selected clock.
       ``core_rst_n`` must be low while ``clk_rst_n`` is low and for at
       least 51 cycles of ``clk_a`` (45.33 ns) or 36 cycles of ``clk_b``
       (48.00 ns) after it rises, by the selected clock.
   * - ``core_rst_n``
     - 40 ns
     - Clears ingest, the pages, the contexts, the frame store's slot ring,
       the plan pass, the drain and the output FIFO on both sides. Every
       frame not yet sent in full on ``dec_data`` is lost. The register
       domain keeps its configuration. The decoder port sends nothing until
       both the core and the decoder port are out of reset.
   * - ``dec_rst_n``
     - 40 ns
     - Clears the FIFO's read side and, through the core, its write side. The
       drain keeps running and its beats are dropped until both sides are
       out of reset and the next descriptor beat is due. The minislots in
       the FIFO and those drained meanwhile are lost; later minislots of the
       same frame are sent.
   * - ``reg_rst_n``
     - 40 ns
     - Returns every register held in the register domain to its reset
       value and ends any access. The core takes the reset values as one
       configuration write and keeps its last complete copy until then. A
       profile write that is still waiting in the core is applied first, so
       the copy can wait for the plan in progress to read its last table
       words.
       ``STATUS`` bits 0 to 3 and ``FRAMES`` are kept in the core and are
       cleared only by a core reset.

The minimum is one figure for all four resets. It covers the two-flop
synchronizer of the slowest clock that a reset must reach, ``reg_clk`` at
10 ns, with one period for phase and one of margin. The core sees no clock
edge while ``clk_rst_n`` is low, so at power-on ``core_rst_n`` must outlast
``clk_rst_n`` by six cycles of the selected clock for the mux to start, plus
its own 40 ns in cycles of that clock (45 of ``clk_a`` or 30 of ``clk_b``).
Apart from the rule for ``clk_rst_n`` above, the resets may be asserted and
released in any order and at any time. After ``core_rst_n`` or ``dec_rst_n`` the first beat on
``dec_data`` has ``dec_restart`` high, and the decoder must drop any minislot
that it has not received in full.

After a core reset, ingest drops equalizer beats until one with ``eq_sof``,
and the page loader drops map beats until one with ``map_first``. Frames and
pages are then paired by their frame numbers as above, so the frames whose
page or beats were cut by the reset are dropped and the first complete pair
is handled normally.

Clock select and modes
----------------------

After each move ``clk_sel`` must stay put for at least 8 cycles of ``clk_b``
(10.67 ns). That is the time for the select stages of both legs to settle
and for the new leg's first pulse, plus one cycle of margin. The core clock
then stops for at most three cycles of each clock while the mux changes legs.
No pulse at the mux output is shorter than half a ``clk_a`` period, even when
``clk_sel`` moves back sooner. Traffic should be paused while ``clk_sel``
moves, because port timing follows the selected clock.

Both ``clk_a`` and ``clk_b`` must run from a move of ``clk_sel`` until the
new leg has started, except in the recovery below. A switch away from a
stopped source never completes. With ``clk_a`` stopped low and ``clk_sel``
moved to 1, for example, leg A's select stages stay on, leg B waits for them,
and the core clock stays low. A
switch to a stopped source leaves the core clock stopped in the same way. A
core clock lost with its source is recovered by setting ``clk_sel`` to the
other source and then applying ``core_rst_n`` and ``clk_rst_n`` as in the
reset table. The stopped leg stays held by its own reset synchronizer, and the
core clock starts from the selected source on the fifth or sixth rising edge
after ``clk_rst_n`` rises.

The clock sources must keep these levels, because each core leg holds its
enable in a latch that is open only while its clock is low:

* ``scan_clk`` is held low while ``test_mode`` is 0, and ``test_mode`` moves
  only while ``scan_clk`` is low.
* A clock is stopped only while it is low.
* ``clk_a`` and ``clk_b`` run or are held low while ``clk_rst_n`` is low.

A source parked high does not block the scan clock, because the rise of
``test_mode`` clears both core legs with ``scan_clk`` low. In function the
leg of a source parked high keeps its enable until the source
falls, and so does the core clock's high level. With ``clk_a`` selected and
parked high, the core sees this:

* A move of ``clk_sel`` to 1 never completes. Leg A's select stages stay on,
  leg B waits for them, and the core clock stays high.
* ``core_rst_n`` and then ``clk_rst_n`` clear leg A's select stages, but its
  latch keeps the enable and the core clock stays high. After ``clk_rst_n``
  rises, leg B starts on its fifth rising edge, yet the core clock stays high
  and the core sees no edge, so it stays in reset whatever ``core_rst_n``
  does.
* When ``clk_a`` falls, leg A's enable clears and the core clock follows
  ``clk_b`` from that moment. If ``clk_b`` is low then, the first low phase
  runs from the fall of ``clk_a`` to the next rise of ``clk_b`` and can be
  any length up to half a ``clk_b`` period. If ``core_rst_n`` was already
  released, the core leaves reset two edges later.

To recover, ``core_rst_n`` is held low while the parked source is brought
low, and ``clk_rst_n`` is then applied as for a lost clock.

In scan mode (``test_mode`` 1) every flip-flop runs on ``scan_clk``, the
domain resets are taken straight from their ports, and ``clk_sel``, ``core_rst_n``,
``dec_rst_n``, ``reg_rst_n`` and ``clk_rst_n`` must be held at 1. A core reset
is required after ``test_mode`` falls.
