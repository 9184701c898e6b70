Own checks on bad inputs
========================

The clock, Vt, macro-table, scan, reset and floorplan targets of ``pfr_top`` that sign-off does not
measure are held by the project's own scripts. Each script was run once on run H's final database,
where it passed, and once on a copy of that input with one fault put in, where it must fail with its
own failure line. The good inputs were ``6_final.odb``, ``6_final.spef``, ``6_final.v``,
``3_place.odb``, ``1_synth.v`` and ``3_scan_chains.txt`` of run H, and the scripts were those of commit
f67ec25 (last changed in f5529b5).

Every script was started from the checkout with the command line of its Makefile target
(``clock-checks``, ``macro-tables``, ``own-checks`` or ``check-floorplan``) and the same variables
(``CHECK_DB``, ``SPEF_SS``, ``SPEF_FF``, ``SPEF``, ``CORNER``, ``TABLE``). Two things differed from
make. OpenROAD ran with ``-threads 4`` and ``THREADS=4`` in place of 12, because a full build shared
the machine, and the two simulations were given ``--work`` in a scratch folder outside the checkout.
The scripts were run one at a time rather than through the targets, so each exit status below is the
script's own, except for the macro table, whose status is that of the target's loop over ss and ff.

Results
-------

Every check passed on the good input and failed on its bad one, each for the reason intended.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - good input
     - bad input result
     - exit, good and bad
   * - ``hold_buffers.tcl``
     - 11,912 buffers renamed as hold cells
     - 3.33% of cell area
     - 12.00%
     - 0, 1
   * - ``hold_buffers.tcl``
     - one inverter named as a hold cell
     - 3.33% of cell area
     - Tcl error on the inverter
     - 0, 1
   * - ``vt_mix.tcl``
     - 39,638 cells swapped to their SLVT twins
     - 10.8% SLVT
     - 36.0%
     - 0, 1
   * - ``clock_skew.tcl``
     - one leaf net's resistance times 80
     - 68.7 ps
     - 128.5 ps
     - 0, 1
   * - ``clock_insertion.tcl``
     - the same SPEF
     - 328.9 ps
     - 388.7 ps
     - 0, 1
   * - ``macro_clock_table.tcl``
     - one macro's clock stub resistance times 100
     - worst hold 63.0 ps (ss), 3.0 ps (ff)
     - -5.5 ps (ss), ff not run
     - 0, 1
   * - ``shift_sim.py``
     - scan inputs of two flops in chains 4 and 5 swapped
     - 16 of 16 chains
     - 2 of 16 chains fail
     - 0, 1
   * - ``xcheck_reset.py``
     - reset taken out of the ring's state register
     - 5 outputs known
     - ``ring_out_valid`` unknown
     - 0, 1
   * - ``check_floorplan.py``
     - descriptor macro b flipped in place
     - 82 passed
     - 2 of 82 failed
     - 0, 1
   * - ``check_floorplan.py``
     - ``map_valid`` moved to the south edge
     - 82 passed
     - 1 of 82 failed
     - 0, 1

The clock checks took 279 to 326 s each at about 4.0 GB, the macro table 343 s for both corners, the
scan simulation 346 s and 315 s, the reset simulation 197 s and 205 s (2.3 GB each), and the others
under 20 s.

Hold buffers
------------

Both bad copies of ``6_final.odb`` were written from one OpenROAD session. In the first, one inverter
(``_139342_``, an ``INVx1_ASAP7_75t_R``) was renamed ``eco_hold900000`` and nothing else was changed.
In the second, buffers outside the clock tree were renamed in instance order, as ``repair_timing``
names its hold cells, until the named hold cells covered 12% of cell area::

   foreach inst [$block getInsts] {
     if {$hold_area >= 0.12 * $cell_area} break
     set master [$inst getMaster]
     if {![regexp {^BUF} [$master getName]] || [regexp {^(hold|eco_hold|clk)} [$inst getName]]} continue
     $inst rename hold[expr {900001 + $renamed}]
     set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
     incr renamed
   }
   write_db hold_share.odb

The first buffer renamed was ``wire33890`` (``BUFx12f_ASAP7_75t_R``). The script gave, on the good
database, the renamed buffers and the misnamed inverter::

   hold_buffer_area_pct 3.33 (10395 cells, 723.4 of 21707.8 um2, limit 10)
   hold_buffer_area_pct 12.00 (22307 cells, 2605.2 of 21707.8 um2, limit 10)
   Error: hold_buffers.tcl, 22 eco_hold900000 is named as a hold cell but is a INVx1_ASAP7_75t_R

Note that Tcl gives line 22, the end of the loop, for the ``error`` command on line 17.

Vt mix
------

LVT and RVT cells were given the SLVT master of the same name stem in instance order until 36% of the
counted cells were SLVT. Every cell met had a twin::

   if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL twin_name]} continue
   set twin [$db findMaster $twin_name]
   if {[$inst swapMaster $twin]} { incr swapped; incr slvt }

::

   slvt_cells_pct 10.8 (16922 of 157110 cells, limit 35)
   slvt_cells_pct 36.0 (56560 of 157110 cells, limit 35)

Clock skew and insertion delay
------------------------------

The leaf net ``clknet_leaf_81_clk_control_2_free_1`` (SPEF index ``*99716``) is driven by
``clkbuf_leaf_81_clk_control_2_free_1`` (``BUFx8_ASAP7_75t_SL``) and clocks 16 flops of
``u_parity.ppa`` and ``u_walker.rebuild_ppa``. Its 43 resistors, 1,396 ohm in all, were multiplied by
80 in a copy of ``6_final.spef``, to stand for a resistive leaf. An Elmore estimate
over the net's RC tree, with 0.6 fF a clock pin, put its farthest pin at 1.8 ps before the change::

   awk -v net='*99716' -v k=80 '
   $1=="*D_NET"{innet=($2==net)}
   innet && $1=="*RES"{res=1; print; next}
   innet && $1=="*END"{res=0; innet=0}
   res && NF>=4 {printf "%s %s %s %g\n", $1, $2, $3, $4*k; next}
   {print}' 6_final.spef > leaf_slow.spef

Both ``SPEF_SS`` and ``SPEF_FF`` named the copy, as the Makefile names one SPEF for both. The
checks gave, before and after::

   clock_skew_ps 68.7 (ss 68.7, ff 48.9, limit 80)
   clock_skew_ps 128.5 (ss 128.5, ff 122.9, limit 80)
   clock_insertion_ps 328.9 (u_descriptor.stage_held$_DFF_P_/CLK at ss, limit 350)
   clock_insertion_ps 388.7 (u_parity.ppa[1][11]$_DFFE_PP_/CLK at ss, limit 350)

The latest pin in the bad run, ``u_parity.ppa[1][11]``, is one of the 16 on the slowed leaf. Its
arrival on the good SPEF was not read out.

Macro clock table
-----------------

The two descriptor macros share ``clk_control_2_macro`` (``*145806``). The single resistor from the
net's last branch point to ``u_descriptor.u_word_b.u_macro/clk`` (41.2 ohm, into a 25 fF clock pin)
was multiplied by 100 to 4,115.6 ohm, with the same ``awk`` as above matching ``$3=="*287994:clk"``
in place of every resistor. The loop of the ``macro-tables`` target stops on the first corner that
fails, so on the bad SPEF only the ss session ran::

   macro_worst_hold_ps 63.0 (ss, 20 macros, table /var/cache/pfr-bad/good_macro_clock_ss.tsv)
   macro_worst_hold_ps 3.0 (ff, 20 macros, table /var/cache/pfr-bad/good_macro_clock_ff.tsv)
   macro_worst_hold_ps -5.5 (ss, 20 macros, table /var/cache/pfr-bad/bad_macro_clock_ss.tsv)

.. list-table::
   :header-rows: 1

   * - macro at ss
     - clock arrival, good (ps)
     - clock arrival, bad (ps)
     - input hold, good (ps)
     - input hold, bad (ps)
   * - ``u_descriptor.u_word_a.u_macro``
     - 284.8
     - 277.9
     - 63.0
     - 69.9
   * - ``u_descriptor.u_word_b.u_macro``
     - 285.1
     - 356.3
     - 65.7
     - -5.5

The other macro on the net was clocked 6.9 ps earlier, because the resistive stub hides word b's pin
load from the shared driver.

Scan shift
----------

In a copy of ``6_final.v`` the scan inputs of the 701st flop of chain 4
(``u_parity.bank[3].u_bank.entry_data[0][18]``) and of chain 5
(``u_parity.bank[3].u_bank.entry_data[0][63]``) were exchanged, as a stitching error between chains
would leave them::

   sed -e '901857s/\.SI(net45489));/.SI(_001939_));/' \
       -e '902437s/\.SI(_001939_));/.SI(net45489));/' 6_final.v > scan_swapped.v

Chain 4 then runs from ``scan_in[4]`` into chain 5's tail and out at ``scan_out[5]``, and chain 5 the
other way. The other 14 chains measured as on the good netlist::

   chain  4 clk      length  1447 true     : no single delay repeats the pattern (0 matches, 0 unknown samples after 1447 cycles), netlist chain ends after u_ingress.port_desc[33]$_DFF_P_ (flop 1446)
   chain  5 clk      length  1446 inverting: no single delay repeats the pattern (0 matches, 0 unknown samples after 1446 cycles), netlist chain ends after u_ingress.close_ppa[0][13]$_DFFE_PP_ (flop 1447)
   SHIFT FAIL: 2 of 16 chains, 1547 cycles, 314 s

On the good netlist every chain measured its recorded length and polarity::

   SHIFT PASS: 16 chains, 1547 cycles, 345 s

Reset
-----

The ring's state register (``u_ring.state[1:0]``) is cleared by ``ring_reset`` through the last gate
of each bit's next-state logic, which takes the inverted reset (``_110683_``). In a copy of
``6_final.v`` that input was taken away. ``_158040_`` became an ``OR2x2_ASAP7_75t_R`` of its other two
inputs, and ``_211836_`` an ``OA21x2_ASAP7_75t_R`` of its other three. ``ring_out_valid``, whose own
register is still reset, was low during the reset and unknown from shortly after its end::

   ring_out_valid   ring_clk      140 samples: 124 unknown, 0 not low in reset, first in power-up at 284000 ps
   XCHECK FAIL: a control output is unknown after reset, or not low during its reset (205 s)

The four core outputs stayed known. On the good netlist::

   XCHECK PASS: wr_ready, rb_ready, egr_valid, map_valid, ring_out_valid, 195 s

Floorplan
---------

Two copies of ``3_place.odb`` were written with the Python interface of OpenROAD. In the first,
``u_descriptor.u_word_b.u_macro`` (``MX``) was given the orientation of word a, at the same lower-left
corner. The macro is ``FIRM``, and ``setOrient`` refuses a firm instance (``[ERROR ODB-0360]``), so
its status was set to ``PLACED`` around the change and back. In the second, the pin of ``map_valid``
was moved from the north edge to the south edge at the same x on M5::

   macro.setPlacementStatus("PLACED")
   macro.setOrient("R0")
   macro.setLocation(x, y)
   macro.setPlacementStatus(status)

   destroy(box)
   create(bpin, layer, x0, die.yMin(), x1, die.yMin() + height)

The good database gave ``82 passed, 0 failed``, and the bad copies::

   FAIL macro u_descriptor.u_word_b.u_macro fixed on sites, pins on M4 tracks, inside the core: FIRM at 186.084 43.224, pin centre 43.284
   FAIL descriptor b orientation: R0
   80 passed, 2 failed

   FAIL pin sides: 1 misplaced ['map_valid on south, not north']
   81 passed, 1 failed

The flipped macro also fails the track check, because its ``rd_out[0]`` pin leaves the M4 track when
it is mirrored. A first copy changed the orientation without restoring the location. ``setOrient``
keeps the instance's origin, so the macro moved 42 um north as well, and the check failed it on the
track check, the orientation, its south-west region and 2,078 cells inside its halo (78 passed, 4
failed).

Timing models
-------------

``scripts/compare_views.py`` was run later on the fifth pass's final database, in the trial of the run
record *Late and early timing models*, with the script of that record. The good input was the views
of that trial. The bad inputs were the single-library models of release 1.0, the SS early library
replaced by the late one, and the SS early library taken away. The release 1.0 run is the check's
standing failure case, and it is repeated with the 1.0 views (``pfr_top.v``, ``pfr_top.spef``,
``pfr_top_ss.lib`` and ``pfr_top_ff.lib`` of the fifth pass) in a folder of their own::

   python3 scripts/compare_views.py --views old_views --table bad/single/compare_views.tsv --single-library

The early library in place of the late one kept the late library's text under the name
``pfr_top_ss_early``::

   sed '1s/library (pfr_top_ss_late)/library (pfr_top_ss_early)/' pfr_top_ss_late.lib > pfr_top_ss_early.lib

.. list-table::
   :header-rows: 1

   * - input
     - corners
     - result
     - exit
   * - the trial's late and early models
     - SS, FF
     - ``PASS``, largest optimism 0.6 ps
     - 0
   * - the 1.0 models, ``--single-library``
     - SS, FF
     - ``FAIL 9589 figures``, up to 234.2 ps on early clock-to-output (``egr_data[6]``, SS)
     - 1
   * - SS early library replaced by the late one
     - SS
     - ``FAIL 1080 figures``, every early clock-to-output, up to 306.3 ps
     - 1
   * - SS early library taken away
     - SS
     - ``FAIL missing view .../pfr_top_ss_early.lib``, before any timing
     - 1

The swapped library failed on early clock-to-output alone, and its setup, hold and latency figures
passed as in the good run::

   compare_views: 1080 figures flatter the top by more than 5.0 ps, or are missing, or latencies differ by more:
     ss 15/15/4 egr_channel[0] clock-to-output early: block 422.9, model 633.9 ps

Not run
-------

The Makefile targets themselves were not run, only their scripts. The ff macro table was not made on
the bad SPEF, since the target's loop stops at ss. The floorplan check was not run in its CI form
(``--global-placement`` on ``3_1_global.odb``), and ``scripts/compare_views.py`` was not run on run H's
database. No check was changed for these runs.
