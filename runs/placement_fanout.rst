Wide nets at placement
======================

The netlist of commit 031def8 has nets with many loads: the synchronized core reset and its
derived enables (2,000 to 4,000 loads each), ``scan_en`` (about 21,500 scan enable pins) and the
descriptor table's broadcast fields, which reach every one of the 256 entries. After global
placement, ``repair_design`` buffers such a net for slew and wire length only, as a chain of
buffers that runs across the die. In the cut-down placement of the earlier RTL the core reset took
1.3 ns at SS this way (``build/flowdev/fast/3_place.log``)::

   0.00    0.00 ^ u_reset_sync_core.stage_second$_DFF_P_/CLK (DFFHQNx3_ASAP7_75t_L)
   ...
  73.97 1426.85 ^ load_slew8339/Y (BUFx16f_ASAP7_75t_R)
                                -1327.73   slack (VIOLATED)

The placement stage now removes the timing-driven placer's buffers and gives every non-clock net
with more than 32 loads a placed tree before repair: groups of at most 24 loads are halved across
their longer side, a ``BUFx6f`` leaf drives each group from its centre, and ``BUFx12f`` nodes drive
groups of six below, up to the net's driver. ``repair_design`` and ``repair_timing`` then work on
that tree. A first run gave a tree only to the nets with more than 1,000 loads. There the
descriptor's age bits were still chained (22 buffers, 670 ps on ``update_age[1]``), and setup
repair was stopped after 55 minutes at -95.7 ps. With the lower threshold, 599 nets got a tree,
and repair ended by itself after about 15 minutes::

   [INFO RSZ-0094] Found 10083 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing: ss setup wns -104.0 tns -17031.1, hold wns 9.0 tns 0.0
   timing: ff setup wns 67.0 tns 0.0, hold wns -10.3 tns -740.3

.. list-table:: Setup at SS with ideal clocks and placement parasitics
   :header-rows: 1

   * - run
     - nets given a tree
     - WNS before repair (ps)
     - TNS before repair (ps)
     - after repair
   * - cut-down placement, earlier RTL
     - none
     - -1,327.7
     - -4,722,811
     - no repair
   * - trees above 1,000 loads
     - 8
     - -669.5
     - -1,793,688
     - -95.7 ps, TNS -233,200 ps, stopped after 55 min
   * - trees above 32 loads
     - 599
     - -507.1
     - -1,880,283
     - -104.0 ps, TNS -17,031 ps, 15 min

The remaining misses are logic depth, not buffering. Their classes at SS after placement are:

.. list-table::
   :header-rows: 1

   * - path class
     - worst slack (ps)
   * - write ingress pins (``wr_stripe``) to the registered ``wr_ready``
     - -104.0
   * - descriptor query and state registers
     - -60.3
   * - younger-write window entries (``entry_valid``, ``entry_lpn``, ``entry_age``)
     - -54.9
   * - walker scan and record registers
     - -53.7
   * - parity bank entry registers
     - -47.8

The placement target of -45 ps at SS was not met. The RTL since commit c8899c7 takes ``wr_ready``
off the pins and moves the window's age comparisons a cycle ahead, which addresses the two worst
classes; that RTL has not been placed yet. Hold at FF is judged only after the clock tree, since
the figures above use ideal clocks.
