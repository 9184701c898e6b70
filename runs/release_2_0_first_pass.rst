Release 2.0 first pass
======================

The first layout of release 2.0's RTL to be judged by sign-off: ``make signoff`` in a fresh clone of
commit 6c60bf7 (release 2.0's freeze with the walker's recovery order fixes of 34895e8, the static
drop judged at SS, and the wider M5 grid of a42a170), with an empty build folder, the locked limits
beside the checkout and 12 threads, from 13:35 to 17:10 UTC on 2026-12-25 (12,898 s). It ended with SIGNOFF OPEN at level ``pfr``
(27 checks passed, the goals check open on its one pending row) and exit code 0, every own check
passed.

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
     - 126,259 cells, 18,904 flops (``make synth`` statistics); 125,705 at the freeze
   * - placement, ideal clocks
     - -136.9
     - -603.8
     - -10.3
     - worst path ``u_ingress.stream_bank[1]`` to ``u_parity.bank[2].u_bank.entry_data[1][99]``
   * - clock tree, after repair
     - -5.1
     - -99.6
     - 11.7
     - 4,294 hold buffers
   * - global route, before and after repair
     - -38.8, then 23.3
     - -2,621.8, then 0
     - -4.6, then 15.0
     - overflow 0; 1,008 hold buffers
   * - detailed route
     - -
     - -
     - -
     - 0 violations after six iterations (41,756, 5,916, 4,490, 185, 10, 0), 26 min 58 s, peak 28.8 GB
   * - routed, as the ECO stage reads it
     - -1.7
     - -3.2
     - 4.5
     - 5 setup endpoints (descriptor ``state`` bits), 10 pins over slew
   * - ECO, after its edits and reroute
     - 10.0
     - 0
     - 8.9
     - the reroute's first session stopped on DRT-1231 at
       ``u_ingress.close_group[0][3]$_DFFE_PP_/SE`` after 3 min 20 s; the second routed clean in
       11 min 25 s
   * - hold recheck and final
     - 10.0
     - 0
     - 12.0
     - 17 hold endpoints under 12 ps took delay cells; hold 33.7 ps at SS

Sign-off
--------

The sign-off run passed lock, size, structure, design, placement, bench (16 of 16), grid,
crossings, equivalence, coverage, gate-level simulation (24 of 24), power, LVS, parasitics,
electrical (13 of 13), slack (36 of 36), corners, ``rtl``, DRC, mutants, exceptions, clocks,
constraints, SDC, macros, IR drop and routing. The goals check passed six of its seven goals and left
``synth_cells`` open on its pending row:

.. code-block:: text

   OPEN  goals        6 of 7 items
   figures: bench_sustained_beats_pct=100 bench_parity_writeback_max_cycles=4 synth_cells=1.2624e+05
   die_area_um2=77060 core_area_um2=75373 cell_area_um2=19211 wire_length_um=1.3233e+06 power_mw=137.27
   period_ns=0.909 setup_slack_ns=0.010045 hold_slack_ns=0.012046 timed_endpoints=81196
   SIGNOFF OPEN pfr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup at SS
     - +10.0 ps in ``func``, +567.9 ps in ``shift``
   * - hold, both modes
     - +33.7 ps SS and +21.8 ps TT (``u_descriptor.state[54][0]$_SDFFCE_PN0P_/SI``), +12.0 ps FF
       (``u_parity.bank[2].u_bank.entry_data[0][31]$_DFFE_PP_/SI``)
   * - static IR drop at SS
     - 12.9 mV (2.04%) on ``VDD``, 12.3 mV (1.96%) on ``VSS``, at the spare-list macro
   * - power at SS
     - 137.3 mW: macros 97.8 (estimate), registers 18.1, clock tree 12.9, combinational 8.4;
       leakage 4.9
   * - clock slew
     - 54.4 ps
   * - coverage, mutants
     - 97.8% of lines, 96.1% of branches; 27 of 30 and 19 of 20
   * - own checks
     - skew 52.6 ps SS and 38.9 ps FF; insertion 326.2 ps; hold buffers 2.64% (7,370 cells); SLVT
       9.3%; hold margin 12.0 ps (``func``) and 11.8 ps (``shift``) at FF; macro hold 71.1 ps SS
       and 12.2 ps FF; timing models within 0.8 ps on 12,672 figures; floorplan check 82 of 82;
       scan shift through 16 chains in 1,350 cycles; four-state reset check passed
   * - tree alone
     - skew 55.2 ps SS and 57.4 ps FF, insertion 386.3 ps after the clock stage (placement
       estimates); skew 43.8 and 37.6 ps, insertion 318.8 ps after routing (extracted)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (sixth pass, 27567dd)
     - release 2.0 trial pass (f831189, flow a7d8e4e)
     - release 2.0 first pass (6c60bf7)
   * - cells after synthesis
     - 142,244 (sign-off)
     - 125,705 (``make synth``)
     - 126,239 (sign-off)
   * - cells placed and routed
     - 157,152
     - not read
     - 138,461
   * - flops
     - 21,859
     - 18,904
     - 18,904
   * - cell area
     - 21,713.3 um2
     - not read
     - 19,210.7 um2
   * - die
     - 81,140 um2
     - 77,060 um2
     - 77,060 um2
   * - setup at SS, after the ECO stage
     - +8.8 ps
     - +5.0 ps (flow's extraction)
     - +10.0 ps
   * - hold at FF
     - +12.0 ps
     - +12.1 ps (flow's extraction)
     - +12.0 ps
   * - detailed route
     - 25 min, peak 30.4 GB
     - 48 min, peak 28.3 GB
     - 27 min, peak 28.8 GB
   * - IR drop, worst rail
     - 2.73% at TT
     - not read
     - 2.04% at SS
   * - power
     - 151.0 mW at TT
     - not read
     - 137.3 mW at SS

The trial pass's sign-off run did not finish, so its sign-off figures were never read.

Outputs kept
------------

``doc/layout.png`` was drawn by ``scripts/layout_image.tcl`` from this pass's ``6_final.odb`` with M6
and M7 and reduced to 800 px, and ``runs/signoff.csv`` is the record that this run's ``--record``
wrote.

Not run
-------

``signoff run signoff/pfr.toml --release`` was not run on this build, and the integration notes'
timing and port tables were not rebuilt on its views. Release 2.0's record with its before and after
table by unit, the DRT-1231 cause and the other parts of the release are still to come.
