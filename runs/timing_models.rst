Late and early timing models
============================

The Liberty models of release 1.0 failed the project's comparison with the block's own timing on the
fifth pass, on 3,486 of 4,476 figures. At SS they made input setup up to 31.2 ps and input hold up to
24.2 ps shorter than the block's own, and early clock-to-output up to 237.5 ps later. This record
covers the cause, the new models and a trial of them on the fifth pass's final database.

Cause
-----

The models were written by OpenSTA's ``write_timing_model``, one session a corner. It leaves the
block's derates (5% on cells and nets, 10% on the fakerams) out of its setup and hold arcs, and a
top's derates do not reach check arcs. It also writes one clock-to-output arc an output, from the
latest path, which the top then uses for hold as well. The check arcs are single values, with no
dependence on the slew at the input or at the clock pin.

Fix
---

``flow/views.tcl`` (``VIEW=model``) now times the block itself in each corner's session, with its
extracted parasitics and the ``func`` mode's clocks, case analysis, false paths and derates, no
clock uncertainty and no delay outside the block. From the slacks at the inputs and the arrivals at
the outputs it writes two Liberty files a corner:

- ``pfr_top_<corner>_late.lib`` with the latest clock-to-output,
- ``pfr_top_<corner>_early.lib`` with the earliest clock-to-output,

each with the same setup and hold arcs (by clock slew, 5 to 80 ps, and input slew, 5 to 320 ps), the
same clock tree paths (by clock slew) and the same pins. Clock-to-output is by clock slew and load
(0.72 to 46.08 fF). The top reads the two as the corner's ``-max`` and ``-min`` libraries and sets
the derates on the block's instance to 1 (integration notes, *Timing models*). The installed
OpenSTA (3.1.0 in OpenROAD 26Q2) reads them so. With ``define_corners ss ff`` and the four
``read_liberty -corner ... -max|-min`` lines in one session, ``report_checks -scenes`` gave for
``wr_data[5]`` and ``egr_data[6]`` at each corner the figures of that corner's own comparison, and
``report_clock_latency -include_internal_latency`` gave the clock tree paths.

``scripts/compare_views.py`` reads the models in that way and times them, and the view netlist with
its SPEF, at three conditions (clock slew, input slew and load of 15 ps, 15 ps and 4 fF, of 30 ps,
60 ps and 4 fF, and of 60 ps, 240 ps and 20 fF), with one session for each load. It now also fails
when a model's latency differs from the block's by more than 5 ps. ``--single-library`` reads the
one library a corner of release 1.0 with the top's derates on its arcs, as the 1.0 notes asked.

Three timer effects shaped the script:

- An output load set after the first timing reads off. The timer keeps each output net's reduced
  parasitics from the first load that it timed, so a smaller load later reads as that one and a
  larger one reads a little low. With the loads swept in one session, the late clock-to-output of
  ``rb_ready`` at 4 fF came out 431.9 ps against 434.5 ps from a session set to 4 fF from the start.
  The script reads the output nets' parasitics again after each change of load, from a file that
  holds only them, which gave 434.53 ps. Each such read costs a full timing update, so the loads
  are timed at the first clock slew alone and the other points add the clock slew's change. At the
  last grid point a timing of its own agreed with that sum within 0.001 ps.
- A port without a path (``scan_en``, an unused status bit) reads a slack of 0 instead of INF after
  the timing changes. A figure that a port lacks at the first read, which follows a full slack
  report, stays absent.
- The net of ``scan_out[0]`` is not named after the port, so output nets are found through the
  database's port terminals.

Trial
-----

The build folder ``/var/cache/pfr-views`` linked ``6_final.odb``, ``6_final.spef``, ``6_final.v`` and
``6_final.gds`` of the fifth pass, with copies of its macro tables. The ``views`` and
``compare-views`` recipes were run by hand with ``BUILD=/var/cache/pfr-views`` and ``-threads 4``,
because the targets' dependencies would have rebuilt the stages before them. Other jobs shared the
machine.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - layout views
     - 23 s
     -
   * - SDC views, both modes
     - 116 s
     -
   * - models, SS and FF side by side
     - 162 s
     - 2.4 GB each
   * - ``compare_views.py``, two sessions at a time
     - 98 s
     -

The models' sessions passed their own rechecks. In a trial copy of the script that also printed the
differences, the far grid point lay within 0.001 ps of a separate timing there and the first grid
point repeated its figures exactly; the committed script only fails beyond 0.1 ps and 0.01 ps. Each
session ends with::

   views: model of ss timed at 5 clock slews, 7 input slews and 7 loads

and the comparison::

   conditions, clock slew/input slew (ps)/output load (fF): 15/15/4, 30/60/4, 60/240/20
   program egress: -0.0 (egr_ready at 60/240/20); -0.0 (egr_ready at 60/240/20); +0.0 (egr_ready at 15/15/4); +0.0 (egr_ready at 15/15/4); +0.1 (egr_data[25] at 60/240/20); +0.1 (egr_data[26] at 60/240/20); +0.6 (egr_data[211] at 60/240/20); +0.6 (egr_data[211] at 60/240/20)
   compare_views: PASS, no figure flatters the top by more than 5.0 ps, table /var/cache/pfr-views/views/compare_views.tsv

It compared 12,648 figures and 24 latencies (12,672 rows of its table hold a figure; this record
first gave 12,672 as the count of figures, which counted the latencies twice), and 780 figures were
absent on both sides (the
unused bits of ``st_status`` and ``wr_desc``, and hold at the two resets). Every model figure lies
within 0.6 ps of the block's own, either way. The largest optimism is 0.6 ps, on early
clock-to-output at 20 fF, and the latencies agree within 0.1 ps. The four libraries were also read
without a warning by Yosys.

Before and after
----------------

Largest optimism in ps over the three conditions, before (the 1.0 models of the fifth pass's views
with ``--single-library``) and after (the new models), both on the fifth pass's database. A
negative figure is pessimism.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup
     - hold
     - late clock-to-output
     - early clock-to-output
   * - write ingress
     - SS
     - 73.2 / 0.1
     - 24.0 / 0.1
     - 12.1 / 0.1
     - 43.2 / -0.0
   * - write ingress
     - FF
     - 49.0 / 0.1
     - 16.6 / 0.1
     - 8.0 / 0.1
     - 21.8 / -0.0
   * - read-back
     - SS
     - 67.0 / 0.1
     - 22.4 / 0.1
     - 12.1 / 0.1
     - 13.8 / -0.0
   * - read-back
     - FF
     - 44.1 / 0.1
     - 13.4 / 0.1
     - 8.0 / 0.1
     - 6.9 / -0.0
   * - program status
     - SS
     - 65.6 / -0.0
     - 18.6 / 0.1
     -
     -
   * - program status
     - FF
     - 43.4 / -0.0
     - 11.0 / 0.0
     -
     -
   * - program egress
     - SS
     - 68.8 / -0.0
     - 20.0 / 0.0
     - 12.9 / 0.1
     - 234.2 / 0.6
   * - program egress
     - FF
     - 41.4 / -0.0
     - 11.0 / 0.0
     - 8.8 / 0.1
     - 129.9 / 0.6
   * - map updates
     - SS
     - 65.6 / -0.0
     - 19.1 / 0.0
     - 12.6 / 0.2
     - 188.9 / 0.5
   * - map updates
     - FF
     - 33.7 / -0.0
     - 11.3 / 0.0
     - 8.5 / 0.1
     - 102.2 / 0.6
   * - register ring
     - SS
     - 65.5 / 0.1
     - 15.1 / 0.0
     - 11.3 / 0.0
     - 5.4 / 0.0
   * - register ring
     - FF
     - 45.8 / 0.0
     - 8.9 / 0.0
     - 7.4 / 0.0
     - 1.5 / -0.0
   * - scan
     - SS
     - 65.5 / 0.0
     - 19.3 / 0.1
     - 12.5 / 0.1
     - 16.5 / -0.0
   * - scan
     - FF
     - 43.5 / -0.0
     - 11.1 / 0.0
     - 8.4 / 0.1
     - 8.1 / -0.0
   * - resets
     - SS
     - 33.8 / -0.0
     -
     -
     -
   * - resets
     - FF
     - 32.7 / -0.0
     -
     -
     -

The 1.0 models failed on 9,589 figures at these conditions, more than the fifth pass's 3,486 at an
ideal edge, because their single check values ignore the 240 ps input slew and their arcs the
clock slew. Their latest ``clk`` clock tree path was 294.6 ps at SS against 313.0 ps in the block at
a 15 ps edge. The bad-input runs are in the run record *Own checks on bad inputs*.

Not checked
-----------

The ``views`` and ``compare-views`` targets and ``make signoff`` were not run, only their recipes'
commands. The models were compared at loads of 4 and 20 fF and at slews inside their tables, not at
the tables' ends or beyond them. No model was made at TT or for the ``shift`` mode, and no top was
built with the models. In the trial ``pfr_top.spef`` of the views was a link to the fifth pass's
``6_final.spef``, since the build folder linked it. The next full pass's database carries the ECO
stage's hold recheck, so its models will differ from these.
