Detailed routing at the control region's macros
===============================================

The first detailed routing of the design ran ``flow/route.tcl`` on the clock-tree database of commit
d1ebd8b (``build/pass1``, the tree of *Clock tree on the current RTL*). Global routing was clean::

   [INFO GRT-0018] Total wirelength: 1726633 um
   Total   8956914   2465815   27.53%   0 /  0 /  0
   global route ss: setup wns -111.8 tns -9241.8, hold wns -5.0
   global route ff: setup wns 109.0 tns 0.0, hold wns 0.6

Pin access took 18 minutes, and the router stopped early in its first pass::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net u_retire.bitmap_rdata\[0\] in worker of
     routeBox ( 191520 199500 ) ( 195510 201420 ).

Every net that stopped it ends on a pin of the two descriptor macros, the bitmap macro or the spare
list macro: their read data, the delay cells at their inputs and the clock leaf of the control tap
that serves them. Each routeBox holds the west edge of one of these macros, where all their pins lie
on M4. No net of a parity macro was named.

First fix: a pin channel
------------------------

The 3.5 um beside the 2 um halo of the descriptor macros held 1,658 cells, most of them repair
buffers of long nets and hold buffers. ``flow/route.tcl`` now clears a channel from 2.5 to 6.5 um
beside the pin edge of each of the four macros before global routing (2,078 cells moved, the largest
by 12.8 um) and legalizes again. On the tree of *Clock gate branches and split control taps*
(``build/pass3``) the router stopped in the same way, on the same macros::

   [ERROR DRT-0255] Maze Route cannot find path of net mem_rdata_a\[24\] in worker of routeBox
     ( 183540 7980 ) ( 187530 11970 ).

So crowding beside the pins is not the cause.

What was checked
----------------

- The macros' LEF obstructions cover M1 to M4 over the whole macro, pins included, for the parity
  macros as well, so the pins can only be reached on M4 from outside the macro edge or by a via from
  M5.
- No supply strap lies over or beside the failing pins (``build/pass3/5_1_grt.odb``).
- The global route guide of ``u_retire.bitmap_rdata[12]`` reaches the pin's gcell on M4.
- Alignment of the pins to the M4 tracks (y) and the M5 tracks (x) does not separate the failing
  macros from the parity macros: the south parity macros are as far off the M4 grid as the
  descriptor macros, and the north parity macros are placed like the bitmap macro.
- The macros are placed with ``setLocation`` on the row and site grid, not on the routing track
  grid that ``place_macro`` snaps to.

Cause: pins between M4 tracks
-----------------------------

Two trials moved only the four control-region macros on the same database. Moved in x, so that an
M5 track runs through the middle of each pin (``build/expx``), the router stopped on the same nets.
Moved in y by 12 or 24 nm, so that an M4 track runs through the middle of each pin
(``build/expy``), the router passed those macros, and stopped instead at the first parity macros it
reached, all four of bank 3, whose pins still lay between tracks::

   [ERROR DRT-0255] Maze Route cannot find path of net u_parity.bank\[3\].u_bank.slice\[3\].u_sram.rdata\[75\]
     in worker of routeBox ( 383040 175560 ) ( 387030 179550 ).

All 22 stops of that trial lie at bank 3's pin columns (x 367 and 383 um) and none at the control
macros. The pins are 24 nm tall at a multiple of 48 nm from the macro's origin, so a macro whose
origin is off the M4 grid has every pin between two tracks, and the router's off-track access into
a pin that the macro's M4 obstruction surrounds finds no path. Rows of 270 nm put the south tier's
origin (1.080 um) 24 nm off the grid, and the mirrored north tier's 12 nm off.

Fix
---

``flow/floorplan.tcl`` now moves each macro by up to 36 nm toward the middle of the core, until its
pins are centred on M4 tracks, and the floorplan check holds every macro to that (on the earlier
placement of commit d1ebd8b it fails all 20). The pin channel was taken out of the route stage again,
since it did not help.

Rebuild and trial
-----------------

``make signoff`` was started from synthesis in ``build/pfr`` with the new floorplan (flow of commit
68e5a24, RTL of commit d1ebd8b). The floorplan stage placed the south tier at 1.104 um and the north
tier at 116.088 um, and the floorplan check passed 82 of 82 items on the placed design. The stages
gave, with clock wires estimated at M5's resistance:

.. list-table::
   :header-rows: 1

   * - figure
     - earlier placement (``build/cts3``)
     - rebuild (``build/pfr``)
     - limit
   * - setup WNS at SS, placed
     - -34.3 ps
     - -45.5 ps
     -
   * - setup WNS and TNS at SS after the clock tree
     - -131.2 ps, -5,173 ps
     - -75.9 ps, -956 ps
     -
   * - hold WNS at FF after the clock tree
     - 13.4 ps
     - 6.7 ps
     -
   * - skew at SS and FF
     - 61.5 ps, 37.6 ps
     - 47.5 ps, 31.3 ps
     - 80 ps
   * - insertion delay at SS
     - 472.4 ps
     - 486.6 ps
     - 350 ps
   * - hold buffers
     - 3.56%
     - 3.98%
     - 10%
   * - SLVT cells
     - 8.4%
     - 8.4% of 156,470
     - 35%

Global routing of the rebuild ended without overflow (1,714,690 um of wire), with setup -53.8 ps
(TNS -16,367 ps) at SS and hold 7.3 ps at FF on global-route parasitics. Its detailed routing ran
its first pass in about 35 minutes with no DRT-0255 and held 26 to 28 GB::

   Completing 100% with 26744 violations.
   [INFO DRT-0199]   Number of violations = 42225.
   [INFO DRT-0195] Start 1st optimization iteration.

It had not finished when this record was written. The early sign-off run on the rebuild's placed
design passed lock, taps, exceptions, constrained and sdc.

A trial (``build/trial``) moved all 20 macros of the ``build/cts3`` clock-tree database onto the M4
grid with a script outside the flow, and routed it. Global routing ended without overflow after 50
extra iterations, against 10 before, and its timing read -1,415.8 ps at SS and -792.1 ps at FF on a
few endpoints, which was not diagnosed. Detailed routing then passed every macro without DRT-0255::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 7644 violations.
       Completing 30% with 8290 violations.
       Completing 70% with 16652 violations.

The kernel stopped the trial there for lack of memory (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:26574600kB``), since it and the rebuild's detailed routing each held
about 26 GB of the machine's 47. Two detailed routes of this block do not fit side by side.
