ECO stage on the routed database
===============================

``flow/eco.tcl`` mends the last setup, hold and slew misses of a routed database without
``repair_timing``, which stopped on the routed database in each of three set-ups (*First full pass
to GDS*, *Repair on the routed database*). It reads ``5_route.odb`` and writes ``5_3_eco.odb``, its
DEF and ``5_3_eco_changes.txt``, which the final stage then reads in place of ``5_route.odb``.

Operation
---------

The routed database is extracted with OpenRCX in a session of its own, and the SPEF is read back
for the ss and ff corners. Extraction rewrites the wires that it reads (the wire entries of the
routed second pass fell from 7,575,858 to 1,409,868), and the router's patches are lost with them,
so the database that is edited and written is never extracted. When no setup endpoint at ss, no
hold endpoint and no pin slew fails, ``5_route.odb`` and its DEF are copied unchanged, and the log
says so::

   eco: nothing fails, 5_route.odb copied to 5_3_eco.odb unchanged

Otherwise the misses are mended to the margins below, in this order:

.. list-table::
   :header-rows: 1

   * - miss
     - margin
     - edit
   * - setup at ss
     - 10 ps
     - every LVT and RVT cell on the worst path of each endpoint under the margin takes its SLVT
       twin of the same footprint, in rounds until none is left; a swap is undone where the
       cell's worst hold slack falls under the hold margin; then each cell on a path still under
       the margin takes the next stronger drive where that gains 1 ps at the endpoint
   * - slew, 320 ps at every cell
     - 20 ps
     - the driver takes the weakest stronger variant that brings every pin of its net under the
       target; failing that, a ``BUFx4f_ASAP7_75t_SL`` goes halfway between the driver and the
       loads over the target
   * - hold at ss and ff
     - 10 ps
     - a delay cell (``HB1xp67`` to ``HB4xp67``) goes at the endpoint pin, the smallest that meets
       the margin, made smaller again where setup at the endpoint falls under its margin; up to
       three cells an endpoint

No TT libraries are loaded in the flow's sessions, so the FF hold margin covers TT. On the
read-back inputs of the second pass sign-off read hold 4.2 ps better at TT than at FF, and 3.0 ps
worse at FF than the flow's own timing (``rb_data[82]``: -6.8 ps against -3.8), since the input
delay's clock reference arrives 3.0 ps earlier there.

Only new cells and cells that changed footprint are legalized, the others being locked. Wires are
destroyed on every net whose pins were added, resized or moved, and routed again by incremental
global routing and ``detailed_route``. Where detailed routing stops on a pin without an access
point (DRT-1231), the wires of the nets that it names are destroyed too, and it runs once more.
Where every change kept its footprint (Vt swaps alone), detailed routing is skipped. The stage then
fills, connects the supplies, writes the database, extracts it and prints the slack of
the result.

The edits are timed on the extracted parasitics as follows. A Vt swap keeps the SPEF of
its nets exact. A resized cell keeps its nets' SPEF, though its pins move slightly. A new cell's
output net has no parasitics, and the net before it loses the wire delay to the new input, so the
hold estimate of a delay cell is pessimistic and the slew estimate of a new buffer optimistic. The
figures after routing come from a fresh extraction.

Three traps of OpenROAD were met and are handled in the script:

- A cell swap before ``global_route -start_incremental`` crashes in the global router's callback
  (``grt::GlobalRouter::addDirtyNet``). The stage starts incremental global routing before its
  first edit.
- The paths that ``find_timing_paths`` returns are freed by the next timing update, and a later
  ``$end pin`` crashed in ``sta::Path::vertex``. The stage reads out every path at once.
- After a few hundred ``replace_cell`` calls, ``worst_slack`` and ``total_negative_slack``
  reported -484.4 ps and -34,278.6 ps at ss, while no path that ``find_timing_paths`` or
  ``report_checks`` found was worse than +1.9 ps. The stage takes its slack from the paths.

Trial on the second pass
------------------------

``flow/eco.tcl`` was run on a copy of ``build/next/5_route.odb`` in ``build/eco3-c``, with 4 threads
in place of the 8 of ``flow/common.tcl``. Its final form ran again in ``build/eco3-f`` as far as
detailed routing, with the same edits and figures. The stage's SPEF equals the second pass's
``6_final.spef`` except for the date line, and it read the same slack as the final stage::

   eco before ss: setup wns -15.3 tns -220.7, hold wns 5.6 tns 0.0
   eco before ff: setup wns 182.7 tns 0.0, hold wns -3.8 tns -3.8
   eco before: 34 pins over slew

In this timing 36 setup endpoints, one hold endpoint and 34 pins failed, and 111, 33 and 75 lay
under the margins. The edits were:

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - LVT or RVT to SLVT, two rounds
     - 555 (539, then 16)
   * - upsized for setup
     - 0
   * - slew, driver resized
     - 17 (16 input buffers ``BUFx2_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_SL``, one ``INVx1`` to ``INVx2``)
   * - slew, buffer inserted
     - 19
   * - hold, delay cells, one an endpoint
     - 33 (7 ``HB1xp67``, 6 ``HB2xp67``, 16 ``HB3xp67``, 4 ``HB4xp67``)
   * - legalized
     - 69, the largest move 2.4 um
   * - nets rerouted
     - 138

The slack on the edited database, before routing, with the estimates above:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after edits, before routing
   * - setup WNS / TNS at ss
     - -15.3 / -220.7 ps
     - +10.7 / 0 ps
   * - hold WNS at ss
     - +5.6 ps
     - +15.6 ps
   * - hold WNS / TNS at ff
     - -3.8 / -3.8 ps
     - +10.1 / 0 ps
   * - setup WNS at ff
     - +182.7 ps
     - +182.7 ps
   * - pins over slew at ss
     - 34
     - 10

The change list of ``build/eco3-f`` has one line for each of these 624 edits. SLVT cells rose from
11,424 to 12,015. From the start of the stage to detailed routing took 8 min 44 s: extraction 2 min 43 s, reading the
database and both SPEF reads 4 min 11 s, the edits 1 min 43 s, legalization and incremental global
routing 7 s. The session's peak to that point was 5.4 GB.

Detailed routing was not finished
---------------------------------

Pin access took 27 min 15 s with 4 threads (6.4 GB). The router then began its first pass over the
whole block, not over the 138 nets alone, and its memory rose as in a full detailed route::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:48:31, elapsed time = 00:27:15, memory = 6387.86 (MB), peak = 6463.14 (MB)
   [INFO DRT-0157] Number of guides:     1608315
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:14, memory = 20125.92 (MB).
       Completing 20% with 2553 violations.
       elapsed time = 00:05:49, memory = 26168.61 (MB).

The run was stopped there, at 05:34, since the machine had 3 GB left for the other jobs on it. No
DRT-1231 had appeared by then. A detailed route after the ECO therefore costs about what the
routing stage's costs (1 h 7 min with 8 threads and 28.8 GB on the second pass), however small the
edit, and cannot run beside another detailed route on this machine.

The copy and the failure
------------------------

In ``build/eco3-d`` a trial wrapper made every search for misses come back empty. The stage
printed its copy line (then worded ``nothing to repair``), copied the database and DEF, wrote a
one-line change list and ended with status 0 after 6 min 22 s. In ``build/eco3-e``, which holds no
``5_route.odb``, the extraction session stopped with ``[ERROR ORD-0007]`` and the stage ended with
status 1, having written nothing.

Open
----

- The stage has not yet written ``5_3_eco.odb`` on a real build, so the figures after routing and
  extraction, sign-off's judgement of them, and the handling of DRT-1231 are unchecked.
- The slew estimate after the edits still shows 10 pins over the limit: five ``AOI21x1`` drivers,
  which have no stronger variant, and the inputs of the buffers put halfway along their nets. The
  estimate keeps each driver's whole routed wire, so only extraction after routing can show
  whether the buffers mend them.
- Hold is judged at FF only, with the margin standing for TT.
