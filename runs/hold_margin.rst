Hold margin after the ECO stage
===============================

Flat timing at a top reads hold inside an ASAP7 block 4 to 6 ps worse than the block alone, so the
block must leave at least 6 ps of hold slack at FF, after the 8 ps uncertainty, at every endpoint in
both modes. The fourth and fifth passes left 2.3 ps at ``u_descriptor.u_word_a.u_macro/wd_in[1]``,
although the ECO stage had repaired hold to a margin of 10 ps on its own estimate::

   eco before ff: setup wns 187.0 tns 0.0, hold wns 2.2 tns 0.0
   eco repaired ff: setup wns 187.0 tns 0.0, hold wns 10.2 tns 0.0
   eco after ff: setup wns 187.0 tns 0.0, hold wns 2.3 tns 0.0

The new own check ``scripts/hold_margin.tcl`` (FF alone loaded, as sign-off times a corner, on
``6_final.spef``, which equals sign-off's extraction byte for byte apart from its date) fails on the
fifth pass's final database in both modes, its seen-failing case::

   hold_margin_ps func ff 2.3 at u_descriptor.u_word_a.u_macro/wd_in[1], 1 endpoints under 6 ps
   hold_margin_ps shift ff 2.3 at u_descriptor.u_word_a.u_macro/wd_in[1], 1 endpoints under 6 ps

Cause
-----

The ECO stage times its edits on the parasitics extracted before them. A net that it reroutes keeps
its old wire in that timing, and a new net has none. The fifth pass's final netlist was timed at FF
once with the stage's old parasitics and once with its final extraction, endpoint by endpoint.
Of the 30,190 endpoints within 40 ps, the median moved by 0.0 ps, 15 lost more than 3 ps and 3 more
than 5 ps. Every one of the large losses lies on a net that the stage rerouted.

.. list-table::
   :header-rows: 1

   * - endpoint
     - old parasitics (ps)
     - final extraction (ps)
   * - ``u_descriptor.u_word_a.u_macro/wd_in[1]``
     - 13.4
     - 2.3
   * - ``u_egress.fifo_data[3][130]$_DFFE_PP_/SI``
     - 13.9
     - 7.1
   * - ``u_descriptor.pair_allocated[156]$_SDFFE_PP0P_/SI``
     - 19.0
     - 13.9
   * - ``u_descriptor.release_hit[155]$_SDFFCE_PN0P_/SI``
     - 11.2
     - 7.8

The macro input is driven by ``u_descriptor.word_a_wdata[1]`` through one inverter. The register's
output net ``_018318_`` also runs 40 um east to the scan input of ``u_egress.fifo_data[3][130]``,
where the ECO stage put a delay cell for that input's own hold. The cell stands where the scan input
was, so the net was rerouted to the same place, but its new route carries 4.76 fF of wire against
7.77 fF before. The register's output became 6.4 ps faster (48.4 to 42.0 ps) and the inverter 4.7 ps
faster (31.2 to 26.6 ps), and the macro input lost 11.1 ps, which no timing before the reroute can
see. The scan inputs behind new delay cells lose 1 to 7 ps the same way, since the cell's own net has
no wire in that timing and the net ahead of it keeps its old one.

Fix
---

A larger margin in the first session would have to cover the worst loss (11 ps) at every endpoint,
and it still would not bound what the next reroute finds. Hold is checked again instead on what the
ECO stage has routed and extracted. The session ``flow/eco_recheck.tcl`` reads ``5_3_eco.odb`` with
``5_3_eco.spef``, puts delay cells at every endpoint under 12 ps, and routes them through the same
routing session and DRT-1231 retry as the first session. It keeps the database as it is when no
endpoint is under 12 ps. The margin is the 6 ps target plus 6 ps for the losses that its own reroutes
can bring, which were 1 to 4 ps at most scan inputs behind a new delay cell.

Trial on the fifth pass's database
----------------------------------

The recheck ran on the fifth pass's ``5_3_eco.odb`` and ``5_3_eco.spef`` (build folder of its own,
12 threads, 07:06 to 07:33 UTC on 2026-12-24). It found 38 endpoints under 12 ps, 36 scan inputs and
two macro inputs, and gave each one ``HB1xp67`` delay cell. The routing session rerouted 76 nets and
the eight trunk nets, and its detailed route ended with no violation in 7 min 18 s without DRT-1231::

   eco recheck ff: setup wns 187.0 tns 0.0, hold wns 2.3 tns 0.0
   eco recheck: 38 hold endpoints under 12 ps
   eco repaired ff: setup wns 187.0 tns 0.0, hold wns 12.0 tns 0.0
   eco after ss: setup wns 8.8 tns 0.0, hold wns 31.1 tns 0.0
   eco after ff: setup wns 187.0 tns 0.0, hold wns 12.0 tns 0.0

On this database the recheck's estimate and its extraction agreed to the tenth of a picosecond.
