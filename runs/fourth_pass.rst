Fourth pass: the closure pass from a clean checkout
===================================================

The fourth pass is ``make signoff`` of commit f67ec25 in a fresh clone of ``main`` (``/work/pass6``),
with ``build`` linked to an empty folder under ``/var/cache``. It ran every stage from synthesis to
the final database at 12 threads, then the views, the project's own checks and the whole sign-off
run, with nothing else memory-heavy on the machine. It started at 12:39 UTC on 2026-12-23. The RTL is
that of commit 766ea33, as in the third pass. Against the third pass's start E (commit 94695b8) the
flow carries three changes:

- the clock stage builds the trunk's non-default rule with M6 and M7 spacing of 0.096 um (commit
  93cb99a), above the 0.072 um that the LEF's spacing table asks beside a 0.096 um wire;
- the ECO stage raises any rule's spacing to the table's value before it reroutes (commit 724e58a);
- the ECO stage's useful skew is bounded by hold at the failing input alone, and the scan input may
  fall 20 ps under the hold margin for the hold step to mend (commit 028578b).

Before the pass the pending list lost its rows for ``slack`` and ``routing``, since a row with
nothing failing under it fails the verdict and the pass was meant to clear both.

Stages
------

Synthesis, floorplan and placement gave byte-identical files to start E (``1_synth.v`` and
``3_place.odb`` have the same SHA-256), and the clock stage's estimates matched start E's line for
line, since the trunk's rule changes only routing.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures (flow's own report)
   * - synthesis
     - 12:54
     - 142,244 cells, as start E
   * - floorplan, grid, global placement, placement
     - 13:28
     - as start E
   * - clock tree
     - 13:48
     - as start E
   * - global route and repair
     - 14:25
     - no overflow (28.4% usage). Before repair setup -25.9 ps (TNS -3,416.6 ps) at SS and hold 2.6 ps
       at FF; after repair setup -8.1 ps (TNS -24.1 ps) and hold 15.0 ps at FF. Start E had -29.4 ps
       before and +3.6 ps after repair.
   * - detailed route
     - 15:29
     - 0 violations after the fourth optimization iteration, 52 min 21 s, peak 30.4 GB
   * - ECO
     - 16:47
     - see below
   * - final
     - 16:55
     - setup +6.3 ps at SS, hold +2.3 ps at FF, as the ECO stage

The wider spacing of the trunk's rule took routing resource at global route, and setup after repair
there came out 11.7 ps worse than in start E. Detailed routing took 52 minutes against start E's 56.

ECO stage
---------

The routed and extracted database missed setup at SS by 17.2 ps on 38 endpoints (TNS -202.7 ps), all
in ``u_descriptor``, and slew on 8 pins. Hold was met (2.2 ps at FF). The stage made these edits:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - clock buffers ahead of 121 registers (118 took one, three took two; four more registers
       were passed over because no buffer met both margins)
     - 124
   * - cells to SLVT, ten rounds
     - 83
   * - slew buffers, one of them (``eco_port49550``) at the ``ring_clk`` pin
     - 8
   * - delay cells at scan inputs for hold
     - 25

Its estimate before rerouting was setup +9.6 ps at SS and hold +10.2 ps at FF. It rerouted 267 nets.
The first routing session stopped on DRT-1231 at two pins that no edit touched::

   [ERROR DRT-1231] Pin u_descriptor.tag\[253\]\[0\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_descriptor.tag\[38\]\[3\]$_DFFE_PP_/SE does not have access point

The stage destroyed those nets' wires too and routed again in a second session, which ended with no
violation. Rerouted and extracted, the database read setup +6.3 ps at SS, hold +23.5 ps at SS and
+2.3 ps at FF, and no pin over slew.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (start E)
     - routed (this pass)
     - after the ECO stage (this pass)
   * - setup WNS / TNS at SS
     - -19.8 / -122.0 ps
     - -17.2 / -202.7 ps
     - +6.3 / 0 ps
   * - hold at FF
     - 0.3 ps
     - 2.2 ps
     - 2.3 ps
   * - pins over slew at SS
     - 10
     - 8
     - 0

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew over every ``clk`` sink, macro clock pins included (80 ps)
     - 83.0 ps at SS, 47.6 ps at FF, failed
   * - insertion delay (350 ps)
     - 340.6 ps at ``u_descriptor.update_age[6]``, passed
   * - hold buffers (under 10% of cell area)
     - 3.33% (10,401 cells, 723.8 of 21,711.2 um2), passed
   * - SLVT share (35% at most)
     - 10.6% of 157,117 cells, passed
   * - macro clock table
     - worst hold 61.4 ps at SS and 2.3 ps at FF (``u_descriptor.u_word_a.u_macro``), passed
   * - floorplan check
     - 82 of 82 items, passed
   * - scan shift through 16 chains; four-state reset
     - passed (1,547 cycles); passed
   * - timing models against the layout
     - failed on 3,486 of 4,216 figures, as in run F (integration notes, *Timing models against the
       layout*)

The skew miss is the ECO stage's own. Its useful-skew step bounded hold at the register's inputs and
setup on the paths that the register launches, but not the arrival itself. It put two buffers ahead
of ``u_descriptor.update_age[6]`` (-15.1 to +18.7 ps of setup), which then arrives at 340.6 ps at SS,
83.0 ps after the earliest ``clk`` sink, the clock pin of
``u_parity.bank[0].u_bank.slice[0].u_sram.u_macro`` at 257.6 ps. Run F's skew step chose other
registers and stayed at 68.5 ps. Commit 9429110 bounds a skewed register's arrival to the earliest sink's
plus 70 ps (10 ps of margin under the limit) and to 340 ps. It has been tried on the edits only (below), not through a pass.

Sign-off run
------------

The sign-off run began at 16:55 UTC beside the views and the own checks. At 19:10 27 checks had
passed: lock, design, size, structure, placement, bench, grid, equivalence, crossings, coverage,
gate-level simulation, power, LVS, DRC, ``rtl`` (6 of 6 items, every register paired), mutants,
electrical (no pin over slew or load), parasitics, slack (36 of 36 items), corners, IR drop, constraints,
SDC and macros. Its timing reports read:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +6.3 ps
     - +125.2 ps
     - +178.3 ps
     - +23.5 ps
     - +15.4 ps
     - +2.3 ps
   * - ``shift``
     - +580.1 ps
     - +652.9 ps
     - +689.6 ps
     - +23.5 ps
     - +15.4 ps
     - +2.3 ps

The worst hold path runs into ``u_descriptor.u_word_a.u_macro`` at FF, the same figure as the macro
table's. IR drop is 2.73% (19.1 mV) on each rail, at the spare-list macro, clock slew 44.9 ps at TT,
and power 151.0 mW at TT. Mutants: 27 of 30 and 19 of 20 caught. Coverage: 98.5% of lines and 97.1%
of branches.

The run ended at 19:31 UTC with SIGNOFF FAIL: 27 checks passed and ``routing`` failed after 9,174 s,
most of it spent re-checking tiles with markers at several tile sizes::

   FAIL  routing      5 of 7 items passed, 9174 s
         fail rules/Metal_Spacing/M6: 2 ... clk_center and eco_slew_net49533 at 231.056 100.576 um,
              clk_east_0 and eco_slew_net49536 at 230.512 100.736 um
         fail rules/Metal_Spacing/M7: 10 ... clk_east_0 and eco_slew_net49533 at 230.880 100.102 um, ...
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF FAIL pfr (not signed off): 27 passed; failed: routing

All twelve markers lie near x = 230.8 um between y = 84 and 101 um, between the clock trunks
``clk_east_0`` and ``clk_center`` and three nets driven by the ECO stage's slew buffers
(``eco_slew_net49533``, ``eco_slew_net49536``, ``eco_slew_net49538``). The trunk's rule was built at
0.096 um spacing this time, so the ECO stage raised nothing, and the router's report of the ECO
reroute was clean. Run F's three markers were of the same kind beside the same trunk. The final DEF shows the geometry. ``clk_east_0`` runs on M7 at x = 230.800 um, 0.096 um wide
under its rule ``clock_trunk``, and ``eco_slew_net49533`` runs beside it from y = 80.9 to 100.6 um on
M7 at x = 230.928 um, 0.032 um wide: two 0.064 um tracks from the trunk's centre, so 0.064 um from
edge to edge, where the rule asks 0.096 um and the LEF's spacing table 0.072 um. The other two nets
lie the same way on the trunk's west side (x = 230.672 um). The incremental detailed route of the
ECO stage, which rerouted only the edited nets and left the trunk in place, held the new nets to the
spacing of their own width and not to the trunk's rule, and its own report saw nothing. Run F's three
markers were of the same kind beside the same trunk. Two fixes follow from this and are not yet
written: reroute the trunk nets near the edits together with the edited nets, so that the router
routes them under their rule, or keep the ECO stage's new cells out of the trunks' corridors. Nothing else failed.

Trial of the skew bound
-----------------------

The ECO stage of commit 9429110 ran with ``ECO_EDITS_ONLY=1`` on this pass's routed database (a clone
of that commit with the pass's outputs up to ``5_route.odb`` and their keys, 19:33 to 19:52 UTC). It
read the earliest ``clk`` arrival as 257.4 ps, against 257.6 ps in ``make clock-checks``, and let skew
buffers delay a register to 327.4 ps at most. ``u_descriptor.update_age[6]`` and
``u_descriptor.disturbed[17]`` then took one buffer each instead of two, and only
``u_descriptor.stage_held`` kept two. The estimate after all edits, before rerouting, was the same as
the pass's: setup +9.6 ps at SS, hold +10.2 ps at FF, no pin over slew. The trial writes no database,
so the skew after rerouting was not measured.
