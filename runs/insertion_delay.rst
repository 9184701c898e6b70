Clock insertion delay
=====================

``clk`` enters at the southwest corner pin and reaches 140,000 cells and 20 macros through a designed
trunk of three ``BUFx16f`` buffers to the central driver, an H-tree branch to eight taps and the local
trees that clock tree synthesis builds below each tap. On the clock tree database of *Clock tree and
global route* (``4_cts.odb``), the latest register is clocked 464.8 ps after the pin at SS, against
the specification's 350 ps. The figures below come from sessions on that database and on a trial tree,
with placement parasitics and clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), at SS
with the late derate of the constraints.

Latest register on the stage's tree
-----------------------------------

The latest sink is ``u_window.entry_lpn[29][15]`` behind the window's clock gate on tap
``clk_control_3``. Its clock path, as ``report_checks -format full_clock_expanded`` gave it::

   Fanout    Cap   Slew  Delay   Time   Description
        1    3.9   34.6   15.3   15.3 ^ clk (in)
        1   26.7   19.1   26.0   41.2 ^ clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
        1   26.9   23.6   65.3  106.5 ^ clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
        2   38.7   36.2   69.3  175.8 ^ clk_center/Y (BUFx16f_ASAP7_75t_SL)
        2   21.8   26.2   50.4  226.2 ^ clk_west/Y (BUFx16f_ASAP7_75t_SL)
        2   21.8   24.6   33.7  259.9 ^ clk_west_1/Y (BUFx16f_ASAP7_75t_SL)
        3   22.6   24.9   33.8  293.7 ^ clk_control_3/Y (BUFx16f_ASAP7_75t_SL)
        1    5.8   39.4   50.8  344.5 ^ clk_delay_3439149/Y (BUFx2_ASAP7_75t_L)
        1    2.7   10.0   22.0  366.5 ^ u_window.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
        8   32.7   38.1   24.3  390.8 ^ clkbuf_0_u_window.gated_clk/Y (BUFx12f_ASAP7_75t_SL)
       10   18.1   24.3   33.1  423.9 ^ clkbuf_3_1_0_u_window.gated_clk/Y (BUFx12f_ASAP7_75t_SL)
       16   15.3   28.7   36.8  460.7 ^ clkbuf_leaf_81_u_window.gated_clk/Y (BUFx8_ASAP7_75t_SL)
                   30.7    4.2  464.8 ^ u_window.entry_lpn[29][15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The free registers of the same tap (``u_window.compare_age[3]``) are clocked at 435.0 ps through
five buffers below the tap::

        1    2.6    9.0   19.4  313.1 ^ clk_control_3_free/Y (BUFx12f_ASAP7_75t_SL)
        4   17.6   23.2   19.3  332.4 ^ clkbuf_0_clk_control_3_free/Y (BUFx12f_ASAP7_75t_SL)
        4   21.1   27.7   29.0  361.4 ^ clkbuf_2_1_0_clk_control_3_free/Y (BUFx12f_ASAP7_75t_SL)
       14   26.4   31.6   35.8  397.2 ^ clkbuf_4_5__f_clk_control_3_free/Y (BUFx12f_ASAP7_75t_SL)
       16   13.6   26.3   37.1  434.3 ^ clkbuf_leaf_56_clk_control_3_free/Y (BUFx8_ASAP7_75t_SL)

.. list-table::
   :header-rows: 1

   * - part
     - cells and wire
     - delay at SS (ps)
     - plan (ps)
   * - trunk
     - pin, three ``BUFx16f``, 294 um in two segments of 142 um
     - 175.8
     - 115
   * - branch
     - ``clk_west``, ``clk_west_1``, tap, three segments of about 100 um
     - 117.9
     - 125
   * - below the tap, gated
     - delay cell, ``ICGx8DC``, three tree levels
     - 171.1
     - 95
   * - below the tap, free
     - free buffer, root buffer, three tree levels
     - 141.3
     - 95

Diagnosis
---------

The trunk is slow because its wire is timed as single-width M5. Each 142 um segment carries 24.4 fF
of wire (``report_net``: wire capacitance 24.35 and 24.53 fF) at 19.3 ohm/um, and its stage takes 65
to 69 ps, against 26 ps for the same buffer on a short wire, so about 40 ps of each stage is wire. The
routed trunk is no faster. The global route of ``5_1_grt.odb`` put ``clk_trunk_0``, ``clk_trunk_1``
and ``clk_center`` on M4 and M5 (``5_1_route.guide``) and ``clk_west`` on M4, because the routing
layers for clock nets are M4 to M7. The rule ``clock_trunk`` sets width and spacing on M6 and M7 only,
and the stage warns for every other layer::

   [WARNING ODB-1003] (M3) layer's width from (clock_trunk) NDR is not defined. Using the default value 0.018

So the trunk is routed at single width on M4 and M5, which is why the global-route estimate (488.5 ps)
is worse than the placement estimate, not better.

The trunk's buffers are not the limit. A trial with four segments of 71 um (below) made the trunk 9 ps
slower on the same wire model, because each added ``BUFx16f`` costs about 22 ps and saves less wire
delay than that.

Timed on M7, the trunk and branch shrink by 53 to 77 ps. The same session was timed with the clock wire
model changed, which leaves every net up to the taps' inputs a trunk net, so the arrival at the taps'
inputs depends on the trunk alone. Double width takes half of M7's 12.5 ohm/um, and the capacitance is
bracketed between M7's 0.147 fF/um and 0.200 fF/um, because the extraction rules give only the minimum
width.

.. list-table::
   :header-rows: 1

   * - clock wire model
     - ``clk_center/Y`` (ps)
     - control tap input (ps)
     - bank tap input (ps)
   * - M5, 19.3 ohm/um, 0.172 fF/um (the flow's)
     - 175.8
     - 267.9
     - 263.4
   * - M7, 12.5 ohm/um, 0.147 fF/um
     - 142.7
     - 219.1
     - 215.4
   * - M7 double width, 6.3 ohm/um, 0.147 fF/um
     - 123.4
     - 190.8
     - 187.5
   * - M7 double width, 6.3 ohm/um, 0.200 fF/um
     - 138.1
     - 214.2
     - 209.8

The balancing overshoots the latest branch. It takes 448.2 ps as its target (the latest register
branch before any delay cell) and inserts ``max(1, int(gap / 25))`` cells for any gap over 12 ps. A
``BUFx2`` with its input wire takes 36 to 51 ps at SS, not 25, so the window's gate got one cell of
50.8 ps and became the latest branch at 464.1 ps. This costs 16.6 ps of
insertion delay.

The local trees are deeper than the plan allows. The control taps carry 3,273 to 4,806 free
registers each (``CTS-0010``), and the tree builder reports ``Path depth 4 - 5`` with 302 leaf buffers
of 16 sinks for ``clk_control_2_free``. The free buffer and the root buffer that the tree builder adds
stand back to back (1.5 um apart) and take 19 ps each, so one stage below every tap does no work. The
clock gate itself is not a problem (22.0 ps for ``ICGx8DC`` driving 2.7 fF), and neither is the Vt
of the tree, which is SLVT throughout.

Trial
-----

A trial of the clock stage ran on a copy of the placed database up to the
balancing, with three changes: four trunk segments in place of two, sink clusters of up to 30 within
40 um in place of 16 within 25 um, and balancing at 45 ps a cell with the count rounded (``round(gap /
45)``, so that a gap under 22.5 ps gets no cell). Timing repair, hold repair and legalization were not
run. ``scripts/clock_insertion.tcl`` gave::

   clock_insertion_ps 460.2 (u_parity.bank[3].u_bank.entry_data[0][31]$_DFFE_PP_/CLK at ss, limit 350)

.. list-table::
   :header-rows: 1

   * - figure
     - stage's tree (ps)
     - trial (ps)
   * - latest register branch before balancing
     - 448.2
     - 450.2
   * - insertion delay at SS
     - 464.8
     - 460.2
   * - pin to ``clk_center/Y``
     - 175.8
     - 185.0
   * - below ``clk_control_3``, free registers
     - 141.3
     - 138.7
   * - leaf stage, ``BUFx8``
     - 36.8 (16 sinks)
     - 58.3 (30 sinks)
   * - delay cells in the tree
     - 42
     - 30
   * - skew at SS (``scripts/clock_skew.tcl``)
     - 55.7
     - 59.2
   * - skew at FF
     - 29.6
     - 31.7

The stage's skew figures are those of *Clock tree and global route*. Larger clusters cut the depth of the control trees to ``3 - 4`` but made each leaf stage up to 58 ps,
and the latest free register still saw five buffers below its tap. The rounded balancing brought the
overshoot from 16.6 to 10.0 ps (a 36.2 ps cell on bank 3's gate, whose gap was about 26 ps). The balancing change was run only together with the other two, so it is not yet in the flow.

Proposed fix
------------

* Route the trunk and branch where the plan puts them, with ``set_routing_layers -signal M2-M7 -clock
  M6-M7`` in ``flow/route.tcl`` (now in the flow), and time them in the clock stage with double-width M7 parasitics
  rather than M5. By the table above this takes 53 to 77 ps off every sink.
* Balance with the measured cell delay and a rounded count (a change kept out of the flow until it is run alone), which brings the latest
  branch to within about 10 ps of the target.
* Remove one of the two back-to-back buffers below each tap (about 19 ps), for example by giving the
  free registers' tree root the tap's position and drive.

With the first two, the stage's tree would be clocked at about 381 to 405 ps (464.8 ps less 53 to 77
ps on the trunk and about 7 ps of overshoot), so the limit of 350 ps still needs 30 to 55 ps from the
local trees.

Global route with the trunk on M6 and M7
----------------------------------------

The stage's tree (``4_cts.odb``) was routed globally with the settings of ``flow/route.tcl`` except
``set_routing_layers -signal M2-M7 -clock M6-M7``. The guides put ``clk_trunk_0``, ``clk_trunk_1``,
``clk_center``, ``clk_control_3`` and the tree's inner nets on M6 and M7, while the leaf nets stayed on
M1 to M3, so the clock range held only above the leaves. The route ended without overflow::

   Total          8830667       2441955           27.65%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:36

With parasitics from this route (``estimate_parasitics -global_routing``) the same session read::

   grt trial: clk_center/Y=128.8, clk_control_0/A=202.7, clk_control_3/A=202.4, clk_bank_0/A=200.0, clk_bank_3/A=199.4
            397.85 network latency u_window.entry_lpn[29][15]$_DFFE_PP_/CLK

The latest register is then clocked at 397.9 ps, against 488.5 ps from the stage's own global route,
and the trunk takes 128.8 ps (plan 115). The estimate models no double width, so the routed trunk
should be faster still once extracted.

Not run
-------

The global route with the trunk on M6 and M7 was not followed by timing repair, detailed routing,
extraction or the clock checks, and ``scripts/clock_insertion.tcl`` was not run on it. Its database
was not written. The balancing change was not run on its own, and setup and hold were not repaired or measured on the trial. The
free-buffer removal was not tried.
