Clock insertion delay for the third pass
========================================

``scripts/clock_insertion.tcl`` measured 356.2 ps at SS on the routed second pass (``build/next``,
``6_final.odb`` with ``6_final.spef``), against the specification's 350 ps. The latest sink is
``u_parity.bank[0].u_bank.entry_data[0][46]``, behind bank 0's clock gate. The figures below were
taken in one session on that database with the same SPEF read for both corners, clocks propagated and
the functional constraints, as ``scripts/clock_sinks.tcl`` times them.

Where the delay is spent
------------------------

The latest sink's clock path at SS, as ``report_checks -format full_clock_expanded`` gave it, split
into cell and wire from the arrivals at each buffer's input:

.. list-table::
   :header-rows: 1

   * - part
     - cells and wire
     - delay (ps)
     - arrival (ps)
   * - clock pin
     - port with the constraints' driving cell (``BUFx2``)
     - 12.9
     - 12.9
   * - trunk
     - ``clk_trunk_0`` beside the pin
     - 23.1
     - 36.0
   * - trunk
     - 144 um on M6 and M7 (14.3), ``clk_trunk_1`` (26.3)
     - 40.6
     - 76.6
   * - trunk
     - 141 um (17.7), ``clk_center`` (30.6)
     - 48.3
     - 125.0
   * - east branch, middle level
     - 102 um (16.7), ``clk_east`` (29.4)
     - 46.1
     - 171.1
   * - east branch
     - 50 um (7.3), ``clk_east_0`` (25.2)
     - 32.5
     - 203.6
   * - balancing
     - one ``BUFx2_ASAP7_75t_L`` delay cell, 31 um off the branch
     - 43.4
     - 247.1
   * - bank 0 clock gate
     - ``ICGx8DC`` (SLVT)
     - 26.3
     - 273.4
   * - local tree
     - ``BUFx12f`` 27 um south (9.3), driving 12 leaves (28.1)
     - 37.4
     - 310.7
   * - leaf
     - ``BUFx8`` (6.2 wire, 36.0 cell), 15 registers
     - 42.2
     - 352.9
   * - leaf wire
     -
     - 3.2
     - 356.2

At FF the same sink is clocked at 241.4 ps. Every buffer from the pin to the taps is a
``BUFx16f_ASAP7_75t_SL``.

The taps and the branches below them, at SS:

.. list-table::
   :header-rows: 1

   * - tap
     - delay cells ahead of the tap
     - tap input (ps)
     - tap output (ps)
     - latest register below (ps)
   * - ``clk_bank_0``
     - 1
     - 237.4
     - 260.0
     - 354.6
   * - ``clk_bank_1``
     - 4
     - 292.5
     - 316.1
     - 352.9
   * - ``clk_bank_2``
     - 4
     - 289.9
     - 313.6
     - 351.2
   * - ``clk_bank_3``
     - 5
     - 307.4
     - 329.3
     - 354.0
   * - ``clk_control_0``
     - 0
     - 204.0
     - 230.0
     - 340.3
   * - ``clk_control_1``
     - 0
     - 203.9
     - 229.2
     - 338.3
   * - ``clk_control_2``
     - 0
     - 206.4
     - 233.6
     - 346.6
   * - ``clk_control_3``
     - 0
     - 206.2
     - 232.6
     - 340.9

No control branch has a delay cell. The latest of them, ``clk_control_2_free_1`` (1,605 registers,
``u_parity.ppa[1][18]`` at 346.6 ps), is the branch that every other branch was balanced to. Below
its tap it spends 113 ps in three buffers: the free buffer (9.7 ps of wire, 30.5 ps of cell), one
level of the local tree (34.9 ps) and the leaf (35.5 ps). The bank branches ended 4 to 10 ps after it
(351.2 to 356.1 ps), because they were balanced on the clock stage's estimate, which put the control
branch at 414.0 ps and the bank branches at 408 to 415 ps. The trunk and branch wiring is timed there
as single-width M5 (19.3 ohm/um, 0.172 fF/um). The extracted trunk has 11.9 ohm/um on M6 and 12.4 on
M7, the single-width resistance, although it is three times as wide, and about 0.10 fF/um at double
spacing. The pin to ``clk_center`` therefore took 125.0 ps routed against 177.2 ps in the estimate,
and the control branches, with 20 um more trunk wire and no delay cell, gained more from routing
than the padded bank branches.

Of the 356.2 ps, 125.0 ps are spent before the bank and control branches part, 78.6 ps in the two
branch levels, 43.4 ps in balancing and 109.2 ps in the gate and the local tree. The trunk buffers
stand about 145 um apart, near the best repeater spacing for the extracted wire, so the trunk itself
has little to give. By the SS tables, larger buffers do not help either. At the 16 to 35 fF that the
trunk stages drive, ``BUFx24`` is 1 to 2 ps slower than ``BUFx16f``. A ``BUFx12f`` leaf would be about
10 ps faster than the ``BUFx8``, but its 1.5 fF more input load on each of 12 to 16 leaves costs the
level above 7 to 9 ps. The tree is SLVT throughout already.

Change
------

Two buffer levels and the detour of the control branches are taken out of the tree in
``flow/cts.tcl``, and the tree is balanced on a wire model nearer to the routed one:

* ``clk_center`` drives ``clk_east_0`` and ``clk_east_1`` itself. The middle buffer ``clk_east`` is
  gone.
* ``clk_west_0`` and ``clk_west_1`` hang on ``clk_trunk_1``, which stands in the control region at
  (102, 53). The control taps were fed through ``clk_center`` and ``clk_west``, 97 um east and back.
* Clock wires are estimated on M6 (11.9 ohm/um, 0.176 fF/um) in place of M5 in the clock stage. The
  tree is no longer symmetric, and on M5 the branches with the least trunk wire would be padded to a
  target that routing takes away from the others.

Taps, gates, local trees, the wide rule on the trunk and ``ring_clk_edge`` are unchanged.

Trial on the second pass's placement
------------------------------------

The changed stage ran on the second pass's placed database (``3_place.odb``, the same in
``build/next`` and ``build/ctsy``) in ``build/clk3-c``, 3 threads, in 48 min 49 s, with 2.8 GB at
most. ``build/ctsy`` holds the same stage before the change on the same placement. The changed
stage's log read::

   latest register arrival at ss: 337.6 ps
   delay cells in the tree: 51
   delay cells at macro inputs: 2274
   [INFO RSZ-0032] Inserted 7501 hold buffers.
   cts ss: setup wns -59.0 tns -1687.9, hold wns 19.3 tns 0.0
   cts ff: setup wns 128.4 tns 0.0, hold wns 13.7 tns 0.0

The project's scripts on the stage's database, with placement parasitics and clock wires estimated on
M5 as the scripts do, gave::

   clock_insertion_ps 383.7 (u_parity.bank[2].u_bank.entry_data[0][256]$_DFFE_PP_/CLK at ss, limit 350)
   clock_skew_ps 57.5 (ss 46.2, ff 57.5, limit 80)

.. list-table::
   :header-rows: 1

   * - figure
     - before (``build/ctsy``)
     - after (``build/clk3-c``)
     - limit
   * - insertion at SS, placement estimate on M5
     - 415.5 ps
     - 383.7 ps
     - 350 ps
   * - skew SS / FF, placement estimate on M5
     - 40.1 / 27.8 ps
     - 46.2 / 57.5 ps
     - 80 ps
   * - latest branch before balancing, stage's own estimate
     - 414.7 ps (M5)
     - 337.6 ps (M6)
     -
   * - delay cells in the tree
     - 31
     - 51
     -
   * - setup WNS / TNS at SS after the stage
     - -62.8 / -3,348.0 ps
     - -59.0 / -1,687.9 ps
     -
   * - hold WNS at SS / FF after the stage
     - 27.3 / 14.2 ps
     - 19.3 / 13.7 ps
     -
   * - hold buffers inserted
     - 6,985
     - 7,501
     -
   * - insertion at SS, routed
     - 356.2 ps (``build/next``)
     - not routed
     - 350 ps

The placement estimate fell by 31.8 ps on the same wire model. The branches that the stage balanced
on M6 end 46 ps apart at SS and 57 ps at FF when timed on M5, against 40 and 28 ps before. The likely
cause, not checked further, is that the control branches are now padded with delay cells, which gain
more from SS to FF than the trunk wire of the bank branches does.

The clock-pin slew of the ring's west-edge registers was timed with the TT libraries alone and the
same placement estimate (``ring_clk_edge``, 10 registers): at most 6.7 ps, and 13.7 ps over every
``ring_clk`` register.

Not run
-------

The trial was not routed, so the routed insertion delay of the changed tree is not known. A global
route of the stage's database (``flow/route.tcl``'s layers and adjustments, no repair) had not removed
its overflow after 26 extra iterations when this record was written, against 7 for ``build/ctsy``.
The macro clock table needs a SPEF and was not run on the trial. The clock-pin slew was timed on
placement parasitics only, not with sign-off's extraction that gave 113.9 ps on the second pass.
