Release 2.0 second pass
=======================

The layout of release 2.0's RTL with the walker's recovery fixes of 869f283 (run record *Recovery
holds and stripe-mates*): ``make signoff`` in a fresh clone of commit ed6378b, with an empty build
folder, the locked limits beside the checkout and 12 threads, from 20:01 to 23:29 UTC on 2026-12-25
(12,462 s). It ended with SIGNOFF OPEN at level ``pfr`` (27 checks passed, the goals check open on
its one pending row) and exit code 0, every own check passed. Only the walker, the descriptor's
query port and their wiring changed since the first pass; the flow, constraints and floorplan are
those of 6c60bf7.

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
     - 131,670 cells, 19,549 flops (``make synth`` statistics)
   * - placement, ideal clocks
     - -9.1
     - -51.6
     - -10.3
     - repair started from -400.0 ps
   * - clock tree, after repair
     - -6.6
     - -73.1
     - 11.0
     - 3,532 hold buffers
   * - global route, before and after repair
     - -35.0, then 21.2
     - -3,083.1, then 0
     - -2.1, then 15.0
     - overflow 0
   * - detailed route
     - -
     - -
     - -
     - 0 violations after seven iterations (42,374, 5,845, 4,390, 103, 17, 5, 5, 0), 28 min 18 s,
       peak 29.1 GB
   * - routed, as the ECO stage reads it
     - -12.4
     - -29.2
     - -0.4
     - 12 setup endpoints, 1 hold endpoint, 2 pins over slew
   * - ECO, after its edits and reroute
     - 10.5
     - 0
     - 7.7
     - 51 registers delayed for useful skew, 19 cells to SLVT; 135 nets rerouted in one session
       (10 min 39 s), with no DRT-1231
   * - hold recheck and final
     - 10.5
     - 0
     - 12.1
     - 23 hold endpoints under 12 ps took delay cells, rerouted in 10 min 18 s; hold 33.3 ps at SS

Sign-off
--------

The sign-off run passed lock, design, size, structure, bench (16 of 16), placement, grid, coverage,
equivalence, crossings, gate-level simulation (24 of 24), LVS, electrical (13 of 13), parasitics,
slack (36 of 36), corners, macros, ``rtl``, DRC, power, mutants, exceptions, clocks, constraints,
SDC, IR drop and routing. Its bench, coverage and mutant checks ran the twelve locked runs and the
ten extra runs. The goals check passed six of its seven goals and left ``synth_cells`` open on its
pending row:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
   figures: bench_sustained_beats_pct=100 bench_parity_writeback_max_cycles=4 synth_cells=1.3165e+05
   die_area_um2=77060 core_area_um2=75373 cell_area_um2=19720 wire_length_um=1.3466e+06 power_mw=138.92
   period_ns=0.909 setup_slack_ns=0.01047 hold_slack_ns=0.012095 timed_endpoints=83776 exceptions=14
   excepted_endpoints=352 max_delays_ns=0.909
   SIGNOFF OPEN pfr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup at SS
     - +10.5 ps in ``func``, +543.9 ps in ``shift``
   * - hold, both modes
     - +33.3 ps SS, +20.9 ps TT (``u_window.entry_lpn[7][5]$_DFFE_PP_/SI``), +12.1 ps FF
       (``u_egress.fifo_data[6][135]$_DFFE_PP_/SI``)
   * - static IR drop at SS
     - 12.8 mV (2.04%) on ``VDD``, 12.3 mV (1.96%) on ``VSS``, at the spare-list macro
   * - power at SS
     - 138.9 mW: macros 97.8 (estimate), registers 18.9, clock tree 13.3, combinational 8.9;
       leakage 5.1
   * - clock slew
     - 44.4 ps
   * - coverage, mutants
     - 98.2% of lines, 96.4% of branches; 27 of 30 and 19 of 20, with the four survivors of the run
       record *Mutant runs*
   * - own checks
     - skew 69.7 ps SS and 37.8 ps FF; insertion 340.4 ps (``u_descriptor.state[135][0]``); hold
       buffers 2.32% (6,673 cells); SLVT 10.8% of 143,409 cells; hold margin 12.1 ps at FF in both
       modes; macro hold 71.7 ps SS and 12.4 ps FF; timing models within 0.9 ps on 12,672 figures;
       floorplan check 82 of 82; scan shift through 16 chains in 1,393 cycles; four-state reset
       check passed
   * - tree alone
     - skew 55.0 ps SS and 46.3 ps FF, insertion 373.0 ps after the clock stage (placement
       estimates); skew 52.3 and 38.3 ps, insertion 323.6 ps after routing (extracted)

The ECO stage's useful skew moved 51 registers, which raised the skew from the tree's 52.3 ps to
69.7 ps and the insertion delay from 323.6 to 340.4 ps, both within their limits (80 and 350 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 first pass (6c60bf7)
     - release 2.0 second pass (ed6378b)
   * - cells after synthesis (sign-off)
     - 126,239
     - 131,650
   * - flops
     - 18,904
     - 19,549
   * - cells placed and routed
     - 138,461
     - 143,409
   * - cell area
     - 19,210.7 um2
     - 19,720.4 um2
   * - placement WNS, ideal clocks
     - -136.9 ps
     - -9.1 ps
   * - setup at SS, final
     - +10.0 ps
     - +10.5 ps
   * - hold at FF, final
     - +12.0 ps
     - +12.1 ps
   * - skew SS, insertion
     - 52.6 ps, 326.2 ps
     - 69.7 ps, 340.4 ps
   * - hold buffers
     - 2.64%
     - 2.32%
   * - detailed route
     - 27 min, peak 28.8 GB
     - 28 min, peak 29.1 GB
   * - ECO reroute
     - DRT-1231, clean in a second session
     - clean in one session
   * - IR drop, worst rail
     - 2.04% at SS
     - 2.04% at SS
   * - power at SS
     - 137.3 mW
     - 138.9 mW

Outputs kept
------------

``doc/layout.png`` was drawn by ``scripts/layout_image.tcl`` from this pass's ``6_final.odb`` with M6
and M7 and reduced to 800 px, and ``runs/signoff.csv`` is the record that this run's ``--record``
wrote. The integration notes' power and IR figures are this pass's.

Not run
-------

``signoff run signoff/pfr.toml --release`` was not run on this build, since the cell goal is open.
The integration notes' timing model, port hold and macro clock tables and ``doc/*.tsv`` were not
rebuilt on this pass's views. The ECO route's clean first session does not show that the cause of
DRT-1231 is gone; it was not looked into.
