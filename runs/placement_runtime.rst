Placement run time
==================

The placement stage of the flow as first written ran global placement twice, the second time
timing-driven and routability-driven at a target density of 0.7. On the first full RTL (commit
f369643, 177,689 instances) it was stopped after 38 minutes, still inside global placement
(``build/pfr/3_place_td_stopped.log``).

The log shows where the time went. The timing-driven pass repaired the netlist once at 63% overflow,
and the routability mode then restarted from its snapshot 17 times without reaching its congestion
target::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0687
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.

Each timing-driven pass also buffered the unbuffered netlist from scratch (15,517 buffers in the
first), mostly as chains on the nets with thousands of loads (see *Wide nets at placement*).

Routability mode was dropped, because the congestion that it chased is judged at global routing
instead, and the target density was lowered to 0.65 so that the control region is less tightly
packed. The stage was split in two: ``flow/global_place.tcl`` writes ``3_1_global.odb`` after both
global placements and the scan stitching, and ``flow/place.tcl`` repairs and legalizes from it, so
that a change to repair no longer reruns global placement.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - global placement settings
     - global placement time
   * - before
     - commit f369643, 177,689 instances
     - timing- and routability-driven, density 0.7
     - over 38 min, not finished
   * - after
     - commit 031def8, 142,666 instances
     - timing-driven, density 0.65
     - 19 min (both passes and the scan stitching)

The two runs differ in netlist as well, so the time is not a like-for-like comparison. Congestion
was checked afterwards by global routing of the clock tree database (see *Clock tree and global
route*).
