Runs
====

One row a run that reached a stage worth recording. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the SDC's uncertainty; before the
clock tree the clocks are ideal, so hold is not judged. Timing rests on the
SRAMs' typical-only views and is an estimate until sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 12 8 10 8 12

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `first placement <first_placement.rst>`_
     - 2072b4a
     - global placement, trial tree
     - 0 (mode_a +30, mode_b +74 worst)
     - 0
     - not judged
     - 0
     - not routed
     - 7,865 placed, 7,009 at synthesis
   * - `first route <first_route.rst>`_
     - affee54
     - clock tree, global route, detailed route at 9 markers
     - mode_a +0.8 after global-route repair
     - 0
     - -4.4 at FF
     - 0
     - 9 (M4 spacing)
     - not measured
   * - `first sign-off <first_signoff.rst>`_
     - 966a1c6
     - GDS from the route without ECO, full sign-off
     - +31 (all modes and corners met)
     - 0
     - -21.5 at FF (shift), -16.3 (mode_a)
     - 0
     - 0 markers; drc pass
     - 8,147
   * - `final layout <final_layout.rst>`_
     - 2ab5d48
     - GDS after two ECO rounds, RTL of bb776fb
     - +52.6 (mode_a SS)
     - 0
     - -1.9 at FF (two shift outputs)
     - 0
     - 0 markers
     - not read yet
   * - `closure, clean checkout <closure.rst>`_
     - 752b1fe
     - GDS from a clean checkout after four ECO rounds, release sign-off
     - +34.1 (mode_a SS)
     - 0
     - -4.2 at FF (two shift inputs)
     - 0
     - 0 markers; drc pass
     - 8,193
   * - `release 1.1, clean build <release_1_1.rst>`_
     - 7be3c2f
     - GDS from a clean checkout after three ECO stages, record and release sign-off
     - +41.4 (mode_a SS)
     - 0
     - +3.0 at FF (all modes)
     - 0
     - 0 markers; drc pass
     - 8,193
   * - `release 1.2, incremental build <release_1_2.rst>`_
     - bc1b0d3
     - clock mux trim on the 1.1 clean build's routed database, fast round, GDS, record and release sign-off
     - +41.0 (mode_a SS)
     - 0
     - +3.0 at FF (all modes)
     - 0
     - 0 markers; drc pass
     - 8,193
   * - `release 1.2, clean build <release_1_2.rst>`_
     - 834b24a
     - GDS from a clean checkout with the clock mux trim, record and release sign-off, own checks
     - +41.0 (mode_a SS)
     - 0
     - +3.0 at FF (all modes)
     - 0
     - 0 markers; drc pass
     - 8,193
   * - `release 1.3, development layout <release_1_3.rst>`_
     - c2bc244
     - clock-gated RTL, gates at leaf level, GDS, sign-off without record, own checks
     - -13.2 (mode_a SS)
     - -14.6
     - -1.6 at FF (all modes)
     - 0
     - 0 markers; drc pass
     - 7,307
   * - `release 1.3, second development layout <release_1_3.rst>`_
     - 3402ac1 to b6597e3
     - chains by leaf, tree stage judged, trim table from the layout, slew and clock-cell round, GDS, sign-off without record (only record fails), own checks
     - +0.8 (mode_a SS)
     - 0
     - +1.3 at FF (mode_a, mode_b)
     - 0
     - 0 markers; drc pass
     - 7,226
   * - `port mends, clean build <port_mends.rst>`_
     - 76eab87 (flow), f91b8c1 (sign-off)
     - early plan stream, kept STATUS bits, reg_rst_n bound, early hand-off views; GDS from a clean checkout, record and release sign-off, own checks
     - +6.3 (mode_a SS)
     - 0
     - +1.8 at FF (mode_a, mode_b)
     - 0
     - 0 markers; drc pass
     - 7,273
   * - `profile write meeting a frame, clean build <write_latency.rst>`_
     - 75c7065
     - write waits for the stream's last profile read; GDS from a clean checkout after the fast round, record sign-off
     - -0.64 (mode_a SS, one endpoint)
     - -0.64
     - +0.4 at FF (all modes)
     - 0
     - 0 markers; drc pass
     - 7,301
   * - `profile write meeting a frame, setup round <write_latency.rst>`_
     - f2e6d4f
     - the same build from the fast round's database, setup round of threshold swaps, GDS, record and release sign-off, own checks
     - +19.4 (mode_a SS)
     - 0
     - +0.4 at FF (all modes)
     - 0
     - 0 markers; drc pass
     - 7,301

Records: `profile write meeting a frame <write_latency.rst>`_, `port mends <port_mends.rst>`_, `release 1.3 <release_1_3.rst>`_, `power of 1.2 <power_1_2.rst>`_, `release 1.2 <release_1_2.rst>`_, `release 1.1 <release_1_1.rst>`_, `shift view at 1.0 <shift_view.rst>`_, `closure <closure.rst>`_, `first synthesis <first_synthesis.rst>`_, `first placement
<first_placement.rst>`_, `mutants <mutants.rst>`_, `first route <first_route.rst>`_,
`first sign-off <first_signoff.rst>`_, `final layout <final_layout.rst>`_.
