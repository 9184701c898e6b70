Release 2.0 fourth pass
=======================

The layout of release 2.0's present RTL (the walker of 25879f0, as in the third pass) with the clock
leaves bounded in the clock stage (commits b009125 and 47de921). ``make signoff`` ran in a fresh
clone of commit ac3d3a6, with an empty build folder under ``/var/cache`` and 12 threads, from 05:11
to 08:34 UTC on 2026-12-27 (12,188 s). It ended with SIGNOFF OPEN at level ``pfr`` (26 checks
passed, the goals check open on its one pending row, the synthesized cell count) and exit code 0,
every own check passed. The locked limits were copied into the clone, but no locked copy lay beside
it, so sign-off reported the lock as not applicable; ``signoff run signoff/pfr.toml -D
build=build/pfr`` on the same build with the locked copy beside the clone is given in the section
*Sign-off with the lock*. The RTL, constraints and floorplan are those of the third pass.
Synthesis gave 132,582 cells and 19,807 flops, as in the third pass, in a netlist equal byte for
byte to that of a CI run of 62d0b4d, and the clock stage's log equals that of a trial of the same
stage on that netlist.

The mend
--------

In the third pass the tree builder let one leaf of ``clk_bank_0``, ``clknet_leaf_9_clk_bank_0``,
reach four ``u_egress.fifo_data`` registers about 80 um from its buffer, which failed sign-off's
clock slew at TT (76.1 ps against 60 ps). Its clusters are bounded in diameter only as a guide.
``flow/clock_leaves.tcl`` now holds a leaf rule that two stages use:

- the clock stage, once the tree is built and before its branches are balanced, moves each register
  further than 30 um from its leaf buffer to the nearest leaf buffer of the same clock domain (the
  same clock gate, or the same port through buffers alone) within 30 um that clocks fewer than 20
  registers. Where there is none, the leaf's far registers get a buffer of the leaf buffer's cell
  beside them, hung on the leaf buffer's own input net, so that they stay at the tree's last level.
  The balancing then times the leaves as they stand.
- the ECO stage's clock-slew step, which reads every CLK pin at SS against 60 ps, now hangs such a
  buffer beside the leaf buffer instead of a BUFx8 in series with the leaf (commit d24c3ce), which
  had delayed the four registers by a stage and taken the skew to 88.8 ps at SS. The step's old
  code is kept in ``flow/retired/eco_clock_slew_series.tcl``, outside the build.

On this placement the clock stage printed:

.. code-block:: text

   clock leaves: u_egress.fifo_data[3][144]$_DFFE_PP_/CLK from clknet_leaf_9_clk_bank_0 to clknet_leaf_12_clk_bank_0, 4.5 um from its buffer
   clock leaves: u_egress.fifo_data[6][150]$_DFFE_PP_/CLK from clknet_leaf_9_clk_bank_0 to clknet_leaf_15_clk_bank_0, 5.2 um from its buffer
   ...
   clock leaves: clk_leaf_bound_0 beside 1 registers of clknet_3_7_0_u_parity.bank[1].u_bank.gated_clk_clone_1, hung on u_parity.bank[1].u_bank.gated_clk_clone_1
   clock leaves: farthest register 83.8 um from its leaf buffer, 23 moved to another leaf, 1 sibling buffers
   cts clock slew at ss: worst 50.3 ps, 0 clock pins over 60 ps

Thirteen of the 23 registers left ``clknet_leaf_9_clk_bank_0``, the four that failed among them,
and five left ``clknet_leaf_20_clk_bank_0``. After the stage, no register of any clock net lies
further than 30.3 um from its net's driver (a query on ``4_cts.odb`` in the build folder of the
trials, not a stage of the flow). The ECO stage found no clock pin over 60 ps at SS on the routed
database, so its clock-slew step made no change in this pass.

A trial of the ECO step's two forms on the clock stage's database, with placement estimates and
the split limit lowered to 32 ps at SS so that three leaves qualified, split twelve registers off
their leaves: with the buffer beside the leaf buffer their clock arrived 7 to 9 ps earlier at SS,
and with the BUFx8 in series 22 to 28 ps later; their slew fell from 32 to 13 to 16 ps either way.
The trial's script was not committed.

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
     - -34.4
     - -3,603.0
     - 11.8
     - 23 registers moved to a nearer leaf, 1 leaf buffer added; 51 delay cells in the tree, 1,866
       at macro inputs, 3,293 hold buffers; worst clock-pin slew 50.3 ps at SS
   * - global route, before and after repair
     - -54.4, then 17.6
     - -12,514.3, then 0
     - -5.6, then 15.0
     - overflow 0
   * - detailed route
     - -
     - -
     - -
     - 0 violations after seven iterations (42,102, 5,960, 4,370, 108, 9, 1, 0), 34 min 14 s,
       peak 29.6 GB
   * - routed, as the ECO stage reads it
     - -23.1
     - -167.3
     - -0.0
     - 30 setup endpoints, 1 hold endpoint, 11 pins over slew, no clock pin over 60 ps
   * - ECO, after its edits and reroute
     - 8.6
     - 0
     - 6.6
     - 178 registers delayed for useful skew, 31 cells to SLVT, 4 drivers resized and 15 slew
       buffers, 25 delay cells for hold; 380 nets and the 8 clock nets of non-default rules
       rerouted in one session (12 min 53 s), with no DRT-1231
   * - hold recheck and final
     - 8.6
     - 0
     - 9.9
     - 56 hold endpoints under 12 ps took delay cells, 112 nets rerouted in one session (12 min
       23 s); hold 31.3 ps at SS

Sign-off
--------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2144 s
   OPEN  goals        6 of 7 items passed, 0 s
   figures: bench_sustained_beats_pct=100 bench_parity_writeback_max_cycles=4 synth_cells=1.3256e+05
   die_area_um2=77060 core_area_um2=75373 cell_area_um2=19854 wire_length_um=1.3695e+06 power_mw=139.44
   period_ns=0.909 setup_slack_ns=0.008562 hold_slack_ns=0.012027 timed_endpoints=84808 exceptions=14
   excepted_endpoints=352 max_delays_ns=0.909
   SIGNOFF OPEN pfr (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every other check passed: placement, size, design, structure, bench (16 of 16), grid, equiv,
crossings, coverage, gatesim, lvs, power, parasitics, electrical, slack, corners, macros, rtl, drc,
mutants, constrained, exceptions, sdc, ir and routing. ``runs/signoff.csv`` holds the figures that
the run recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - clock slew at TT
     - 31.2 ps at ``u_descriptor.pair_passed[128]$_SDFFE_PP0P_/CLK``, 0 of 19,807 pins over 60 ps
   * - port skew at SS
     - 22.0 ps on ``clk`` (45.5 ps allowed), 9.0 ps on ``ring_clk``
   * - setup at SS
     - +8.6 ps in ``func`` (``u_descriptor.search_index[1]`` to ``u_descriptor.search_count[7]``),
       +590.0 ps in ``shift``
   * - hold, both modes
     - +31.3 ps SS, +21.4 ps TT, +12.0 ps FF
       (``u_descriptor.pair_allocated[167]`` to ``u_descriptor.pair_allocated[229]$_SDFFE_PP0P_/SI``)
   * - static IR drop at SS
     - 12.9 mV (2.05%) on ``VDD``, 12.4 mV (1.97%) on ``VSS``, at the spare-list macro
   * - power at SS
     - 139.4 mW on the workload run
   * - signal slew and load
     - 13 of 13 items; worst slew 297.6 ps at SS against 320 ps
   * - coverage, mutants
     - 98.6% of lines, 97.0% of branches; 27 of 30 and 19 of 20, with the four survivors of the run
       record *Mutant runs* (20, 22, 27, 103)
   * - own checks
     - skew 62.3 ps SS and 44.1 ps FF; insertion 317.9 ps (``u_descriptor.state[214][0]``); hold
       buffers 2.14% (6,203 cells, 423.9 of 19,854.2 um2); SLVT 10.8% (15,538 of 143,510 cells);
       hold margin 9.3 ps at FF in ``func`` (``u_ingress.port_desc[72]$_DFF_P_/D``) and 12.0 ps in
       ``shift``, no endpoint under 6 ps; macro hold 63.5 ps SS and 12.0 ps FF; timing models
       within 0.6 ps on 13,452 figures; floorplan check 82 of 82; scan shift through 16 chains in
       1,410 cycles; four-state reset check passed
   * - tree alone
     - skew 63.1 ps SS and 48.4 ps FF, insertion 369.9 ps after the clock stage (placement
       estimates); skew 57.4 and 38.8 ps, insertion 310.3 ps after routing (extracted)

Sign-off with the lock
----------------------

``signoff run signoff/pfr.toml -D build=build/pfr --out build/signoff/pfr_with_lock`` ran in the
same clone and build folder from 08:35 to 09:22 UTC, with a link to the locked copy laid beside the
clone and the record of the ``make signoff`` run in its ``runs/signoff.csv`` (the file committed
with this record). Nothing was rebuilt. It gave the same figures, and:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN pfr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults

with exit code 0; every other check passed as in the ``make signoff`` run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 third pass (25879f0, flow of ef51d6e)
     - its ECO rerun (flow of d24c3ce)
     - release 2.0 fourth pass (ac3d3a6)
   * - cells placed and routed
     - 143,632
     - 143,635
     - 143,510
   * - cell area
     - 19,866.6 um2
     - 19,866.9 um2
     - 19,854.2 um2
   * - setup at SS, final
     - +10.4 ps
     - +9.9 ps
     - +8.6 ps
   * - hold at FF, final
     - +12.0 ps
     - +12.0 ps
     - +12.0 ps
   * - clock slew at TT
     - 76.1 ps (failed)
     - 58.8 ps
     - 31.2 ps
   * - skew SS, FF
     - 71.4 ps, 48.4 ps
     - 88.8 ps (failed), 67.4 ps
     - 62.3 ps, 44.1 ps
   * - insertion delay at SS
     - 324.4 ps
     - 341.8 ps
     - 317.9 ps
   * - ECO routing sessions, hold recheck
     - three (DRT-1231 twice), one
     - three (DRT-1231 twice), one
     - one, one
   * - sign-off
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF OPEN, 27 passed; own skew check failed, exit 2
     - SIGNOFF OPEN, 26 passed (lock not applicable), exit 0

The register tree's latest sink now comes at 317.9 ps where the third pass's came at 324.4 ps, and
the ECO stage delayed 178 registers for useful skew instead of 206. Why the routed setup started
at -23.1 ps instead of -37.4 ps was not examined; the clock stage's moves change 23 registers'
leaves and the balancing that follows them.
