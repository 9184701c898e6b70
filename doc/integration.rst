PFR engine integration notes
============================

The program-failure recovery engine (``pfr_top``) is delivered as one hard block in ASAP7, placed
along the sequencer row. Its outline is a rectangle twice as wide as tall, set at the first
synthesis and fixed at RTL freeze. It uses routing layers M1 to M7 and leaves M8 and M9 to the chip
grid. Its structure is described in *PFR engine plan* and its behaviour in *PFR engine interface*.

Hand-off views
--------------

The Makefile builds every view from the repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - layout of the routed block
   * - LEF abstract
     - outline, pins, routing obstructions on M1 to M7, supply pins on M7
   * - Liberty timing models
     - one at SS and one at FF, each written in a timing session that holds only its own corner,
       from the final database with extracted parasitics
   * - netlist
     - final netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - one file for each mode, ``func`` and ``shift``

The SRAM models of the kit are characterized at one typical condition only, so timing through the
macros in the Liberty models, and every figure derived from it, is an estimate.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 44 18 16

   * - edge and position
     - ports
     - budget
     - clock
   * - west, southwest corner
     - ``clk`` (lowest pin), ``rst_n`` beside it
     - asynchronous reset
     -
   * - west, lower third
     - ``rb_valid``, ``rb_data[255:0]``, ``rb_last``, ``rb_error``, ``rb_tag[7:0]``, ``rb_ready``
     - 410 ps
     - ``clk``
   * - west, middle third
     - ``wr_valid``, ``wr_ready[3:0]``, ``wr_data[255:0]``, ``wr_first``, ``wr_last``,
       ``wr_open``, ``wr_close``, ``wr_stripe[1:0]``, ``wr_desc[127:0]``
     - 455 ps
     - ``clk``
   * - west, upper third
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - 4.0 ns
     - ``ring_clk``
   * - west, upper third
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift mode only
     - ``clk``, chain 15 on ``ring_clk``
   * - south, west of the macros
     - ``st_valid[7:0]``, ``st_status[63:0]``
     - 360 ps
     - ``clk``
   * - south, west of the macros
     - ``egr_valid``, ``egr_data[255:0]``, ``egr_channel[2:0]``, ``egr_kind[1:0]``, ``egr_last``,
       ``egr_ready``
     - 365 ps
     - ``clk``
   * - north, west of the macros
     - ``map_valid``, ``map_kind[1:0]``, ``map_data[63:0]``, ``map_ready``
     - 410 ps
     - ``clk``
   * - east
     - none
     -
     -

A budget is the delay outside the block, and it applies to inputs and outputs of an interface
alike, ready wires included. Every data port is registered inside the block.

Clocks and resets
-----------------

``clk`` (1.1 GHz) enters at the southwest corner, from the controller's clock block beside the
sequencers. Its insertion delay from the pin to every sink, macro clock pins included, must be 350
ps or less, to match the sequencers' clock, with a skew of 80 ps or less. The clock tree run
measures both at SS and FF. ``ring_clk`` (100 MHz) is asynchronous to ``clk``. In scan shift both
clocks run at 100 MHz.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pin, and are synchronized inside
the block. ``rst_n`` must be the same reset that drives the sequencers' egress and status logic and
the ECC decoder's read-back queue, so that a core reset clears both sides of those interfaces
together. ``ring_rst_n`` resets only the ring node.

Register ring
-------------

The engine is node ``0x50`` on the register ring, and its ``ID`` register reads ``0x50465231``.
Packets for other nodes pass through with one ``ring_clk`` cycle of delay a byte. The ring master
must send one packet at a time. The packet format and the registers are in *PFR engine interface*,
section *Registers*.

Power
-----

The supply pins ``VDD`` and ``VSS`` are M7 straps. The chip grid on M8 and M9 connects to them
where its M8 straps cross them, and the block has no metal on M8 or M9. The block's static IR
analysis assumes a chip M8 strap crossing the M7 straps every 40 um, and takes each crossing as an
ideal source. The block's limit of 3% on each rail is its own share and counts from those crossings.
The drop in the chip grid down to M8 adds to it.

For the analysis each macro draws a fixed power: 2.0 mW for each ``fakeram_256x128``, 1.2 mW for
each ``fakeram_256x64`` and 0.5 mW for each of ``fakeram7_256x32`` and ``fakeram7_64x28``. The cells
draw the power of the sign-off power run on the sustained workload.

Clock arrival and hold slack at the macros
------------------------------------------

A script generates a table with one row for each of the 20 macros from the final database and its
extracted parasitics, at SS and FF, and the table is committed with its generator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - column
     - contents
   * - instance
     - hierarchical name of the macro
   * - master
     - macro cell name
   * - arrival SS, arrival FF
     - clock arrival at the macro clock pin, in ps from the ``clk`` pin
   * - hold slack SS, hold slack FF
     - worst hold slack over the macro inputs, in ps
   * - pin SS, pin FF
     - the input with the worst hold slack

Write path obligations
----------------------

The engine relies on rules that the write path, the sequencers, the decoder and the ring master
must keep. They are listed in *PFR engine interface*, section *Write path obligations*.
