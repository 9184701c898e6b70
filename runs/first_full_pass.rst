First full pass to GDS
======================

The rebuild in ``build/pfr`` (RTL of commit d1ebd8b, flow of commit 68e5a24 through routing, final
stage of commit 5650ef6) was routed, streamed and signed off in full. This is the first layout of the
block with a GDS, hand-off views and a whole sign-off run.

Detailed routing
----------------

Global routing was as recorded in *Detailed routing at the control region's macros* (no overflow,
setup -53.8 ps at SS, hold 7.3 ps at FF). Detailed routing converged in 18 passes::

   0th optimization iteration   26744 violations
   1st                           4579
   2nd                           3374
   3rd                             90
   4th                             20
   5th to 16th                      6
   17th                             3, then 0
   [INFO DRT-0267] cpu time = 09:35:50, elapsed time = 01:19:47, memory = 25018.30 (MB), peak = 28879.82 (MB)

The router's checker and the antenna check found nothing. Wire length is 1,419,081 um with 1,708,781
vias, and nothing is routed above M7.

The final stage's timing had no parasitics
------------------------------------------

The final stage printed ``final ss: setup wns 44.4 tns 0.0, hold wns -48.5`` after extraction, 98 ps
better in setup than global routing. It had extracted and written the SPEF but never read it back,
so it timed with no wire parasitics. Read back, the same database gives::

   eco start ss: setup wns -55.1 tns -3305.8, hold wns -13.9 tns -13.9
   eco start ff: setup wns 125.8 tns 0.0, hold wns -6.9 tns -14.0

and sign-off's own extraction gives -55.088 ps. The final stage now reads its SPEF back for each
corner (commit 0c82976).

Repair on the routed database
-----------------------------

``flow/eco.tcl`` was run on a copy of the routed database to mend the last violations. OpenROAD's
timing repair stopped every time:

- after ``global_route -start_incremental``: ``[ERROR RSZ-0074] Failed to build tree from global
  routes for pin '_234217_/Y' and net '_078844_'``, since the routed database has no global routes;
- with ``estimate_parasitics -placement`` ahead of ``read_spef``: ``[ERROR EST-0104] inconsistent
  parasitics state``;
- with neither: a segmentation fault in ``grt::GlobalRouter::addDirtyNet`` on the first cell swap.

The ECO stage therefore stays outside the make chain. The routing stage of the next build repairs
slew, capacitance, setup and hold on global-route parasitics before detailed routing instead.

Own checks on the final database
--------------------------------

``make views clock-checks own-checks`` on ``build/pfr``, with the final stage's SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - skew over every ``clk`` sink, macro pins included
     - 57.8 ps at SS, 38.4 ps at FF
     - 80 ps
   * - insertion delay from the corner pin
     - 431.1 ps (``u_parity.bank[1].u_bank.read_valid`` at SS), missed
     - 350 ps
   * - hold buffers
     - 3.98% of cell area (12,311 cells, 863.5 of 21,702.6 um2)
     - under 10%
   * - SLVT share
     - 8.4% (13,109 of 156,470 cells)
     - 35%
   * - macro clock table, worst hold at a macro
     - 57.7 ps at SS, 7.5 ps at FF
     - no negative slack
   * - scan shift simulation
     - 16 chains, 1,593 cycles, pass
     -
   * - four-state reset check
     - five control outputs known after both resets, pass
     -

Routed clock wires on M6 and M7 made the tree 55 ps faster than its estimate at M5 (486.6 ps).

Whole sign-off run
------------------

``signoff run signoff/pfr.toml -D build=build/pfr --out build/signoff/pfr`` (configuration of
commit 5650ef6) took 71 minutes. Its verdict was SIGNOFF FAIL, because the pending list still held
rows written before routing under checks that now passed (size, equiv, placement, macros, grid,
routing, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions, goals). Lock, design,
bench, coverage and mutants passed as well. What failed on the design:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and action
   * - slack
     - setup -55.1 ps at SS in ``func`` (356 of 47,533 endpoints, TNS -3.353 ns), worst
       ``u_descriptor.state[159][1]`` to ``u_release_pick.whole_first[24]``; hold -8.7 ps at SS
       (``scan_in[0]`` to a scan input) and -4.0 ps at FF (``rb_data[213]``), three endpoints;
       ``shift`` setup +470 ps at SS
     - no repair after global routing; added to the routing stage of the next build
   * - electrical
     - 587 pins over the 320 ps slew limit at SS (worst 423.6 ps), 5 over the capacitance limit
       (worst 26.2 fF against 23.04)
     - the same
   * - clocks
     - clock slew 96.1 ps at TT against 60, 15 of 22,551 sink pins, worst
       ``u_ring.u_reset_sync_ring.stage_first``
     - open
   * - drc
     - M6.W.3 (18) and M7.W.3 (6): the clock trunk's double-width rule gives an even multiple of the
       minimum width, which the rules forbid
     - the next build's trunk takes three times the minimum width
   * - ir
     - 3.36% on VDD and 3.31% on VSS against 3%, at the spare-list macro
       ``u_retire.u_spares.u_macro`` (195.5, 154.8)
     - open; the grid over the control region's macros
   * - gatesim
     - ``+test=relocation`` failed on both netlists with every initial value: ``register 1108 reads
       6b06985a, expected 00000040``
     - the run retired a block into a bitmap word that it had never written, which the RTL
       simulation's macro model started at zero; the scenario now writes it and the reference model
       refuses such a scenario (commit d4fcfae)
   * - crossings
     - the core reset enters the ring domain from its registered copy ``reset_ring``, which the entry
       did not name
     - entry corrected (commit d4fcfae)
   * - structure
     - 64 unread inputs: bits 7:1 of each status byte and eight reserved descriptor bits
     - listed with the interface sections that leave them unread (commit e07bc60)
   * - rtl
     - ``read_slang: yosys exited with -9``: the kernel stopped it for memory while the ECO trial ran
       beside the sign-off run; run again alone, it failed: 1,723 registers of the RTL and 1,729 of
       the final netlist found no partner, and the random runs then differed on 327 of 344 outputs
     - synthesis names the flops of a register array as one wide word
       (``u_descriptor.group_passed[0][0]`` to ``[0][191]`` for ``group_passed[63:0][2:0]``, likewise
       the bank entries and the walker's relocation records), so they cannot be paired with the
       RTL's; open, for synthesis to keep the array's element names
   * - record
     - no row in ``runs/signoff.csv``
     - ``make signoff`` now records

The rerun of gatesim, crossings, structure and rtl on the same database with the fixes of commits
d4fcfae and e07bc60 (``--only rtl,gatesim,crossings,structure --out build/signoff/pfr-rerun``)
passed gatesim (every run on both netlists), crossings and structure; rtl failed as above.

Power on the sustained workload is 150.7 mW at TT, 97.9 mW of it in the macros. DRC counts 24
markers in judged rules. LVS, which traces metal and vias to the cells' pins since the kit has no
deck, passed.
