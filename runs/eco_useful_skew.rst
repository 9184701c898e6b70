ECO stage with useful skew on the third pass's routed database
==============================================================

Runs of the ECO stage (``flow/eco.tcl``) on start E's routed database (record *Third pass*): run F
with the stage of commit 9846fd1, which went on through the final stage and a whole sign-off run;
run G with the stage of commit 028578b, stopped in its reroute; and run H with the stage of commit
724e58a. Each is a ``make`` run in a folder of its own (``/work/pass4`` for F, ``/work/pass5`` for G
and H; clean clones of ``main``, each with ``build`` linked to a folder under ``/var/cache``), into
which start E's outputs up to ``5_route.odb`` and their stage keys were copied from start E's build.
Run F's clone was brought to commit a652135, which changed only documents and the pending list,
before its sign-off run began.
Every stage key up to routing was unchanged, so ``make`` began at the ECO stage. None of them is a
``make signoff`` from a clean checkout: the stages up to routing are start E's, from commit 94695b8.

Cause
-----

Start E missed setup at SS by 19.8 ps on 26 endpoints, all registers in ``u_descriptor``. The worst
path, from ``u_status.apply_valid`` to ``u_descriptor.stage_held``, is 19 cells deep and loses 47 ps
to the clock tree: its capturing register sits on a branch that arrives 47 ps before the launching
one. The next worst, to the ``pair_allocated`` registers from ``u_ingress.port_valid``, show the same
picture, for example (run F, after the stage)::

   launch  u_ingress.port_valid/CLK          304.0 ps  (clk_west_1, clk_control_2_free_1)
   capture u_descriptor.pair_allocated[10]   248.0 ps  (clk_west_0, clk_control_1_free_3)

The tree keeps all branches within the 80 ps skew target without regard to the paths between them.
A listing of the 136 registers within 10 ps of failing (start E's database and parasitics, read in
an OpenROAD session) showed that almost every one had input hold of 15 to 65 ps at FF, and that the
paths which these registers launch had 20 to 650 ps of setup slack at SS: slack that the clock can
move from the launching side to the capturing side.

Change
------

Commit f5529b5 (with the fixes of 3fcc26f and 9846fd1) puts a useful-skew step ahead of the Vt swaps.
For each endpoint under the setup margin (10 ps) whose cell is a register, it puts a clock buffer
(``BUFx2`` in SLVT, LVT or RVT, the least delay that meets the margin) between the register's clock
leaf and its clock pin, and a second one where the first is not enough. A buffer is kept only where
hold at the register's inputs and setup on the paths that it launches stay at or above their
margins (10 ps each). The same commit puts a buffer at an input port whose net breaks the slew limit;
start E's ``ring_clk`` net ran 171 um from its west-edge pin to the clock tree's first buffer
(``clkbuf_regs_0_``, 321.0 ps at its input), and the stage had left it because a port drove it.

Commit 028578b bounds the skew by hold at the failing input alone: the register's scan input and
scan enable may drop to 20 ps under the hold margin, and the hold step then puts delay cells there.
In run F, four ``pair_allocated`` registers got no buffer because their scan inputs, not their
functional inputs, had the least hold.

Run F: commit 9846fd1
---------------------

The stage ran from 04:24 to 05:53 UTC on 2026-12-23 at 12 threads. Its edits:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - clock buffers ahead of 110 registers (97 ``BUFx2`` SLVT, 6 LVT, 8 RVT; one register took two)
     - 111
   * - LVT or RVT to SLVT, seven rounds
     - 78
   * - upsized for setup
     - 2
   * - slew: driver resized, buffer inserted (``ring_clk``: ``BUFx12f`` at the pin)
     - 1, 12
   * - hold: one delay cell at each of seven scan inputs
     - 7

.. list-table::
   :header-rows: 1

   * - figure
     - routed, extracted (start E)
     - after the skew step
     - after all edits, before rerouting
     - rerouted and extracted
   * - setup WNS / TNS at SS
     - -19.8 / -122.0 ps
     - -9.5 ps
     - -1.7 / -1.7 ps
     - -0.9 / -0.9 ps, one endpoint
   * - hold WNS at SS / FF
     - 32.3 / 0.3 ps
     -
     - 32.7 / 10.0 ps
     - 29.6 / 3.0 ps
   * - pins over slew at SS
     - 10
     -
     - 2 (estimates on new nets)
     - 0

The stage rerouted 224 nets. Its first routing session computed pin access (12 min) and stopped in
the first iteration, as start E's had, on a pin that no edit touched::

   [ERROR DRT-1231] Pin u_egress.fifo_data\[1\]\[215\]$_DFFE_PP_/SE does not have access point
   eco: detailed routing stopped on 1 nets without pin access, their wires rerouted

The main session then destroyed that net's wires, wrote the edited database again and started a
second routing session: pin access 12 min 24 s, detailed routing 19 min 38 s down to no violation,
peak 26.4 GB::

   [INFO DRT-0199]   Number of violations = 0.
   eco route: detailed routing left no violation
   eco after ss: setup wns -0.9 tns -0.9, hold wns 29.6 tns 0.0
   eco after ff: setup wns 189.9 tns 0.0, hold wns 3.0 tns 0.0
   eco after: 0 pins over slew

This is the first end-to-end run of the stage in the form of commit 72a03f3 (a routing session of
its own, a retry in a fresh session after DRT-1231, and failure on any violation left). The one
endpoint left is ``u_descriptor.pair_allocated[10]/D`` (-0.9 ps), one of the four registers that
the skew step passed over because of their scan inputs' hold; hold at FF is +3.0 ps, at
``u_descriptor.u_word_a.u_macro/wd_in[1]``.

Run F: final stage, own checks and sign-off
-------------------------------------------

The final stage read the same slack as the ECO stage's last session (``final ss: setup wns -0.9 tns
-0.9``, ``final ff: ... hold wns 3.0``). ``make signoff`` then ran the views, the project's checks
and the sign-off run side by side from 05:54 UTC; the sign-off run ended at 07:50 UTC with::

   SIGNOFF FAIL pfr (not signed off): 25 passed; failed: rtl, routing; open: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, bench, grid, equiv, coverage, crossings, gatesim,
       lvs, macros, power, electrical, parasitics, corners, drc, mutants, ir, exceptions,
       constrained, clocks, sdc, goals
     - pass; electrical has no pin over slew (worst 298.9 ps at SS against 320); goals pass with
       the die at 81,140 um2 against 81,141
   * - slack
     - open: setup at SS in ``func``, -0.889 ps, ``u_ingress.port_valid`` to
       ``u_descriptor.pair_allocated[10]/D``, 1 of 46,152 endpoints; hold worst +29.6 ps SS,
       +15.3 ps TT, +3.0 ps FF in both modes; ``shift`` setup +577.7 ps at SS
   * - routing
     - fail: 3 ``Metal Spacing`` markers on M6, ``_011814_`` and ``clk_east_0`` at (272.385,
       100.416) and (272.392, 100.416) um, ``clk_east_0`` and ``eco_slew_net49504`` at (274.428,
       100.576) um; no open, no short; 1,457,665 um of wire, 1,764,836 vias
   * - rtl
     - error: ``read_slang: yosys exited with -9``; the kernel log shows ``Out of memory: Killed
       process 2459 (yosys.bin)``. An analysis session and a trial of the ECO stage ran beside the
       sign-off run at that time (see below). Run again alone on the same database
       (``signoff run signoff/pfr.toml --only rtl``, 07:54 to 08:20 UTC): pass, 6 of 6 items,
       1,565 s, compared with ``scan_en`` at 0
   * - record
     - 15 figures written to ``runs/signoff.csv`` (``--record``); committed as that run wrote them

Mutant 103 (``u_parity.bank[1].u_bank.gate_enable`` stuck at 1) was proved equivalent in start E's
run and is counted as surviving in run F's, which gives the control draw 18 of 20 (start E 19 of
20); the other survivors are those of start E (21, 23, 27 over all modules, 105 in control logic).
Its proof ran while the machine was short of memory, and it is the only mutant whose verdict
changed between two runs on the same RTL.

The project's own checks on run F's final database::

   macro_worst_hold_ps 63.0 (ss, 20 macros, table build/pfr/macro_clock_ss.tsv)
   macro_worst_hold_ps 3.0 (ff, 20 macros, table build/pfr/macro_clock_ff.tsv)
   clock_skew_ps 68.5 (ss 68.5, ff 48.9, limit 80)
   clock_insertion_ps 328.7 (u_descriptor.release_index[6]$_DFFE_PP_/CLK at ss, limit 350)
   hold_buffer_area_pct 3.33 (10376 cells, 722.3 of 21705.2 um2, limit 10)
   slvt_cells_pct 10.8 (16939 of 157070 cells, limit 35)
   SHIFT PASS: 16 chains, 1547 cycles, 455 s
   compare_views: FAIL 3486 figures, table build/pfr/views/compare_views.tsv

The skew buffers moved the latest ``clk`` sink from 316.5 to 328.7 ps and the skew at SS from 56.3 to
68.5 ps, within their limits. Macro hold at FF fell from 11.2 to 3.0 ps
(``u_descriptor.u_word_a.u_macro/wd_in[1]``); the stage's estimate before rerouting had read
+10.0 ps there, so the estimate of hold after rerouting is 7 ps optimistic on this pin.

Cause of the routing markers
----------------------------

``clk_east_0`` is a clock trunk under the rule ``clock_trunk`` of ``flow/cts.tcl``: 0.096 um wide
on M6 and M7 (three times the minimum) and 0.064 um of spacing (twice the minimum). Its M6 wire runs
at y = 100.496 um, edges 100.448 and 100.544; the rerouted ``_011814_`` runs 5.4 um beside it at
y = 100.368 um, upper edge 100.384, so 0.064 um apart. The technology LEF's spacing table for M6
asks 0.072 um beside any wire wider than 0.033 um::

   SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.032 WIDTH 0.033 0.072 ;

The router kept the rule's 0.064 um and reported no violation; sign-off holds a net with a
non-default rule to the LEF's spacing, and found both nets too close. Start E's routing stage had
left nothing that close to the trunks (its routing check passed), so only the ECO's reroute showed
it. Fix: the ECO stage raises a rule's spacing to the table's value for the rule's width before it
reroutes (commit 724e58a), and the clock stage builds the rule at three times the minimum spacing,
0.096 um (commit 93cb99a). The second takes effect from the next pass's clock stage.

Run G: commit 028578b
---------------------

The edits alone, first tried with ``ECO_EDITS_ONLY=1`` in a scratch folder on start E's database
(4 threads), read:

.. list-table::
   :header-rows: 1

   * - figure
     - run F's edits
     - run G's edits
   * - registers with clock buffers (two buffers)
     - 110 (1)
     - 131 (1)
   * - setup WNS at SS after the skew step
     - -9.5 ps
     - +1.0 ps
   * - Vt swaps, upsized cells
     - 78, 2
     - 44, 2
   * - delay cells at scan inputs
     - 7
     - 26
   * - setup WNS / hold WNS at FF after all edits, before rerouting
     - -1.7 / 10.0 ps
     - +9.3 / 10.0 ps

Run G then ran in ``/work/pass5`` from 06:42 UTC. Its edits matched the trial's, and it began
rerouting 288 nets; while run F's sign-off run was near its end, the free memory fell to 4 GB, and
a watcher paused the routing session (SIGSTOP) at 07:19 to keep the sign-off run alive. Once the
routing markers of run F were understood, run G was stopped at 07:53 without a result: its reroute
would have met the same spacing rule.

Run H: commit 724e58a
---------------------

Run H is run G with the rule's spacing raised before the reroute, in ``/work/pass5`` (``make
final``). The stage printed::

   eco: rule clock_trunk on M6: spacing 64 raised to 72, the LEF's spacing for width 96
   eco: rule clock_trunk on M7: spacing 64 raised to 72, the LEF's spacing for width 96

and its edits matched the trial's (setup +9.0 ps at SS after seven rounds of Vt swaps). Its first
attempt, from 07:55 UTC, ended when the kernel's out-of-memory handler killed the routing session
(``Killed process 9373 (openroad.bin)``, 22.7 GB) while the ``rtl`` run above shared the machine;
the stage failed as it should::

   eco: the routing session failed (build/pfr/5_3_eco_route_1.log)
   make: *** [Makefile:120: build/pfr/5_3_eco.odb] Error 1

It was started again alone at 08:28 UTC. Its first routing session stopped on DRT-1231 at the same
pin as in runs E and F (``u_egress.fifo_data[1][215]/SE``), and the second routed clean; the stage
ended at 09:45 UTC and the final stage at 09:52 UTC::

   eco route: detailed routing left no violation
   eco after ss: setup wns 7.4 tns 0.0, hold wns 25.6 tns 0.0
   eco after ff: setup wns 189.9 tns 0.0, hold wns 3.0 tns 0.0
   eco after: 0 pins over slew

Setup, hold and slew are met by the flow's own extraction, which equalled sign-off's within 0.1 ps
on start E and run F. No sign-off run, no views and none of the project's own checks have been run
on run H's database, so whether the raised spacing cleared sign-off's routing check is not known.
