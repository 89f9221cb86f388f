First synthesis
===============

Run at commit 0defa76 with ``make synth`` (ORFS, hierarchical, LVT first then
RVT and SLVT, no adder map, ``-noabc``, ``DFFHQx4`` kept out). The RTL was also
synthesized with ``SYMBOL_SLOTS`` set to 7 and 8 in a scratch copy, with the
same settings, to choose the value.

Cells by unit at ``SYMBOL_SLOTS = 9`` (from ``synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - read crossbar
     - 17,512
   * - frame store (18 macros)
     - 9,935
   * - plan pass
     - 7,561
   * - grant lookup
     - 5,842
   * - drain and lanes
     - 5,075
   * - ingest
     - 4,643
   * - register port
     - 4,324
   * - output FIFO
     - 491
   * - clock mux
     - 16

.. list-table:: Effect of the slot count
   :header-rows: 1

   * - ``SYMBOL_SLOTS``
     - cells
     - cell area (um2)
   * - 7
     - 51,147
     - 6,337
   * - 8
     - 53,998
     - 6,658
   * - 9
     - 57,104
     - 7,009

Seven slots come nearest 50,000 cells but cap frames at six symbols, so we
keep nine, which carries frames of eight symbols. SLVT is 28% of the cells
at synthesis.

A problem found on the way
--------------------------

The mutant check first failed before drawing any mutant::

    error run: with no mutant on, run test=workload,seed=1 of cwr_tb does not
    pass on the RTL as Yosys reads it: ... descriptor differs from the model:
    cells 48/64

Every run that used pilot patterns failed on the Yosys reading, and
``small`` showed ``PILOT7 read 0x00000000, expected 0xff080808``. The register
port wrote and read its pilot words through a computed part-select,
``pilots[32 * (reg_addr - 6'h02) +: 32]``, which Verilator simulated as meant
and Yosys did not. Synthesis reads the RTL the same way, so the netlist would
have carried the fault. An explicit address compare per word fixed it
(commit 0defa76). The bench then passed on both readings, and the mutant check
caught 28 of 30 mutants over all modules and 18 of 20 in control logic.
