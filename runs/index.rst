Runs
====

Each run that decided something has a record beside this table. Timing is
setup at SS (0.63 V, 100 C) with the scan flip-flops, the clock gates, 5%
derates, 28 ps of uncertainty and ideal clocks, as the flow reports it after
detailed placement. Hold, overflow and DRC are not measured before the clock
tree and routing, so those columns are empty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - ``LANES``
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 01
     - ``01d4082``
     - 2 and 1
     - synthesis
     -
     -
     -
     -
     -
     - 69,809 and 55,647
     -
   * - 02
     - ``89a75f0``
     - 2
     - detailed placement, core 367.2 um
     - -52.0
     - -496.5
     -
     -
     -
     - 76,108
     - 54.9%
   * - 03
     - ``89a75f0``
     - 1
     - detailed placement, core 367.2 um
     - +2.2
     - 0.0
     -
     -
     -
     - 60,291
     - 51.8%
   * - 04
     - ``89a75f0``
     - 1
     - detailed placement, core 346.8 um
     - -96.1
     - -459.5
     -
     -
     -
     - 60,603
     - 54.8%
   * - 05
     - ``bffac9c``
     - 1
     - detailed placement, core 346.8 um
     - -25.5
     - -28.7
     -
     -
     -
     - 62,751
     - 55.3%
   * - 06
     - ``1931b98``
     - 1
     - detailed placement, core 346.8 um
     - -9.4
     - -9.4
     -
     -
     -
     - 63,392
     - 55.4%

Cells after placement include the taps and the buffers that placement adds.
Records: ``01_cell_count.rst`` (run 01), ``02_placement.rst`` (runs 02 to
06) and ``03_bench_and_mutants.rst`` (the testbench and mutant runs of the
sign-off command).
