Third pass: five starts, the fifth routed and judged
====================================================

The third pass is ``make signoff BUILD=build/pfr`` from a clean clone of ``main`` in a folder of its
own. It carries every fix made after the second pass: the repair margins at global route, the M7
strap pitch of 10.8 um, the clock trunk without its middle branch levels, the ring output registers'
own clock buffer, the RTL after the descriptor race fix, and the ECO stage in the chain. Starts A to
D ended in or before detailed routing; start E, a clean-checkout ``make signoff`` of commit 94695b8,
routed, ran the ECO stage and reached sign-off. Figures headed by a stage are the flow's own report
at 12 threads; figures headed by sign-off are sign-off's, from its own extraction.

Repair margins at global route
------------------------------

The routing stage's repair took its margins from the second pass's gaps between global route and
sign-off (record *Second pass*): 25 ps for setup, at first 30 ps for hold, and a wire length limit
of 150 um on the slew repair after global routing. Every repeater and delay cell inserted after
global routing reroutes the grid, and the first attempts of this pass, before start A, changed
three settings for that reason:

- The repair with the wire length limit ran for over half an hour without finishing, so long wires
  are buffered on placement estimates before global routing.
- Slew repair at a margin of 30 ps after global routing inserted 2,255 repeaters in 30 minutes, so
  that margin moved before global routing, and 20 ps stays after it.
- A hold margin of 30 ps at every endpoint found 21,216 endpoints to repair, so the margin is 15 ps,
  with 20 ps more at the input ports, where the second pass's hold gap lay.

Starts
------

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - how it ended
   * - A
     - f32fe59 (synthesis hook of commit 41c5650)
     - detailed routing clean (0 violations after about five iterations, 51 min 52 s, peak 31.5 GB,
       1,453,039 um of wire, 1,748,200 vias); ``make signoff`` was then started on it, and the
       session and the machine both stopped before the ECO stage. The build folder was not on the
       new machine, so the database is lost.
   * - B
     - 766ea33 (synthesis hook that keeps every register name, ``runs/rtl_pairing.rst``)
     - detailed routing was killed by the kernel's out-of-memory handler at 30.2 GB, at its second
       optimization iteration, 61 minutes into the routing stage. A CI run (``.ci/run``) had been
       started beside it, and the two did not fit in the machine's 47 GB. This was an error of
       scheduling, not of the flow: a routing stage of this block needs the machine to itself.
   * - C
     - 766ea33, routing stage again from start B's placement and clock tree
     - started 15:31 UTC on 2026-12-22 and stopped by hand at 16:12 in hold repair, once the cause
       below was found, since it would repeat start B.
   * - D
     - c7166e8, routing stage again from start B's placement and clock tree
     - started 16:13 UTC on 2026-12-22 with hold repair bound by the setup margin; in the second
       iteration of detailed routing when the session, and with it the run, ended.
   * - E
     - 94695b8 (RTL of 766ea33, flow of c7166e8), ``make signoff BUILD=build/pfr`` from a clean
       clone on a new machine, the build folder empty
     - started 18:26 UTC on 2026-12-22. Synthesis (142,264 cells), floorplan, placement and the
       clock stage repeated start B's figures exactly (clock stage: setup -18.3 ps, TNS -538.9 ps at
       SS, hold 20.8 ps SS and 13.4 ps FF, 6,898 hold buffers), as runs at one thread count should;
       the routing stage began at 19:40.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - start A
     - start B
   * - cells after synthesis
     - 142,745
     - 142,264
   * - setup at SS after placement (WNS, TNS)
     - -59.0 ps, -4,601 ps
     - not read
   * - clock stage: setup at SS (WNS, TNS)
     - -40.3 ps, -256.2 ps
     - -18.3 ps, -538.9 ps
   * - clock stage: hold at SS, FF
     - 13.2 ps, 13.1 ps
     - 20.8 ps, 13.4 ps
   * - clock stage: hold buffers
     - 5,737
     - 6,898
   * - global route: overflow, run time
     - 0, 1 min 37 s
     - 0, 3 min 20 s (1,759,022 um)
   * - global route before repair: setup SS (WNS, TNS); hold SS, FF
     - -40.1 ps, -3,833.6 ps; 8.0 ps, 2.1 ps
     - -29.4 ps, -2,558.0 ps; 11.5 ps, 3.1 ps
   * - setup repair (margin 25 ps)
     - to -4.3 ps against the margin
     - to +3.8 ps against the margin, no endpoint under zero; 882 cells resized (696 Vt swaps),
       120 buffers, 7 clones
   * - hold repair (margin 15 ps, 20 ps more at the input ports)
     - 893 endpoints, 1,098 buffers
     - 858 endpoints, 1,135 buffers
   * - global route after repair: setup SS (WNS, TNS); hold SS, FF
     - -55.9 ps, -690.4 ps; 32.6 ps, 14.9 ps
     - -41.6 ps, -507.3 ps; 35.2 ps, 15.0 ps

Setup lost after hold repair
----------------------------

In both starts the setup repair left every endpoint above zero at SS (start B: 3.8 ps over a 25 ps
margin), and the report after hold repair, legalization and the SDC read again reads -55.9 and
-41.6 ps. So 45 to 70 ps of setup are lost between the two reports. The paths were not read, since
start A's reports were lost with its machine and start B's stage was killed before writing them. The
cause was found by reading the routing stage's script: hold repair ran as

    repair_timing -hold -hold_margin 15 -allow_setup_violations

and with that flag OpenROAD inserts hold buffers even where they take a path's setup slack under
zero. The input ports' hold target was also raised by 20 ps, so the delay added on the port paths
was larger than their setup slack at SS could take. Commit c7166e8 drops the flag and binds hold
repair by the same 25 ps setup margin as setup repair; any hold miss that this leaves goes to the
ECO stage. Start D is the first run with it. From the same placement and clock tree:

.. list-table::
   :header-rows: 1

   * - global route, SS and FF
     - start B (``-allow_setup_violations``)
     - start D (setup margin 25 ps)
   * - hold repair
     - 858 endpoints, 1,135 buffers, to 15.0 ps over the margin
     - the same: 858 endpoints, 1,135 buffers, to 15.0 ps
   * - setup at SS after repair (WNS, TNS)
     - -41.6 ps, -507.3 ps
     - +3.6 ps, 0
   * - hold after repair, SS and FF
     - 35.2 ps, 15.0 ps
     - 35.2 ps, 15.0 ps
   * - setup at FF after repair
     - 161.9 ps
     - 184.7 ps

The whole gap went with the flag. The hold repair's own counts are identical in both runs, so the
flag changed where the buffers went, not how many; which pins they moved from has not been read,
because start B's database was overwritten by start D's. Start D's detailed routing began at 16:48
UTC: its first iteration ended with 44,767 violations after 18 min 50 s (peak 29.4 GB), and at
17:40 its second stood at 80% with 13,651. The session ended before it finished, which ends the run;
the next session restarts the routing stage of commit c7166e8 (or resumes from its database if the
build folder survives) and goes on to the ECO stage, the final stage and the sign-off run.

Start E: routing
----------------

Start E repeated start D's global route and repair to the tenth of a picosecond (overflow 0 after 3
extra iterations, 1,759,022 um, 3 min 4 s; setup +3.6 ps at SS after repair, hold 35.2 ps SS and
15.0 ps FF, 1,135 hold buffers). Detailed routing ran from 20:31 to 21:27 UTC: 44,767 violations
after the first iteration, 6,113 after the second, 0 at the end (56 min 12 s, peak 30.95 GB),
with 1,457,596 um of wire (M2 198,887, M3 445,418, M4 334,278, M5 240,244, M6 170,323, M7 68,446)
and 1,763,254 vias.

Extracted (OpenRCX, the ECO stage's first step) the routed database read::

   eco before ss: setup wns -19.8 tns -122.0, hold wns 32.3 tns 0.0
   eco before ff: setup wns 189.9 tns 0.0, hold wns 0.3 tns 0.0
   eco before: 10 pins over slew
   eco: 26 setup endpoints failing at ss, 0 hold endpoints failing, 10 pins over slew

So the gap between global route's estimate and extraction was 23.4 ps of setup at SS (+3.6 to
-19.8 ps) and 14.7 ps of hold at FF (15.0 to 0.3 ps), against 17.5 and 16.2 ps on the second pass.
Setup repair at global route was given a 25 ps margin, more than either gap, but it stopped at
+3.6 ps and did not reach it (``RSZ-0062``, unable to repair all setup violations), so the margin
did not hold. The hold margin of 15 ps held, by 0.3 ps.

The 26 failing endpoints are all in ``u_descriptor``: ``stage_held`` (-19.8 ps), ``update_age``,
``release_index``, ``stage_tag``, ``query_stripe``, ``release_hit[88]`` and 14 bits of
``pair_allocated``. The worst path, read with ``report_checks`` on the routed database and the
stage's SPEF:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - launch clock at ``u_status.apply_valid`` (SS, propagated)
     - 289.2
   * - capture clock at ``u_descriptor.stage_held``
     - 242.4, so 46.8 ps earlier than the launch
   * - clock reconvergence pessimism removed, uncertainty
     - +18.3, -27.0
   * - data: clock-to-output and 19 cells, 6 of them buffers from the flow's repair
     - 842.4
   * - of which wire after two high-fanout cells (25 and 4 loads)
     - 33.5 and 26.5
   * - of which one RVT ``OA211x2`` left by the Vt swaps
     - 77.5
   * - library setup of the ``SDFHx1`` capture register
     - 30.9

The path is a deep one (19 cells after the register), but the largest single loss is the clock:
the launching register sits on a branch that arrives 47 ps after the capturing one, of which 18 ps
come back as reconvergence pessimism. The tree keeps its branches within the 80 ps skew target
without regard to the paths between them.

Start E: ECO stage
------------------

The ECO stage (``flow/eco.tcl``) ran on the routed database from 21:28 UTC. Its edits and its own
timing before rerouting, on the extracted parasitics with the estimates that ``runs/eco_stage.rst``
describes:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - LVT or RVT to SLVT, ten rounds
     - 290
   * - upsized for setup
     - 5
   * - slew: driver resized, buffer inserted
     - 1, 11 (``ring_clk``, driven by its port, left as it is)
   * - hold: one delay cell at each of six scan-input pins
     - 6

.. list-table::
   :header-rows: 1

   * - figure
     - routed, extracted
     - after the edits, before rerouting
   * - setup WNS / TNS at SS
     - -19.8 / -122.0 ps
     - -15.4 / -34.1 ps
   * - hold WNS at SS / FF
     - 32.3 / 0.3 ps
     - 34.4 / 10.3 ps
   * - pins over slew at SS
     - 10
     - 3 (``_212083_/Y``, ``eco_slew49519/A``, ``clkbuf_regs_0_/A``)

The Vt swaps gained 0.1 and 2.4 ps in the first two rounds and none in the next eight: the remaining cells of the
worst path are registers, cells without an SLVT twin of the same footprint, or SLVT already. The
stage then rerouted 50 nets.

Start E: the ECO stage's reroute failed
---------------------------------------

The stage destroyed the wires of the 50 nets and routed the block again. Pin access took 12 min
45 s; in the first iteration the router stopped with::

   [ERROR DRT-1231] Pin u_egress.fifo_data\[1\]\[215\]$_DFFE_PP_/SE does not have access point
   eco: detailed routing stopped on 1 nets without pin access, their wires rerouted

As the script provides, the wires of that net were destroyed too and ``detailed_route`` ran once
more in the same session: pin access again (15 min 18 s), then a whole-block route whose
violations fell 47,790, 8,830, 7,122, 2,761, 2,694 and stayed at 2,688 from the sixth iteration to
the 64th, the later iterations taking no time at all (1 h 2 min in all, peak 30.3 GB). 2,688 is
also the count that the aborted first call had reached at 50 to 70% of its first iteration. The
stage then filled, wrote ``5_3_eco.odb`` with the violations in it (1,253 shorts, 1,004 end-of-line
keep-outs, 152 spacing, 137 end-of-line spacing, 113 cut spacing, 29 cut shorts; all in the west
half of the die, 99 of them on ``VDD`` and 53 on ``VSS``), extracted it and read::

   eco after ss: setup wns -17.6 tns -62.8, hold wns 34.9 tns 0.0
   eco after ff: setup wns 185.2 tns 0.0, hold wns 2.5 tns 0.0
   eco after: 1 pins over slew

The likely cause, not proven: the first ``detailed_route`` call threw its error after part of its
first iteration had been written to the database, and the second call, in the same session, took
those wires as given and never reopened their regions. The stage checks only that the second call
does not throw; it does not read the router's final violation count. Both are faults of
``flow/eco.tcl``: a retry after DRT-1231 belongs in a fresh session from the written database, and
the stage must fail when detailed routing leaves any violation.

Because a database with 2,688 routing violations can be neither signed off nor handed to
integration, the ``make signoff`` run was stopped after the stage (at 23:55 UTC, before the final
stage began), the stage's outputs were kept under ``5_3_eco_rerouted_dirty.*``, ``5_route.odb`` and
its DEF were copied by hand to ``5_3_eco.odb`` and ``5_3_eco.def``, as the stage itself does when
nothing fails, and ``make signoff BUILD=build/pfr`` was started again at 00:11. It found every
stage key unchanged and began at the final stage. The third pass's sign-off run therefore judges
the routed database without the ECO's edits: setup at SS about -19.8 ps and hold at FF about
+0.3 ps by the flow's extraction, and 10 pins over slew. This departs from one unbroken
``make signoff`` from a clean checkout, and the result is recorded as such.

Fix of the ECO stage
--------------------

After this run the stage was changed so that the failure above cannot pass unseen.
``flow/eco.tcl`` keeps the edits, the legalization and the incremental global routing, and writes
the edited database, never routed in detail, as ``5_3_eco_edited.odb``. ``flow/eco_route.tcl`` then
runs detailed routing, antennas, fill, the supplies, the database, extraction and the slack report
in a session of its own, and fails on any error and on any violation that its DRC report lists. On
DRT-1231 the main session, whose database the router never touched, destroys the wires of the nets
that the message names, writes the database again and starts one more routing session; a second
failure fails the stage. The slack procedures that both sessions use moved to
``flow/eco_timing.tcl``. The two new procedures were run on this run's files, in an OpenROAD
session with ``5_route.odb`` loaded::

   blocked nets: fanout_6987
   violations, ECO reroute of start E: 2688
   violations, routing stage of start E: 0
   missing report: 1 /nonexistent.rpt was not written

so the stage now fails on the report that start E's stage passed over. The changed stage as a whole
has not been run: a routing session of it costs about an hour and 30 GB, and it could not run beside
the sign-off run of this pass.

Start E: final stage, own checks and sign-off
---------------------------------------------

The final stage on the routed database read setup -19.8 ps at SS and hold +0.3 ps at FF, the same
as the ECO stage's extraction. ``make signoff`` then ran the views, the project's checks and the
sign-off run side by side from 00:18 UTC. The project's checks on ``6_final.odb`` and its SPEF::

   macro_worst_hold_ps 65.7 (ss, 20 macros, table build/pfr/macro_clock_ss.tsv)
   macro_worst_hold_ps 11.2 (ff, 20 macros, table build/pfr/macro_clock_ff.tsv)
   clock_skew_ps 56.3 (ss 56.3, ff 48.9, limit 80)
   clock_insertion_ps 316.5 (u_parity.bank[2].u_bank.entry_data[0][179]$_DFFE_PP_/CLK at ss, limit 350)
   hold_buffer_area_pct 3.33 (10369 cells, 721.8 of 21695.0 um2, limit 10)
   slvt_cells_pct 10.7 (16752 of 156940 cells, limit 35)
   SHIFT PASS: 16 chains, 1547 cycles, 425 s
   compare_views: FAIL 3486 figures, table build/pfr/views/compare_views.tsv

Insertion delay fell from 356.2 ps on the second pass to 316.5 ps, with the two branch levels and
the control branches' detour gone (``runs/clock_insertion_third_pass.rst``); the clock stage had
estimated 333.7 ps on its M6 wire model.

Sign-off's timing, from its own extraction, equals the flow's to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func`` SS
     - -19.8 (26 endpoints, TNS -122.0)
     - +32.3
   * - ``func`` TT
     - +125.9
     - +18.2
   * - ``func`` FF
     - +183.5
     - +0.3
   * - ``shift`` SS, TT, FF
     - met (+578.4 at SS)
     - +32.3, +18.2, +0.3

Sign-off's checks as far as the run had gone when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, placement, structure, grid, equiv, coverage, crossings, gatesim,
       parasitics, corners, lvs, drc, mutants
     - pass
   * - slack
     - open: setup at SS in ``func`` only (pending row)
   * - electrical
     - open: 10 pins over slew at SS in both modes, worst ``_227226_/A2`` 342.8 ps (pending row)
   * - rtl
     - fail: every other item passes, and the pending row ``pfr:rtl`` has nothing under it, so the
       row must go (removed after this run)
   * - power, ir, clocks, sdc, constrained, exceptions, macros
     - pass (ir and clocks failed only on their stale pending rows, removed after this run); the
       audit of the SDC took 30 minutes a mode and corner on one thread
   * - routing
     - not ended when the session, and with it the run, ended at about 02:20 UTC; run again alone
       on the same ``6_final.odb`` the next day (``signoff run signoff/pfr.toml --only routing``,
       4 cores, 1,551 s): pass, 6 of 6 items, wire length 1,457,600 um
   * - goals, faults, record
     - not run: the session ended first, so the run gave no verdict

By class, against the second pass: hold at TT and FF closed (from -2.6 and -6.8 ps to +18.2 and
+0.3 ps); slew on the ``wr_desc`` pins closed (34 pins to none; the 10 pins left are other nets);
the ``rtl`` check closed; insertion delay closed (356.2 to 316.5 ps); setup still open (-15.3 to
-19.8 ps).

What is open
------------

A whole sign-off run with a verdict; setup at SS on the ``u_descriptor`` paths, whose cause is the
path's depth and the skew between its branches; slew on 10 pins; the ECO stage's fixed form, not
yet run end to end. ``signoff/pending`` lists each with its figure.

The ECO stage's later runs on start E's routed database, with useful skew, are recorded in
*ECO stage with useful skew on the third pass's routed database*.
