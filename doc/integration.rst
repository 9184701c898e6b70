PFR engine integration notes
============================

The program-failure recovery engine (``pfr_top``) is delivered as one hard block in ASAP7, placed
along the sequencer row with its clock corner toward the controller's clock block. It uses routing
layers M1 to M7 and leaves M8 and M9 to the chip grid. Its structure is described in *PFR engine
plan* and its behaviour in *PFR engine interface*.

The outline below is release 2.0's, whose RTL is frozen at commit f831189 and whose layout is not
yet signed off. Every other figure is still release 1.1's. Release 1.1's figures come from the sixth pass, a ``make signoff`` of commit 27567dd
from a clean checkout (run record *Sixth pass*), and from that pass's own sign-off run, unless a
table names another run. The views, timing models included, were written by that pass's ``make
views`` from its final database, which sign-off passed at level ``pfr`` (SIGNOFF PASS, 28 checks),
and ``make compare-views`` compared the models with the block in the same pass. The port hold table
was written afterwards on the same build by the commands of ``make port-hold-tables``, a target
added after commit 27567dd.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/pfr/views/``, each timing view
in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``pfr_top.gds``
     - layout of the routed block, with the standard cells kept as instances of the kit's cell
       layouts, on the platform's layer map. The four fakeram masters are empty cells, because the
       kit has no layout for them. The soft placement blockages between the parity tiers are left out.
   * - ``pfr_top.lef``
     - abstract of class ``BLOCK``: outline, signal pins on the die edge, ``VDD`` and ``VSS`` as M7
       straps, and the whole outline blocked on M1 to M7. Nothing is drawn or blocked on M8 or M9.
   * - ``pfr_top.v``
     - final netlist with the 16 scan chains stitched. It also holds the tap, fill and decap cells,
       which have no Liberty view, so a timer reads them as empty black boxes.
   * - ``pfr_top.spef``
     - parasitics extracted from the final layout. The kit has one rule set, so the same file
       serves SS and FF.
   * - ``pfr_top_ss_late.lib``, ``pfr_top_ss_early.lib``, ``pfr_top_ff_late.lib``,
       ``pfr_top_ff_early.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), a late and an early library for
       each corner (`Timing models`_). The cell takes the die area, and ``VDD`` and ``VSS`` are
       supply pins.
   * - ``pfr_top_func.sdc``, ``pfr_top_shift.sdc``
     - constraints of each mode as the block was signed off with them, with the clocks
       propagated. The register from whose clock arrival the port budgets count is named in the
       file, so it reads on the view netlist without the sign-off tool's ``sdc.tcl``.
   * - ``macro_clock_ss.tsv``, ``macro_clock_ff.tsv``
     - clock arrival and worst hold slack at each of the 20 macros (`Clock arrival and hold slack
       at the macros`_)
   * - ``port_hold.tsv``
     - worst hold slack at each interface's inputs and outputs, in both modes at SS, TT and FF
       (`Hold at the top`_), from ``make port-hold-tables``
   * - ``compare_views.tsv``
     - the timing models against the block's own timing, port by port, written by ``make
       compare-views`` (`Timing models against the layout`_)

The kit's SRAM models are characterized at one typical condition only, so every figure that
passes through a macro, in the models and in this document, is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die
     - 392.58 x 196.29 um (77,060 um2), origin at the southwest corner (release 1.1: 402.84 x
       201.42 um, 81,140 um2)
     - floorplan, fixed at release 2.0's RTL freeze (f831189)
   * - core
     - 388.26 x 194.13 um, from (2.16, 1.08) to (390.42, 195.21) (release 1.1: 398.52 x 199.26 um)
     - floorplan, fixed at release 2.0's RTL freeze (f831189)
   * - orientation
     - as drawn (R0), pins on the west, south and north edges, none on the east
     -
   * - routing
     - M1 to M7 inside the outline, M8 and M9 free for the chip
     -

Pins
----

Every signal pin lies on the die edge. Pins on the west edge are 0.024 um wide on M4 and 0.032 um
on M6, and pins on the south and north edges 0.024 um wide on M5. Within an interface's range each
pin sits across from its port register, so bits are not in order. Positions are in um along the
edge from the southwest corner, for release 2.0's outline, read from the placed database of a trial
pass on the RTL of commit f831189 (``3_place.odb``; pins are placed at global placement and do not
move afterwards). Release 1.1's positions are in this document at commit 27567dd.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 46 12

   * - edge
     - position
     - layers
     - ports
     - pins
   * - west
     - 1.55
     - M4
     - ``clk``, the lowest pin
     - 1
   * - west
     - 3.98
     - M6
     - ``rst_n``
     - 1
   * - west
     - 38.75 to 64.40
     - M4, M6
     - read-back: ``rb_valid``, ``rb_data[255:0]``, ``rb_last``, ``rb_error``, ``rb_tag[7:0]``,
       ``rb_ready``
     - 268
   * - west
     - 66.45 to 129.85
     - M4, M6
     - write ingress: ``wr_valid``, ``wr_ready[3:0]``, ``wr_data[255:0]``, ``wr_first``,
       ``wr_last``, ``wr_open``, ``wr_close``, ``wr_stripe[1:0]``, ``wr_desc[127:0]``
     - 395
   * - west
     - 131.87 to 193.31
     - M4, M6
     - register ring: ``ring_clk`` (136.67), ``ring_rst_n`` (137.23), ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]`` (138.00 to 157.20); scan:
       ``scan_in[15:0]``, ``scan_out[15:0]`` (131.87 to 175.25), ``scan_en`` (193.31)
     - 53
   * - south
     - 4.09 to 127.93
     - M5
     - program status: ``st_valid[7:0]``, ``st_status[63:0]``; all but four pins lie below 93 um
     - 72
   * - south
     - 103.07 to 171.80
     - M5
     - program egress: ``egr_valid``, ``egr_data[255:0]``, ``egr_channel[2:0]``,
       ``egr_kind[1:0]``, ``egr_last``, ``egr_ready``
     - 264
   * - north
     - 149.15 to 171.80
     - M5
     - map updates: ``map_valid``, ``map_kind[1:0]``, ``map_data[63:0]``, ``map_ready``
     - 68
   * - east
     -
     -
     - none
     - 0

Every data port is registered inside the block. Bits 7:1 of each status byte (``st_status``) and
the reserved bits of ``wr_desc`` are read by nothing.

Clocks
------

``clk`` (1.1 GHz, 909 ps) enters at the southwest corner and drives every core register and the
clock pins of the 20 macros. ``ring_clk`` (100 MHz) is asynchronous to ``clk`` and has its own
small tree in the northwest. In scan shift both clocks run at 100 MHz.

The specification asks for an insertion delay of 350 ps or less from the corner pin, to match the
sequencers' clock, and a skew of 80 ps or less over every ``clk`` sink, macro clock pins included.
The chip's clock tree must reach the ``clk`` pin that much earlier than the sequencers' registers.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure, ``clk``
     - SS
     - FF
     - run
   * - clock tree path in the timing models, earliest to latest register, 5% OCV, 5 ps edge at
       the pin
     - 206.4 to 310.5 ps
     - 147.4 to 214.7 ps
     - views
   * - the same in the block with 5% OCV, 15 ps edge at the pin (model at the same edge)
     - 208.7 to 313.0 ps (208.6 to 312.9 ps)
     - 149.0 to 216.4 ps (149.0 to 216.4 ps)
     - ``make compare-views``
   * - mean arrival at the port registers, from which the port budgets count
     - 269.3 ps
     - 184.9 ps
     - sign-off
   * - insertion delay to the latest sink, with the port driver of the SDC
       (``u_descriptor.stage_held``, behind two skew buffers of the ECO stage)
     - 328.2 ps
     -
     - ``make clock-checks``
   * - skew over every sink, macro clock pins included
     - 70.4 ps
     - 44.3 ps
     - ``make clock-checks``

The ECO stage's useful skew delays 121 registers by one clock buffer each, and
``u_descriptor.stage_held`` by two. It holds each such register to at most 70 ps after the earliest
``clk`` sink, so that the skew stays under the limit. The tree alone, before that useful skew, gave
58.0 ps at SS and 61.3 ps at FF after the clock stage (placement estimates) and 52.2 and 43.6 ps
after routing (extracted), with an insertion delay of 309.6 ps (``make clock-tree-record``): the
useful skew adds 18.2 ps at SS and 18.6 ps of insertion delay. The models' ``ring_clk`` tree path
is 112.6 to 141.9 ps at SS and 75.1 to 106.1 ps at FF at a 5 ps edge (block at a 15 ps edge:
114.7 to 144.2 and 76.5 to 107.5 ps), with a buffer at the ``ring_clk`` pin that the ECO stage put
there. The sign-off figures include the port driver that the SDC sets on every input, clock pins
included, and the models count from the edge at the pin, whose slew indexes their tables. The
clock tree paths in the models are the latencies that a clock tree builder at the top should
balance the ``clk`` pin against.

Port budgets
------------

A budget is the delay outside the block. It applies to the inputs and outputs of an interface
alike, ready wires included, and counts from the mean clock arrival at the block's port registers
(see `Clocks`_). Each mode's SDC names the register at that mean as ``-reference_pin``. Every
minimum delay outside the block is 0. Counted from an edge at the ``clk`` pin, an input with a
budget of 455 ps may therefore change no earlier than the mean arrival (269.3 ps at SS in
sign-off) and must be stable by the mean arrival plus 455 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - interface
     - budget
     - clock
   * - write ingress (``wr_``)
     - 455 ps
     - ``clk``
   * - read-back (``rb_``)
     - 410 ps
     - ``clk``
   * - program status (``st_``, inputs only)
     - 360 ps
     - ``clk``
   * - program egress (``egr_``)
     - 365 ps
     - ``clk``
   * - map updates (``map_``)
     - 410 ps
     - ``clk``
   * - register ring (``ring_in_``, ``ring_out_``)
     - 4.0 ns
     - ``ring_clk``
   * - scan chains 0 to 14 (``scan_in``, ``scan_out``)
     - 364 ps in ``func``, 4.0 ns in ``shift``
     - ``clk``
   * - scan chain 15
     - 4.0 ns
     - ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - 909 ps to the reset synchronizer, no hold check
     - asynchronous

In ``func`` the budgets use the register ``u_egress.delivered[0]`` for ``clk`` and
``u_ring.address[4]`` for ``ring_clk``. In ``shift`` the ``clk`` budgets use
``u_descriptor.disturbed[235]`` and the ``ring_clk`` budgets the same ring register. The ``func`` mode also bounds every crossing between ``clk`` and
``ring_clk`` to 909 ps without clock latency and leaves it without a hold check, because each one
passes a two-stage synchronizer or is held stable behind a synchronized toggle.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized in its own domain by a
two-stage synchronizer and used synchronously, and each is also synchronized into the other domain
to clear that domain's half of the ring handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - clears
     - keeps
   * - ``rst_n``
     - descriptor table, age counter, window, walker and relocation table, banks, egress, command
       queue, status order and the core registers. ``wr_ready``, ``rb_ready``, ``egr_valid`` and
       ``map_valid`` are low from at most four ``clk`` cycles after ``rst_n`` falls. After it
       rises, ``rb_ready`` rises three cycles later and ``wr_ready`` five, and statuses are taken
       from the third cycle. Ring accesses to core registers get an error response while the core
       is in reset.
     - ring node, ``BITMAP``, ``SPARE``
   * - ``ring_rst_n``
     - ring node and ``RING_STATUS``. ``ring_out_valid`` stays low and ring bytes are ignored until
       two ``ring_clk`` cycles after ``ring_rst_n`` rises. An access in flight is abandoned without
       a response.
     - everything in the core domain, ``CONTROL`` included

Each reset pin must be held low for at least 40 ns. ``rst_n`` must be the same reset that drives
the sequencers' egress and status logic and the ECC decoder's read-back queue, so that a core reset
clears both sides of those interfaces together. The full rules are in *PFR engine interface*,
section *Resets*.

Scan
----

The block has full scan with 16 chains, stitched by location after global placement. Each chain
starts at ``scan_in[n]`` and ends at ``scan_out[n]``, both on the west edge. Scan flops (``SDFH``)
have only an inverting output, which feeds the next scan input, so a bit is inverted at every
stage of a chain. ``scan_en`` selects the scan inputs and is the test enable of every clock gate.
It is held low in ``func`` and high in ``shift``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 5, 10
     - ``clk``
     - 1,446
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 1,447
   * - 15
     - ``ring_clk``
     - 145

Synchronizer stages are left off the chains. The order of every chain is in
``3_scan_chains.txt`` of the build, and the shift simulation of ``make own-checks`` shifted every
chain of the final netlist (1,547 cycles). In ``shift`` (both clocks at 100 MHz, 4.0 ns budgets)
sign-off gave a setup slack of 579.6 ps at SS, and hold was met at every corner.

Supply grid
-----------

The block's supply pins are its M7 straps. The chip grid on M8 and M9 connects to them where its M8
straps cross them, and the chip must connect to every M7 strap.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - followpins on every row, 0.018 um wide, 0.54 um pitch
   * - M5
     - vertical
     - 0.216 um wide, 5.4 um pitch; also the connection to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um wide, 5.4 um pitch
   * - M7
     - vertical
     - ``VDD`` and ``VSS`` straps 0.544 um wide and 0.544 um apart, each pair repeated every 10.8 um,
       ``VDD`` centred at x = 5.948 um and ``VSS`` at x = 4.86 um plus a whole number of
       pitches, each from y = 1.07 to 195.22 um. These are the block's pins.

Each net has 36 M7 straps, and so 180 crossings with the M8 straps below.

The static IR-drop analysis assumes chip M8 straps 40 um apart, crossing the block at y = 21.08,
61.08, 101.08, 141.08 and 181.08 um, and takes each crossing of an M7 strap as an ideal source. Each
macro draws the specification's figure (2.0 mW each ``fakeram_256x128``, 1.2 mW each
``fakeram_256x64``, 0.5 mW each for ``fakeram7_256x32`` and ``fakeram7_64x28``) and the cells draw
the power of the sustained workload.

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - where
   * - ``VDD``
     - 2.04% (12.8 mV of 0.63 V), within the 3% limit
     - the spare-list macro ``u_retire.u_spares.u_macro``
   * - ``VSS``
     - 1.96% (12.3 mV), within the 3% limit
     - the same macro

The block's drop counts from the M8 crossings. The drop in the chip grid down to them adds to it,
so the chip must share its own limit between the two levels, and a coarser M8 pitch than 40 um
raises the block's drop. The analysis runs at SS (0.63 V, 100 C). The spare-list macro is placed
across the row at y = 141.08 um, so a chip whose M8 straps miss that row raises the drop there most.

Power
-----

On the sustained workload (``+test=workload``, 100% ingress) at SS (0.63 V, 100 C), sign-off gave
138.9 mW, the total that its IR-drop analysis read. The figures are those of the release 2.0 second
pass (clean-checkout ``make signoff`` of commit ed6378b).

.. list-table::
   :header-rows: 1

   * - group
     - power
   * - macros (estimate)
     - 97.8 mW
   * - registers
     - 18.9 mW
   * - clock tree
     - 13.3 mW
   * - combinational logic
     - 8.9 mW
   * - total
     - 138.9 mW

Leakage is 5.1 mW of the total at SS. The
macros' part comes from their typical-only Liberty views and is an estimate. Activity comes from a
simulation without cell delays, so glitch power is left out.

Timing models
-------------

Each corner has a late and an early Liberty library of the one cell ``pfr_top``. Both hold the same
setup and hold arcs, clock tree paths and pins. The late library holds the latest clock-to-output of
each output and serves setup, and the early library holds the earliest and serves hold. The top
reads them as each corner's maximum and minimum library:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max pfr_top_ss_late.lib
   read_liberty -corner ss -min pfr_top_ss_early.lib
   read_liberty -corner ff -max pfr_top_ff_late.lib
   read_liberty -corner ff -min pfr_top_ff_early.lib

A library read without ``-max`` or ``-min`` serves both analyses, so a top that reads only the late
library times hold against the latest clock-to-output.

The figures are the block's own timing with its extracted parasitics under the ``func`` mode's
clocks, case analysis, false paths and derates (5% on cells and nets, 10% on the fakerams). They
hold no clock uncertainty and no delay outside the block, and they count from the edge at the
``clk`` or ``ring_clk`` pin. Because the derates are already in the figures, the top must set its
own derates on the block's instance (here ``u_pfr``) to 1:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_pfr]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_pfr]
   set_timing_derate -early -cell_check 1.0 [get_cells u_pfr]
   set_timing_derate -late -cell_check 1.0 [get_cells u_pfr]

OpenSTA's ``write_sdc`` leaves out a derate of exactly 1, so these lines must stay in the top's own
constraints and not only in an SDC that the timer writes back.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - pins
     - arcs
     - tables
   * - every data input
     - ``setup_rising`` and ``hold_rising`` to its clock, setup only at the resets
     - by slew at the clock pin (5 to 80 ps) and at the input (5 to 320 ps)
   * - every output
     - ``rising_edge`` from its clock, with the output slew
     - by slew at the clock pin and output load (0.72 to 46.08 fF)
   * - ``clk``, ``ring_clk``
     - ``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest arrival at a
       register clock pin, macros included
     - by slew at the clock pin
   * - ``scan_en``, bits 7:1 of each ``st_status`` byte, reserved ``wr_desc`` bits
     - none
     -

The ports ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[15]`` and ``scan_out[15]`` relate
to ``ring_clk`` and the others to ``clk``. An input's capacitance is that of its net inside the
block, wire and pins. Beyond a table's range the timer extrapolates, so each clock pin carries a
``max_transition`` of 80 ps, each other input 320 ps and each output a ``max_capacitance`` of
46.08 fF, which the top's slew and load checks report. The clock tree paths are the latencies that
``report_clock_latency -include_internal_latency`` adds at the top.

Timing models against the layout
--------------------------------

``scripts/compare_views.py`` times the view netlist with its SPEF in OpenSTA, and then a wrapper
that holds one instance of the timing model, read and derated as the top reads it (`Timing
models`_). Both sides get the same clocks, 5% OCV and zero port delays, at SS and at FF, under
three conditions of clock slew, input slew and output load (15 ps, 15 ps and 4 fF, then 30 ps, 60 ps
and 4 fF, then 60 ps, 240 ps and 20 fF). For every input it compares the setup and hold requirement against
the clock pin, for every output the late and early clock-to-output delay, and for each clock the
earliest and latest latency. It writes ``compare_views.tsv`` and fails when a view is missing or
unreadable, when a port lacks a figure on one side, when the model flatters the top by more than
5 ps on any figure, or when a latency differs by more than 5 ps. With ``--single-library`` it reads
one library a corner, in the form of release 1.0.

In the sixth pass the check passed on 12,648 figures and 24 latencies, at SS and FF over the three
conditions; 780 rows hold no figure on either side (hold at the resets, and the unread status and
descriptor bits). Every model figure lies within 0.6 ps of the block's own, and the latencies
within 0.1 ps. The table gives the largest amount, in ps, by which the models flatter the top in
each interface over the three conditions, from that pass's ``compare_views.tsv``. A negative figure
is pessimism.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - interface
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - late out SS
     - late out FF
     - early out SS
     - early out FF
   * - write ingress
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - -0.0
     - -0.0
   * - read-back
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - -0.0
     - -0.0
   * - program status
     - -0.0
     - -0.0
     - 0.1
     - 0.0
     -
     -
     -
     -
   * - program egress
     - -0.0
     - -0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.1
     - 0.6
     - 0.6
   * - map updates
     - -0.0
     - -0.0
     - 0.0
     - 0.0
     - 0.2
     - 0.1
     - 0.5
     - 0.6
   * - register ring
     - 0.1
     - -0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - -0.0
   * - scan
     - 0.0
     - -0.0
     - 0.1
     - 0.0
     - 0.1
     - 0.1
     - -0.0
     - -0.0
   * - resets
     - -0.0
     - -0.0
     -
     -
     -
     -
     -
     -

The models of release 1.0, one library a corner, failed the same check on 9,589 figures in a trial
on the fifth pass's database, by up to 73.2 ps on input setup, 24.0 ps on input hold and 234.2 ps
on early clock-to-output at SS (run record *Late and early timing models*).

Hold at the top
---------------

Hold across the boundary can be timed with the models, whose hold requirements and earliest
clock-to-output lie within 0.6 ps of the block's own (`Timing models against the layout`_), or flat
with ``pfr_top.v``, ``pfr_top.spef`` and the mode's SDC for the block. Either way the top must leave
the specification's 8 ps of hold uncertainty on every path that crosses the boundary.

The block's own side of each boundary path, with the mode's port budgets, a minimum delay of 0
outside the block and the 8 ps uncertainty, is in ``port_hold.tsv``. The table below gives the worst
hold slack over each interface in ps, with the count of ports that a path starts or ends at. An
input's figure is how much earlier than the budget's reference edge (the mean clock arrival at the
port registers, `Port budgets`_) the input may change and still meet hold. An output's figure is
the hold slack at the port with no minimum delay outside, from which the top's own hold requirement
there is taken.

.. list-table::
   :header-rows: 1
   :widths: 22 12 11 11 11 11 11 11

   * - interface, ports
     - direction
     - ``func`` SS
     - ``func`` TT
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` TT
     - ``shift`` FF
   * - write ingress, 383 of 391
     - input
     - 45.2
     - 27.2
     - 23.5
     - 53.3
     - 30.1
     - 15.7
   * - write ingress, 4
     - output
     - 261.2
     - 185.9
     - 130.6
     - 253.1
     - 183.0
     - 138.4
   * - read-back, 267
     - input
     - 45.1
     - 29.1
     - 24.9
     - 53.1
     - 32.0
     - 17.1
   * - read-back, 1
     - output
     - 126.8
     - 87.3
     - 51.7
     - 118.7
     - 84.4
     - 59.5
   * - program status, 16 of 72
     - input
     - 94.9
     - 54.8
     - 41.1
     - 102.9
     - 57.7
     - 33.3
   * - program egress, 1
     - input
     - 105.5
     - 59.0
     - 44.0
     - 113.6
     - 62.0
     - 36.3
   * - program egress, 263
     - output
     - 103.3
     - 70.2
     - 39.5
     - 95.2
     - 67.2
     - 47.2
   * - map updates, 1
     - input
     - 81.4
     - 44.4
     - 34.7
     - 89.5
     - 47.3
     - 26.9
   * - map updates, 67
     - output
     - 115.8
     - 81.1
     - 49.6
     - 107.7
     - 78.2
     - 57.4
   * - register ring, 9
     - input
     - 123.5
     - 88.9
     - 65.3
     - 123.5
     - 88.9
     - 65.3
   * - register ring, 9
     - output
     - 83.8
     - 49.3
     - 28.9
     - 83.8
     - 49.3
     - 28.9
   * - scan, 16 of 17
     - input
     - 34.8
     - 29.0
     - 32.5
     - 42.9
     - 31.9
     - 24.7
   * - scan, 16
     - output
     - 96.6
     - 65.8
     - 36.3
     - 88.5
     - 62.8
     - 44.1
   * - resets, 0 of 2
     - input
     - no hold check
     - no hold check
     - no hold check
     - no hold check
     - no hold check
     - no hold check

The worst input is ``wr_desc[18]`` (15.7 ps at FF in ``shift``, 23.5 ps in ``func``), and the worst
output ``ring_out_data[6]`` (28.9 ps at FF). Inputs that no path reads are counted in the table
file's ``ports`` column and left out of ``timed_ports``: bits 7:1 of each ``st_status`` byte, the
reserved ``wr_desc`` bits and ``scan_en``, which case analysis holds in each mode. The resets have no
hold check.

Inside the block the worst hold slack at FF is 12.0 ps in both modes, at
``u_descriptor.state[65][3]$_SDFFCE_PP0P_/SI`` (sign-off), and no endpoint lies under 6 ps (own
check ``hold_margin``). The sign-off tool's notes on ASAP7 (``signoff help closing``) report hold
inside a block 4 to 6 ps worse in flat timing at a top than in the block alone, which this margin
covers. No flat run at a top was made.

Clock arrival and hold slack at the macros
------------------------------------------

``scripts/macro_clock_table.tcl`` writes one table for each corner from the final database and its
extracted parasitics, with the ``func`` constraints and the port driver that they set on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - column
     - contents
   * - ``macro``
     - instance name of the macro
   * - ``master``
     - macro cell name
   * - ``clock_arrival_ps``
     - arrival of the rising ``clk`` edge at the macro's clock pin, from the ``clk`` pin
   * - ``input_hold_slack_ps``
     - worst hold slack over the address, write data, write enable and chip enable pins
   * - ``output_hold_slack_ps``
     - worst hold slack of the paths that start at the read data pins

.. list-table::
   :header-rows: 1

   * - corner
     - clock arrival
     - worst input hold slack
     - worst output hold slack
   * - SS
     - 257.8 to 284.7 ps
     - 62.6 ps (``u_descriptor.u_word_b.u_macro``)
     - 189.8 ps
   * - FF
     - 183.6 to 209.7 ps
     - 12.5 ps (``u_descriptor.u_word_a.u_macro``)
     - 171.3 ps

The tables are committed as ``doc/macro_clock_ss.tsv`` and ``doc/macro_clock_ff.tsv``, generated by
``scripts/macro_clock_table.tcl`` in the sixth pass's ``make macro-tables``, with a first line
naming the generator and the run. The port hold table is committed as ``doc/port_hold.tsv`` in the
same way.

Register ring
-------------

The engine is node ``0x50`` on the register ring, and its ``ID`` register reads ``0x50465231``.
Packets for other nodes pass through with one ``ring_clk`` cycle of delay a byte. The ring master
must send one packet at a time. The packet format and the registers are in *PFR engine interface*,
section *Registers*.

Write path obligations
----------------------

The engine relies on rules that the write path, the sequencers, the decoder and the ring master
must keep. They are listed in *PFR engine interface*, section *Write path obligations*.

What was run
------------

The sixth pass's ``make views`` wrote the layout views, the two SDC files and the four timing
models from its final database, one OpenROAD session each, and its ``make compare-views`` compared
the models with the block. The port hold table was written afterwards on that build with the
commands of ``make port-hold-tables``, one OpenROAD session a mode and corner. The pin positions
above were read from the fourth pass's ``pfr_top.lef`` with a short Python reading of the ``PIN``
rectangles, and the sixth pass's LEF was read the same way for the five pins named with positions.
The macro tables come from the sixth pass's ``make macro-tables``, the clock figures from its ``make
clock-checks``, and slack, IR drop and power from its sign-off run.

Not run on the sixth pass's views: a read-back of the GDS in KLayout (done on the second pass's
views, with 240 cell masters as instances and no shape on M8 or M9), DRC and LVS of the view GDS
(sign-off judged ``6_final.gds``, from which it differs only by the eight placement blockage boxes),
a chip-level placement or timing run with these views, a flat timing run at a top, and a timing
model of the ``shift`` mode or at TT. The models were read without a warning by OpenSTA in
``compare_views``, and they were compared with the block at loads of 4 and 20 fF and at slews
inside their tables only.
