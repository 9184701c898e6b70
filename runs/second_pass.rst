Second pass: the RTL after freeze, a shallower clock tree and repair at global route
====================================================================================

``make signoff`` in ``build/next``, on the RTL of commit 00fe222 and the flow of commit 7fa38f2: the three
post-freeze RTL changes (a lower page freed when its pairing page leaves the table, the ingress beat
counters fed from registers only, ``WINDOW_DEPTH`` 16), the clock tree of commit 1224d23 with the
trunk at three times the minimum width, and repair after global routing.

Clock tree
----------

On the first pass's placement (trial in ``build/ctsx``, 4 threads, clock wires estimated at M5) the
tree's latest branch was set by the control region. ``clk_west_1`` drove two control taps and six clock
gates, which made those taps 15 to 20 ps later than the other two; the tree builder put a root
buffer beside every tap, free buffer and gate; the bank free registers had a stage more than needed;
and balancing assumed 20 ps a delay cell where the first cell of a branch took 27 to 43 ps::

   clk_control_2 in 289.0     clk_control_0/1 in 270.0
   clk_control_3_free_1 (128.0,169.4) out 393.4
   clkbuf_0_clk_control_3_free_1 (128.0,168.6) out 413.4
   latest register arrival at ss: 476.3 ps, 483.3 ps after balancing

Gates and macro leaves now hang on the branch buffer in the bank region and on a second buffer beside
each control tap, the tree builder's 32 root buffers are taken out, the bank taps go back to the
channel mid-points after the tree, the gates take the SLVT ICG, and balancing counts each branch's
measured delay a cell. Hung on the tap itself, the gates had delayed its free branches in the same way
as the two control taps above. Taking out the root buffers took about 15 ps off each free branch and 8
to 10 ps off each gate, and the tree builder had moved the bank taps 10 to 22 um off the channel
mid-points. On the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - insertion at SS (``scripts/clock_insertion.tcl``)
     - 486.6 ps
     - 416.1 ps
     - 350
   * - skew SS / FF
     - 47.5 / 31.3 ps
     - 48.9 / 31.0 ps
     - 80
   * - setup WNS / TNS at SS after the stage
     - -75.9 / -955.9 ps
     - -57.2 / -434.3 ps
     -
   * - hold at FF
     - 6.7 ps
     - 7.6 ps
     -
   * - hold buffers
     - 3.98%
     - 3.80%
     - 10%
   * - delay cells in the tree
     - 125
     - 37
     -

Routing
-------

Global routing took 44 minutes against 3 on the first pass::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_delay_1938011
   [INFO GRT-0303] Global routing runtime = 00:44:18

The balancing cells take the wide rule of the branch net that they are inserted on, and at three times
the minimum width one of them, among the hold buffers in front of bank 0, could not be routed with it.
The clock stage now takes the rule off the delay cells' nets (not yet in this build).

The first pass's 96.1 ps of clock slew at TT was at the ring's output registers, which sit at the
west edge beside their ports. They shared two of the tree builder's leaves with the ring node, which
drove 100 to 165 um of wire. The clock stage now gives the edge registers a buffer of their own (not
yet in this build either).

Repair on global-route parasitics, new in this pass, took setup at SS from -302.8 ps to +2.2 ps and
left hold met::

   global route ss: setup wns -302.8 tns -28641.5, hold wns 21.4
   global route ff: setup wns -167.1 tns -167.1, hold wns 6.8
   global route repaired ss: setup wns 2.2 tns 0.0, hold wns 24.7
   global route repaired ff: setup wns 95.0 tns 0.0, hold wns 9.4

No pin was over the slew or capacitance limits after the repair.

The two clock-stage fixes that followed (delay cells without the wide rule, and a buffer of their own
for the ring's edge registers) were tried on the same placement up to global routing in
``build/ctsy``: global routing took 3 min 48 s with no rule dropped, and read::

   global route ss: setup wns -57.2 tns -22357.3, hold wns 18.6
   global route ff: setup wns 148.2 tns 0.0, hold wns 7.5
   global route repaired ss: setup wns 5.8 tns 0.0, hold wns 23.9
   global route repaired ff: setup wns 178.0 tns 0.0, hold wns 9.1

Detailed routing and final stage
--------------------------------

Detailed routing converged in six passes (27,617, 4,684, 3,393, 103, 4, then 0 violations)::

   [INFO DRT-0267] cpu time = 08:09:20, elapsed time = 01:06:34, memory = 26617.41 (MB), peak = 28812.20 (MB)

Wire length is 1,409,142 um with 1,676,922 vias. The final stage, now timing with its SPEF read back,
gave::

   final ss: setup wns -15.3 tns -220.7, hold wns 5.6 tns 0.0
   final ff: setup wns 182.7 tns 0.0, hold wns -3.8 tns -3.8

Against the repaired global route, sign-off's extraction read setup at SS 17.5 ps lower (+2.2 to
-15.3 ps) and hold at FF 16.2 ps lower (+9.4 to -6.8 ps), the hold on the read-back inputs. Its 34
pins over slew were on nets of 250 um and more behind the west-edge port buffers, which read 380 ps
at sign-off where global route had put them under the limit.

Own checks on the final database
--------------------------------

Run by hand with the commands of ``make clock-checks``, ``make macro-tables``, ``make own-checks``
and ``make views``, because the build's make chain was stopped after the final stage (its later
targets would have rebuilt the build from synthesis, whose settings had changed since):

.. list-table::
   :header-rows: 1

   * - check
     - second pass
     - first pass
     - limit
   * - skew over every ``clk`` sink, macro pins included
     - 63.5 ps SS, 44.4 ps FF
     - 57.8 ps SS, 38.4 ps FF
     - 80 ps
   * - insertion delay from the corner pin
     - 356.2 ps (``u_parity.bank[0].u_bank.entry_data[0][46]`` at SS), missed
     - 431.1 ps
     - 350 ps
   * - hold buffers
     - 3.16% (9,546 cells, 664.2 of 21,038.3 um2)
     - 3.98%
     - under 10%
   * - SLVT share
     - 7.6% (11,424 of 151,283 cells)
     - 8.4%
     - 35%
   * - macro clock table, worst hold at a macro
     - 63.3 ps SS, 12.4 ps FF
     - 57.7 ps SS, 7.5 ps FF
     - no negative slack
   * - scan shift simulation
     - 16 chains, 1,548 cycles, pass
     - pass
     -
   * - four-state reset check
     - pass
     - pass
     -

The routed tree is 75 ps faster than the first pass's. The register named in the insertion figure
keeps its array name from before the synthesis change, which this build does not carry.
