Clock tree and global route
===========================

The clock stage (``flow/cts.tcl``) was run on the placed database of *Wide nets at placement*. The
tree builder found these local trees below the designed trunk and taps::

   [INFO CTS-0010]  Clock net "clk_control_2_free" has 4797 sinks.
   [INFO CTS-0010]  Clock net "u_window.gated_clk" has 1312 sinks.
   [INFO CTS-0010]  Clock net "u_parity.bank\[0\].u_bank.gated_clk" has 768 sinks.

Three things in the stage were changed on this design.

* Each tap's macro leaf buffer was placed at the first macro clock pin it met. The four macros of a
  bank sit in two tiers, so the other tier's pins were reached across the gap, and at SS the north
  tier's macros were clocked 377 to 393 ps against 421 to 462 ps at the registers (skew 85.1 ps).
  The leaf now stands at the centre of its pins and is a ``BUFx12f``.
* Balancing timed the whole design after every delay cell, about a minute a cell. It now adds the
  cells that each branch's gap calls for at about 25 ps a cell and times the tree once a pass.
* The delay cells at macro inputs are chosen from one timing pass and then inserted, and setup repair
  after the tree is limited to the worst 5% of endpoints, so that the stage ends in 45 minutes.

The clock figures below are from the project's own scripts on the clock tree database, with
placement parasitics and clock wires estimated on M5, not from extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - leaf at one pin (ps)
     - leaf at the centre (ps)
     - limit (ps)
   * - skew at SS
     - 85.1
     - 55.7
     - 80
   * - skew at FF
     - 64.0
     - 29.6
     - 80
   * - insertion delay at SS
     - 462.4
     - 464.8
     - 350

The first column is a trial on a placement before repair and legalization. The second is the stage
itself, which ended with::

   delay cells at macro inputs: 2060
   [INFO RSZ-0032] Inserted 5332 hold buffers.
   cts ss: setup wns -235.0 tns -14431.2, hold wns 25.3 tns 0.0
   cts ff: setup wns 21.6 tns 0.0, hold wns 9.6 tns 0.0

Hold buffers are 2.45% of cell area (7,392 cells, 508.8 of 20,785.2 um2) and SLVT cells 10.1% of
cells. Insertion delay misses the limit by this estimate. At SS the latest register sees 176 ps to
the central driver through the trunk's three buffers, 118 ps through the branch and 143 ps below the
tap, against the plan's 115, 125 and 95 ps. The trunk was meant to be routed on M6 and M7 at double width,
but the global route put it on M4 and M5 at single width (see *Clock insertion delay*).

Setup at SS fell from -104.0 ps after placement to -235.0 ps. The worst path runs from
``wr_stripe[1]`` to ``wr_ready[3]``, and hold repair put three buffers (about 90 ps) on that input,
since the input's minimum delay of 0 ps counts from the mean clock arrival at the port registers and
its other, short paths needed hold delay. Hold repair with ``-allow_setup_violations`` thus traded
setup on the shared input net. The RTL since commit c8899c7 no longer derives ``wr_ready`` from the
pins.

Global routing of this database (``flow/route.tcl``, adjustments 0.5 on M2, 0.35 on M3 and 0.2
above) starts with a total overflow of 1,706, 96% of it in the bank region around the gap between
the parity tiers (bank 0 and 1 channels and bank 3's channel), mostly on M3 and M4. A separate
global route without rip-up showed::

   M3             1605646        701428           43.69%             0 / 10 / 645
   M4             1498559        521381           34.79%             5 /  0 / 737
   Total          8830667       2433174           27.55%            11 / 16 / 1706

The stage's own global route removed it in its extra iterations and ended without overflow::

   Total          8830667       2440104           27.63%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:21
   global route ss: setup wns -227.5 tns -40436.5, hold wns 5.7
   global route ff: setup wns 34.7 tns 0.0, hold wns -8.9

With parasitics estimated from this global route (``estimate_parasitics -global_routing``), a
separate session read the clock arrivals at every register and macro clock pin::

   grt clock ss: min 421.7 max 488.5 skew 66.8
   grt clock ff: min 299.4 max 346.4 skew 47.1

Skew holds at both corners, and insertion delay misses the limit by 139 ps at SS. The trunk and the
depth below the taps have to shrink, or the trunk must be proven faster once extracted.

The stage was stopped after it wrote ``5_1_grt.odb``, before detailed routing, because setup at SS
was 227.5 ps short. Detailed routing, extraction, the GDS and the clock checks on extracted
parasitics were not run.
