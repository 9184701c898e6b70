Release 2.0 trial pass
======================

The first pass on release 2.0's frozen RTL (commit f831189) and re-derived outline, run with
``make signoff`` in a working checkout of commit a7d8e4e (build ``build/pfr``, 12 threads), not from
a clean checkout. It judges whether the smaller table and outline close as release 1.1 did before a
release pass is started.

Synthesis gave 125,705 cells, the floorplan a core of 388.26 x 194.13 um at 52.95% and a die of
392.58 x 196.29 um. The floorplan check passed 82 of 82 items on the placed database. The
floorplan keeps release 1.1's arrangement: the four bank columns against the east edge, the
descriptor macros on the south edge against bank 0 and the retire macros at the north. The parity
tiers have 25.85 um between them, where they had about 31 um.

.. list-table:: stage figures from each stage's own report
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold at FF (ps)
     - other
   * - placement (ideal clocks)
     - -38.4 / -577.5
     - -10.2
     - 42,532 um2 of cells and macros, 56% of the core
   * - clock tree, after repair
     - -5.8 / -164.3
     - +5.0 (+19.8 at SS)
     - 109 delay cells in the tree, 1,924 at macro inputs
   * - global route, before repair
     - -36.4 / -2,275.1
     - -9.4
     - overflow 0 after 10 extra iterations, 1,573,718 um of wire
   * - global route, after repair
     - +18.4 / 0
     - +15.0 (+35.8 at SS)
     - setup repair resized 1,090 cells and added 274 buffers and 12 clones; hold repair added
       1,006 buffers
   * - detailed route and extraction (``5_route.odb``), before the ECO stage
     - -14.9 / -53.2 (8 endpoints)
     - -6.7 (2 endpoints; +29.3 at SS)
     - no violation after the router's iterations (39,221, 4,979 and on to 0), 47 min 58 s,
       peak 28.3 GB; 9 pins over slew
   * - ECO stage, its estimate before rerouting
     - +10.1 / 0
     - +10.2
     - 13 registers skewed by one clock buffer, 16 cells to SLVT, 2 upsized, slew buffers, 21 delay
       cells for hold; 84 nets and the 8 trunk nets rerouted
   * - ECO stage, rerouted (second session after DRT-1231) and extracted
     - +5.0 / 0
     - +8.7 (+27.6 at SS)
     - no routing violation, 0 pins over slew; the second session's first iteration left 1,007
       violations, then 5, then 0
   * - ECO stage, hold recheck, its estimate before its own reroute
     - +5.0 / 0
     - +12.0
     - 36 hold endpoints under 12 ps got one delay cell each (macro write data and scan inputs)
   * - ECO stage, hold recheck rerouted (70 nets and the trunk) and extracted
     - +5.0 / 0
     - +12.1 (+27.6 at SS)
     - no routing violation and no DRT-1231 in this session, 0 pins over slew

The worst placement path runs from ``u_status.apply_valid`` into ``u_descriptor.stage_held``, the
status stage's read of the entry state, which was also release 1.1's tightest path and is closed
there by the ECO stage's useful skew.

Detailed routing took 47 min 58 s, where the sixth pass took 25 min, with a peak of 28.3 GB. Its
first iteration left 25,483 violations at the end of the pass over the die and 39,221 after it, so
the smaller control region routes with more rework than release 1.1's. The routed slack misses of
8 setup endpoints are all in the descriptor's release path (``update_age``, ``release_index``),
from the release search's index to the word addresses and the update's age.

DRT-1231 in the ECO stage's routing session
-------------------------------------------

The ECO stage's first routing session stopped once more on DRT-1231, at a scan-enable pin that no
edit touched::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 668 violations.
   [ERROR DRT-1231] Pin u_descriptor.release_base\[6\]$_SDFFE_PP0P_/SE does not have access point

What was read to find the cause:

- The session's own pin access step had finished with every pin served: ``#stdCellPinNoAp = 0``
  over 487,186 standard-cell pins of 146,828 instances in 667 unique instances (the routing stage
  had 753 unique instances). The error is raised later, in the first optimization iteration, while
  the router rips up and reroutes a region around violations left by the edits, and not at pin
  access.
- The instance (``SDFHx1_ASAP7_75t_L``, R0, at x 98.388 um, y 139.86 um) has the same neighbours
  in the routed database (``5_route.odb``) and in the edited one (``5_3_eco_edited.odb``):
  ``_151647_`` and ``_151693_`` to the west, ``_215831_`` and ``_215835_`` to the east. Only the
  filler and decap cells between them were taken out, as the stage does before its edits. No
  inserted or moved cell stands beside it.
- The register belongs to the descriptor's release engine, whose registers ``release_index`` and
  ``update_age`` took clock buffers in this stage. Whether those buffers stand in the failing
  worker's region was not measured.

So the pin had an access point when the session started and lost it in the rip-up of its region,
which points at the router's handling of an instance whose access pattern is shared with its unique
instance class while neighbouring wires are ripped up, rather than at the placement. The router's
source is not on this machine, and the step that would show the pin's access points inside the
failing worker (``detailed_route_debug`` on that instance) was not run in this session. The stage's
retry, which destroys that net's wires and routes again in a fresh session, stands. The cause is
recorded as not found.

.. figure:: release_2_0_trial_pass.png

   The trial pass's final database (``6_final.odb``), drawn by ``scripts/layout_image.tcl`` with M6
   and M7 and reduced to 800 px.

The final stage ran after the recheck. The pass's own sign-off run was still running when this
record was written. These of its checks had passed: lock (3 of 3 items), size, placement,
structure, design, bench (16 of 16), grid, equivalence (6 of 6), crossings, coverage, gate-level
simulation (24 of 24 items, every run on the synthesized and on the final netlist), LVS (7 of 7),
power (4 of 4), electrical (13 of 13), parasitics, slack (36 of 36) and corners (11 of 11). Its
figures (slack, power, IR drop) are written only when the run ends, and were not read. The macro clock
table gave a worst input hold slack of 63.2 ps at SS and 12.1 ps at FF (``make macro-tables``
commands). Not known yet for release 2.0: the figures of slack with sign-off's extraction, skew, insertion
delay, IR drop and power, the DRC, mutant, goal and remaining checks, and the own closure checks. Not run in this
pass either: a clean checkout and ``--release``.
