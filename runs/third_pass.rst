Third pass: three starts, none past detailed routing yet
========================================================

The third pass is ``make signoff BUILD=build/pfr`` from a clean clone of ``main`` in a folder of its
own. It carries every fix made after the second pass: the repair margins at global route, the M7
strap pitch of 10.8 um, the clock trunk without its middle branch levels, the ring output registers'
own clock buffer, the RTL after the descriptor race fix, and the ECO stage in the chain. No start has
yet reached the ECO stage, so no figure below is sign-off's: each is the flow's own report at 12
threads. The figures that sign-off has judged are still the second pass's (``runs/second_pass.rst``).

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

What is open
------------

Start D must finish routing, the ECO stage, the final stage, the views, the own checks and the
sign-off run. Until then the block's judged figures are the second pass's, and ``signoff/pending``
keeps them.
