Clock gate branches and split control taps
==========================================

The clock tree of commit d1ebd8b (*Clock tree on the current RTL*) had 553 ps of insertion delay and
104 ps of skew at SS. Its balancing had inserted 130 delay cells. Counting them per branch in
``build/pfr-c/4_cts.odb`` showed that every branch but one had 4 to 10 cells ahead of it, and the
walker's clock gate had none::

   clk_control_1 -> u_walker.u_clock_gate.u_icg delay_cells 0
   clk_control_2 -> clk_control_2_free delay_cells 4
   clk_bank_2 -> clk_bank_2_free delay_cells 10

The walker gate is the latest branch, and the stage balanced the whole block to it. Its path showed
why. The gate stood at the centre of its 746 registers (116.7, 108.3), which put it 107 um from its
tap, and the tree below it was four levels deep across two quadrants::

   clk_control_1                  BUFx16f_ASAP7_75t_SL ( 51.7, 150.1) arr 294.2
   u_walker.u_clock_gate.u_icg    ICGx8DC_ASAP7_75t_L  (116.7, 108.3) arr 345.8
   clkbuf_0_u_walker.gated_clk    BUFx12f_ASAP7_75t_SL (116.5, 109.1) arr 364.1
   clkbuf_1_1_0_u_walker.gated_clk                      ( 98.7, 126.4) arr 390.0
   clkbuf_2_2__f_u_walker.gated_clk                     ( 85.5, 153.6) arr 419.7
   clkbuf_leaf_2_u_walker.gated_clk BUFx8_ASAP7_75t_SL  ( 63.0, 172.8) arr 476.7

The free branches below the control taps were five levels deep as well, with 3,300 to 4,800 registers
a tap, against three levels in the bank regions.

Changes
-------

Three changes went into ``flow/cts.tcl`` and were run on the same placement of commit d1ebd8b:

1. A clock gate hangs on the branch buffer above the taps, where its own delay stands in for a tap's.
2. The registers of a control tap are split by the tap's quadrants into four free branches, each with
   its buffer at the centre of its registers.
3. A clock gate is cloned once for every tap region that its registers fall in. A region with fewer
   than 16 of them joins the nearest larger one, and the largest keeps the original cell. This made
   six clones: two each for the window and walker gates and one each for the gates of banks 1 and 3.

With the first two (``build/cts2``, stopped during timing repair) the latest register moved from 540
to 500 ps, and the walker gate was still the latest branch. Its tree over 746 registers in two
quadrants was about 200 ps deep, and its registers, at 500 ps, were the latest of the block against
350 to 460 ps at the other branches. The third was added for ``build/cts3``.

Balancing now assumes 20 ps a delay cell, as measured in the first tree, in place of 25 ps. The stage
also prints every branch's arrival before balancing (``build/cts3/4_cts.log``)::

   branch clk_bank_3_free/A before balancing: 351.6 ps
   branch clk_control_3_free_2/A before balancing: 460.0 ps
   branch u_walker.u_clock_gate.u_icg/CLK before balancing: 420.2 ps
   branch u_walker.u_clock_gate.u_icg_clone_2/CLK before balancing: 345.9 ps
   latest register arrival at ss: 460.0 ps

Results
-------

The project's scripts on each stage's database, with placement parasitics and clock wires estimated
on M5:

.. list-table::
   :header-rows: 1

   * - figure
     - d1ebd8b tree
     - gates cloned, taps split
     - limit
   * - skew at SS
     - 104.3 ps
     - 61.5 ps
     - 80 ps
   * - skew at FF
     - 71.6 ps
     - 37.6 ps
     - 80 ps
   * - insertion delay at SS
     - 552.8 ps
     - 472.4 ps
     - 350 ps
   * - delay cells in the tree
     - 130
     - 98
     -
   * - hold buffers
     - 3.65%
     - 3.56%
     - 10%
   * - SLVT cells
     - 8.5%
     - 8.4%
     - 35%
   * - setup WNS at SS after the stage
     - -139.4 ps
     - -131.2 ps
     -
   * - hold WNS at FF after the stage
     - 9.1 ps
     - 13.4 ps
     -

Skew now meets its limit with estimated wires. Insertion is 122 ps over. The latest branches are the
free branches of the control taps (441 to 460 ps before balancing), whose trees are still four
levels below a tap that the clock reaches at about 294 ps. The trunk's six buffer levels to a tap
account for the rest. These figures rest on clock wires estimated at M5's resistance, and the trunk
routes on M6 and M7 at double width, which took 67 ps off at global route in *Clock insertion delay*.
The routed figure is in *First routed pass*.
