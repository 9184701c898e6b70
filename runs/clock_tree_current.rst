Clock tree on the current RTL
=============================

The clock stage (``flow/cts.tcl``, as committed with *Clock tree and global route*) was run on the
placement of commit d1ebd8b (``build/pfr-c``). It ended with::

   delay cells at macro inputs: 2278
   [INFO RSZ-0032] Inserted 9009 hold buffers.
   cts ss: setup wns -139.4 tns -6199.4, hold wns 12.6 tns 0.0
   cts ff: setup wns 75.3 tns 0.0, hold wns 9.1 tns 0.0

The project's scripts on the stage's database, with placement parasitics and clock wires estimated
on M5, gave::

   clock_skew_ps 104.3 (ss 104.3, ff 71.6, limit 80)
   clock_insertion_ps 552.8 (u_parity.bank[2].u_bank.read_count[1]$_SDFFE_PP0P_/CLK at ss, limit 350)
   hold_buffer_area_pct 3.65 (11287 cells, 789.6 of 21649.8 um2, limit 10)
   slvt_cells_pct 8.5 (13163 of 155656 cells, limit 35)

.. list-table::
   :header-rows: 1

   * - figure
     - 031def8
     - d1ebd8b
     - limit
   * - skew at SS
     - 55.7 ps
     - 104.3 ps
     - 80 ps
   * - skew at FF
     - 29.6 ps
     - 71.6 ps
     - 80 ps
   * - insertion delay at SS
     - 464.8 ps
     - 552.8 ps
     - 350 ps
   * - hold buffers
     - 2.45%
     - 3.65%
     - 10%
   * - setup WNS at SS after the stage
     - -235.0 ps
     - -139.4 ps
     -
   * - hold WNS at FF after the stage
     - 9.6 ps
     - 9.1 ps
     -

Setup improved because the ``wr_stripe`` path is gone, and hold is met at both corners. Skew and
insertion got worse, and the latest register is now a counter in parity bank 2, clocked 553 ps after
the pin; the earlier tree's latest register was in the window, at 465 ps. The stage printed 130 delay
cells in its balancing against 42 on 031def8, and the branch arrivals it balanced to were 516 to
545 ps before any repair. Before timing repair the worst setup endpoint was the walker's clock gate
enable (``u_walker.u_clock_gate.u_icg/ENA``, -273.9 ps), a gating check whose enable comes from
registers clocked at the leaves. Why the bank counter lands so late was not diagnosed: the bank's
tree below its tap, the per-bank reset copy registers that commit c8899c7 added and the balancing
overshoot of *Clock insertion delay* are the first places to look. The trunk on M6 and M7 was not
yet in the flow for this run.
