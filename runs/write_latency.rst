Profile write meeting a frame
=============================

A frame of ``K x 1`` beats still went over the latency bound when a
``PROF_HI`` write reached the core as its first beat was taken, although its
page had been loaded well ahead. The mend is in the RTL of grant lookup, and
the design was laid out anew from an empty ``build/``.

Cause
-----

Grant lookup streams the oldest loaded page ahead of its frame, and the plan
pass holds those early records ahead of the context read until ingest
accepts the page. A pending profile write flushed the early records at once,
was applied, and the page streamed again. When the write met the frame, the
page's plan started again at the frame's match, and the stream and the plan
pass need about 13 cycles to the first plan queue entry while six beats are
written in about seven. On the issue's input (K 6, B 1, the ``PROF_HI``
request about 21 ns ahead of the first beat) the first cell beat was on
``dec_data`` 22.0 core cycles after the last beat in mode A and 21.1 in
mode B.

Mend
----

A write now waits only until the stream in progress has read the profile
word of its page's last block, whether the page is accepted or streamed
ahead. A flag is set when that block's record leaves the entry stage, where
the profile table is read, and the write goes in from the next cycle. The
records already streamed keep the words that they read, so the frame is
planned with the table as it stood before the write, and the next page reads
the new table. The page is not streamed again, so the frame's plan is as
early as without a write.

The hold can stop an early page before its last profile read only when its
records fill the four held plan stages and the four-entry minislot FIFO,
which takes more than eight blocks. A write then still flushes the page,
since it must not wait for a frame that may not come, unless ingest accepts
the page in that cycle. That frame has at least 54 beats, longer than the new
stream and plan. The context unit exports its hold for this test. In scratch
runs of 32 request times each (K 6, mode A), pages of 5 to 8 blocks were
never flushed, and pages of 9, 10 and 16 blocks were flushed in 14 of 32
trials, all within 12 cycles.

Test
----

``frame_b`` gains 96 trials. In each, the frame's page is loaded at least
200 ns ahead, a ``PROF_HI`` write of the word that the table already holds
follows ``PROF_ADDR`` and ``PROF_LO``, and the frame's first beat comes a gap
of core cycles after the ``PROF_LO`` write is done (a new wait kind of the
bench), so the ``PROF_HI`` request rises from about 53 ns before to 10 ns
after that beat. The run fails any frame above 16 cycles. On the design
before the mend it fails::

    BENCH FAIL at 30263.554 ns: latency: frame index 87 (frame 8, mode A, K 6, B 1): the first cell beat is on dec_data 21.95 core cycles after the edge that took the frame's last equalizer beat, more than 16

Worst frame of each group, in core cycles on ``dec_data`` as the bench prints
them, before (the same trials with the bound check off) and after the mend:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16

   * - mode
     - K
     - B
     - trials
     - before (over 16)
     - after
   * - A
     - 6
     - 1
     - 31
     - 22 (4)
     - 13
   * - A
     - 6
     - 3
     - 5
     - 12
     - 12
   * - A
     - 6
     - 9
     - 5
     - 12
     - 12
   * - A
     - 8
     - 1
     - 12
     - 18 (2)
     - 12
   * - A
     - 8
     - 2
     - 5
     - 11
     - 12
   * - B
     - 6
     - 1
     - 23
     - 21 (3)
     - 12
   * - B
     - 6
     - 5
     - 5
     - 11
     - 11
   * - B
     - 7
     - 1
     - 10
     - 19 (3)
     - 11

The mend let a cut profile write in ``reset_reg`` complete before the
rewrite, and a mutant survived; ``runs/mutants.rst`` gives the test change.

A discarded page puts the next page's plan at the frame's match too, since
only the head page streams early. A scratch run of seven discards (K 6, B 1
and 2, both modes) gave at most 16 cycles in mode A (by the bench's bound,
not above it) and 15 in mode B, before and after the mend; it stays at the
bound, as does a page that completes as its frame arrives.
