Release 2.0 third pass
======================

The layout of release 2.0's RTL with the walker's fixes for pages without a good copy (commits
91a096a and 25879f0, run record *Failed page without a spare block*). ``make signoff`` ran in a
fresh clone of commit 25879f0, with an empty build folder, the locked limits beside the checkout and
12 threads, from 01:56 UTC on 2026-12-26. It passed synthesis, placement, the clock tree, global
and detailed routing and the ECO stage's edits, and then failed with exit code 2 at 04:14 (8,302 s),
because the ECO stage's second routing session stopped on DRT-1231 as its first had. Commit ef51d6e
lets the stage run up to four sessions. The same checkout, moved to ef51d6e, ran ``make signoff``
again in the same build folder from 04:31. Every stage key up to routing matched by content, so
only the ECO stage, the final stage, the views, the own checks and the sign-off run ran again. It
ended at 06:44 (7,967 s) with SIGNOFF FAIL at level ``pfr`` (26 checks passed, ``clocks`` failed,
the goals check open on its pending row) and exit code 2. Every own check passed. Only the descriptor, the walker and their wiring changed
since the second pass; the flow, constraints and floorplan are those of ed6378b, with the ECO
stage's retry of ef51d6e.

Stages
------

.. list-table:: stage figures from each stage's own report; setup at SS, hold at FF
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - other
   * - synthesis
     - -
     - -
     - -
     - 132,582 cells, 19,807 flops (``make synth`` statistics); start utilization 53.99%
   * - placement, ideal clocks
     - -65.2
     - -21,387.0
     - -10.2
     - repair started from -336.5 ps
   * - clock tree, after repair
     - -33.9
     - -2,453.9
     - 11.8
     - 3,222 hold buffers
   * - global route, before and after repair
     - -50.5, then 15.8
     - -8,647.4, then 0
     - 3.4, then 15.0
     - overflow 0
   * - detailed route
     - -
     - -
     - -
     - 0 violations, 29 min 32 s, peak 29.2 GB
   * - routed, as the ECO stage reads it
     - -37.4
     - -635.8
     - 1.4
     - 71 setup endpoints, no hold endpoint, 6 pins over slew
   * - ECO, after its edits and reroute
     - 10.5
     - 0
     - 5.9
     - 206 registers delayed for useful skew, 196 cells to SLVT, 16 slew buffers; 397 nets and the
       8 clock nets of non-default rules rerouted; the first session stopped on DRT-1231 at
       ``u_descriptor.pair_passed[136]$_SDFFE_PP0P_/SE``, the second at
       ``u_descriptor.state[210][0]$_SDFFCE_PN0P_/SI``, and the third routed clean (11 min 35 s)
   * - hold recheck and final
     - 10.4
     - 0
     - 12.0
     - 57 hold endpoints under 12 ps took delay cells, 114 nets rerouted in one session (10 min
       49 s); hold 30.2 ps at SS

The worst setup paths at global route end at ``u_descriptor.query_state`` and ``u_walker.gone_map``.
Placement started 56 ps worse than in the second pass, and the ECO stage delayed 206 registers
instead of 51. How much of that the ``copy_failed`` flags and their read multiplexer cause was not
measured.

Sign-off
--------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2304 s
           fail slew/func/TT: 76.115 ps (at most 60), u_egress.fifo_data[3][144]$_DFFE_PP_/CLK; 4 of 19807 pins over
           fail slew/shift/TT: 76.115 ps (at most 60), u_egress.fifo_data[3][144]$_DFFE_PP_/CLK; 4 of 19807 pins over
   OPEN  goals        6 of 7 items passed, 0 s
   figures: bench_sustained_beats_pct=100 bench_parity_writeback_max_cycles=4 synth_cells=1.3256e+05
   die_area_um2=77060 core_area_um2=75373 cell_area_um2=19867 wire_length_um=1.3742e+06 power_mw=139.52
   period_ns=0.909 setup_slack_ns=0.010439 hold_slack_ns=0.011982 timed_endpoints=84808 exceptions=14
   excepted_endpoints=352 max_delays_ns=0.909
   SIGNOFF FAIL pfr (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The four registers over the limit hang on the leaf net ``clknet_leaf_9_clk_bank_0``. Its buffer,
``clkbuf_leaf_9_clk_bank_0`` (BUFx8), stands at (219.2, 110.4) um beside twelve of its sixteen
sinks, and the four ``u_egress.fifo_data`` registers lie at y = 28 to 32 um, about 80 um to the
south. The second pass's clock slew was 44.4 ps. The clock stage does not bound a leaf's extent,
and the ECO stage checks the slew of signal pins at SS but not of clock pins at TT, so nothing in
the flow saw it. It was not mended in this pass.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup at SS
     - +10.4 ps in ``func``, +581.1 ps in ``shift``
   * - hold, both modes
     - +30.2 ps SS, +20.1 ps TT, +12.0 ps FF
   * - static IR drop at SS
     - 12.9 mV (2.05%) on ``VDD``, 12.4 mV (1.97%) on ``VSS``, at the spare-list macro
   * - power at SS
     - 139.5 mW: macros 97.8 (estimate), registers 19.2, clock tree 13.7, combinational 8.8;
       leakage 5.1
   * - clock slew at TT
     - 76.1 ps, failed (60 ps allowed)
   * - coverage, mutants
     - 98.6% of lines, 97.0% of branches; 27 of 30 and 19 of 20, with the four survivors of the run
       record *Mutant runs*; the bench ran the twelve locked runs and the thirteen extra runs of
       25879f0
   * - own checks
     - skew 71.4 ps SS and 48.4 ps FF; insertion 324.4 ps (``u_descriptor.state[171][0]``); hold
       buffers 2.14% (6,215 cells); SLVT 10.8% of 143,632 cells; hold margin 12.0 ps at FF in both
       modes; macro hold 66.4 ps SS and 12.1 ps FF; timing models within 5 ps; floorplan check 82
       of 82; scan shift through 16 chains in 1,410 cycles; four-state reset check passed
   * - tree alone
     - skew 61.6 ps SS and 50.1 ps FF, insertion 368.4 ps after the clock stage (placement
       estimates); skew 59.2 and 46.0 ps, insertion 309.5 ps after routing (extracted)

The two extra runs added after 25879f0 (``passed_no_spare``, ``wrapped_no_spare``) were not in this
run's bench. ``make function`` on commit a69fac8 in a fresh clone, which has all fifteen extra runs,
passed lock, design, bench (16 of 16), coverage (97.8% of lines, 96.3% of branches by the design's
own bench) and mutants (27 of 30, 19 of 20, the same four survivors).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 second pass (ed6378b)
     - release 2.0 third pass (25879f0, ef51d6e)
   * - cells after synthesis (sign-off)
     - 131,650
     - 132,562
   * - flops
     - 19,549
     - 19,807
   * - cells placed and routed
     - 143,409
     - 143,632
   * - cell area
     - 19,720.4 um2
     - 19,866.6 um2
   * - placement WNS, ideal clocks
     - -9.1 ps
     - -65.2 ps
   * - setup at SS, final
     - +10.5 ps
     - +10.4 ps
   * - hold at FF, final
     - +12.1 ps
     - +12.0 ps
   * - skew SS, insertion
     - 69.7 ps, 340.4 ps
     - 71.4 ps, 324.4 ps
   * - clock slew at TT
     - 44.4 ps
     - 76.1 ps (failed)
   * - ECO routing sessions
     - one
     - three (DRT-1231 twice)
   * - sign-off
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 26 passed

ECO rerun with the clock slew step
----------------------------------

Commit d24c3ce adds a clock slew step to the ECO stage: every CLK pin is read at SS against the
60 ps limit, which binds at TT, and the loads over it are split off their net behind a BUFx8 clock
buffer at their centre, before the other edits. On this database the four ``u_egress.fifo_data``
pins read 85 ps at SS and the next clock pin 58 ps, so the step found exactly them:

.. code-block:: text

   eco: 71 setup endpoints failing at ss, 0 hold endpoints failing, 6 pins over slew, 4 clock pins over 60 ps
   eco clock slew: clknet_leaf_9_clk_bank_0, eco_clock43716 beside 4 loads
   eco clock slew: 1 buffers, 0 clock pins still over

``make signoff`` of d24c3ce ran in the same checkout and build folder from 06:50 UTC, so only the
ECO stage and what follows it ran again, on the routed database of 25879f0. The stage took three routing sessions again (DRT-1231 twice),
and its hold recheck one. Sign-off's ``clocks`` check then passed, 16 of 16 items, but the project's
own checks on the final database gave:

.. code-block:: text

   clock_skew_ps 88.8 (ss 88.8, ff 67.4, limit 80)
   clock_insertion_ps 341.8 (u_egress.fifo_data[1][150]$_DFFE_PP_/CLK at ss, limit 350)
   hold_buffer_area_pct 2.14 (6217 cells, 425.3 of 19866.9 um2, limit 10)
   slvt_cells_pct 10.8 (15573 of 143635 cells, limit 35)
   hold_margin_ps func ff 12.0 at u_descriptor.state[11][0]$_SDFFCE_PN0P_/SI, 0 endpoints under 6 ps

The buffer puts its own delay ahead of the four registers, whose clock now arrives at 341.8 ps
against 324.4 ps for the latest sink before, so the skew at SS rose from 71.4 to 88.8 ps, over its
80 ps limit. The clock slew was mended and the skew broken, so this rerun meets every target but
the skew. The run ended at 08:55 UTC (7,521 s) with SIGNOFF OPEN at level ``pfr`` (27 checks
passed, the goals check open on its pending row) and exit code 2, from the own skew check. Sign-off
read a clock slew of 58.8 ps at TT, setup +9.9 ps at SS, hold +30.2, +20.1 and +12.0 ps at SS, TT
and FF, IR drop 2.05% and 1.97% at SS, and power 139.5 mW. The database, records and README figures
of the third pass above are those of the first ECO run; this rerun's ``runs/signoff.csv`` record was
not committed.
