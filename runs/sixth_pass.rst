Sixth pass: release 1.1 from a clean checkout
=============================================

The sixth pass is ``make signoff`` of commit 27567dd in a fresh clone of ``main`` (``/work/pass8``),
with ``build`` linked to an empty folder under ``/var/cache`` and the locked limits beside the
checkout. It ran at 12 threads from 08:49 to 12:21 UTC on 2026-12-24 and exited 0: SIGNOFF PASS at
level ``pfr`` with 28 checks (not applicable: frozen, antenna, rebuilt, levels, faults, record), and
every own check passed. Against the fifth pass the flow carries three changes: the ECO stage checks
hold again on its routed result (record *Hold margin after the ECO stage*), the timing models are
written from the block's own timing with a late and an early library a corner (record *Late and
early timing models*), and the flow scripts' comments no longer narrate run history.

Synthesis and the scan chains came out byte for byte equal to the fifth pass, and the ECO stage's
first session repeated the fifth pass's edits and figures (setup -17.2 to +9.6 ps on its estimate,
121 registers skewed, 24 delay cells, 263 nets and the trunk rerouted, DRT-1231 once at
``u_descriptor.tag[38][3]$_DFFE_PP_/SE`` and a clean second session).

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
   * - synthesis
     - 08:55
   * - placement
     - 09:08
   * - clock tree
     - 09:16
   * - global route
     - 09:38
   * - detailed route
     - 10:09
   * - ECO, first session
     - 10:43
   * - ECO, hold recheck
     - about 11:05
   * - final
     - 11:14
   * - views and own checks
     - 11:42
   * - sign-off
     - 12:21

The recheck read hold at FF as 2.3 ps, as the fifth pass ended, put ``HB1xp67`` delay cells at 38
endpoints under 12 ps and rerouted 76 nets with the trunk::

   eco recheck ff: setup wns 187.0 tns 0.0, hold wns 2.3 tns 0.0
   eco recheck: 38 hold endpoints under 12 ps
   eco repaired ff: setup wns 187.0 tns 0.0, hold wns 12.0 tns 0.0
   final ff: setup wns 187.0 tns 0.0, hold wns 12.0 tns 0.0

Before and after
----------------

Sign-off's extraction, worst over each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass (release 1.0)
     - sixth pass (release 1.1)
   * - setup at SS, ``func``
     - +8.8 ps
     - +8.8 ps
   * - hold at SS, both modes
     - +28.5 ps
     - +33.1 ps
   * - hold at TT, both modes
     - +16.3 ps
     - +21.2 ps
   * - hold at FF, both modes
     - +2.3 ps at ``u_descriptor.u_word_a.u_macro/wd_in[1]``
     - +12.0 ps at ``u_descriptor.state[65][3]$_SDFFCE_PP0P_/SI``
   * - own check ``hold_margin`` (6 ps at FF)
     - fails, 1 endpoint under 6 ps
     - passes, 0 endpoints
   * - macro clock table, worst hold
     - 61.4 ps SS, 2.3 ps FF
     - 62.6 ps SS, 12.5 ps FF
   * - hold buffers
     - 3.33% (10,400 cells)
     - 3.34% (10,438 cells, 726.0 of 21,713.3 um2)
   * - skew of the tree alone after the clock stage (placement estimates)
     - 58.0 ps SS, 61.3 ps FF
     - the same
   * - skew of the tree alone after routing (extracted)
     - 52.2 ps SS, 43.6 ps FF, insertion 309.6 ps
     - the same
   * - skew after the ECO's useful skew
     - 70.4 ps SS, 44.3 ps FF
     - 70.4 ps SS, 44.3 ps FF
   * - insertion delay
     - 328.2 ps (``u_descriptor.stage_held``)
     - 328.2 ps
   * - SLVT share
     - 10.6% of 157,114 cells
     - 10.6% of 157,152 cells
   * - timing models, worst optimism at SS
     - 31.2 ps input setup, 24.2 ps input hold, 237.5 ps early clock-to-output
     - 0.6 ps (program egress and map updates), 0.1 ps or less elsewhere
   * - ``compare_views``
     - fails on 3,486 of 4,476 figures
     - passes on every figure, SS and FF, three conditions
   * - power at TT, IR drop
     - 151.0 mW, 2.73%
     - 151.0 mW, 2.73%

Timing models, largest optimism in ps over the three conditions of ``compare_views``, before (the
1.0 models, in the trial on the fifth pass's database, run record *Late and early timing models*)
and after (the sixth pass's models on its own database, from its ``compare_views.tsv``). A negative
figure is pessimism.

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
     - 5.4 / -0.0
   * - register ring
     - FF
     - 45.8 / -0.0
     - 8.9 / 0.0
     - 7.4 / 0.0
     - 1.5 / -0.0
   * - scan
     - SS
     - 65.5 / -0.0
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

The fifth pass's tree figures were measured afterwards on its databases with the commands of
``make clock-tree-record``; the sixth pass measured them in its own run. The worst model optimism
per interface in the sixth pass was 0.1 ps at write ingress, read-back, program status, register
ring and scan, 0.6 ps at program egress and map updates, and 0.0 ps at the resets.

After the pass
--------------

The pass's ``--record`` wrote its figures to ``runs/signoff.csv`` in the pass's checkout (hold
0.012008 ns, setup 0.008844 ns, cell area 21,713.3 um2, wire length 1.459e+06 um); they are
committed in 29efb44, and the ``--release`` run's record check compares with them.

``signoff run signoff/pfr.toml --release -D build=/var/cache/pfr-pass8/pfr`` ran in the pass's
checkout of 27567dd, with that record in place and the locked limits beside it, from 15:00 to 16:12 UTC
on 2026-12-24, in a session after the pass, on its untouched build. It exited 0 with SIGNOFF PASS
and 29 checks: the 28 of the pass and the record check, which compared 17 of 17 figures with
``runs/signoff.csv``. Its last lines::

   PASS  routing      6 of 6 items passed, 4246 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Also on the pass's build, afterwards:

- ``doc/layout.png``, drawn by ``scripts/layout_image.tcl`` from ``6_final.odb`` with M6 and M7;
- the port hold table ``doc/port_hold.tsv``, written by ``scripts/port_hold_table.tcl``, one
  OpenROAD session a mode and corner, first by hand with the target's commands and then by ``make
  port-hold-tables`` on a copy of the build, which gave the same table and rebuilt no stage. The
  worst input is ``wr_desc[18]``, 15.7 ps at FF in ``shift`` and 23.5 ps in ``func``; the worst
  output ``ring_out_data[6]``, 28.9 ps at FF;
- the integration notes' figures, rebuilt from the pass's views, ``compare_views.tsv``, macro
  tables and sign-off report.

Not run: a flat timing run of the block inside a top.
