Supply grid: static IR drop at SS
=================================

The specification sets every target at SS (0.63 V, 100 C), the static drop's 3% per rail included,
and the limits now name that corner for the power and drop analysis. Until then it ran at TT, where
release 1.1 dropped 19.1 mV (2.73% of 0.7 V) at the spare-list macro ``u_retire.u_spares.u_macro``.
The same drop is 3.03% of 0.63 V, and the macros draw their fixed powers at a lower voltage, so the
grid as it stood was expected to miss at SS.

Cause
-----

The spare-list macro (``fakeram7_64x28``, 14.63 x 6 um) has eight M4 supply rails, fed only where the
M5 straps cross them, and on release 2.0's floorplan it stood 5.6 um above the nearest chip M8 row
(y = 141.08 um). In the trials below it was the worst node by about 5 mV over any cell.

Trials
------

Each trial read the placed database of commit 506b8a9 (release 2.0's RTL, ``make place`` at 8
threads), removed the supply wiring and pins, rebuilt the grid with the candidate commands, and fed
it at every M7 strap on the chip's 40 um M8 rows, as ``signoff/pfr.toml`` does. The analysis was
OpenROAD's own at SS with ``constraints/pfr_func.sdc``, placement parasitics, a global activity of
0.3 and the specification's macro powers. The trials compare grids and do not give sign-off's
figure, which needs a routed database.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, VDD
     - where
   * - as before (M5 straps 0.12 um)
     - 19.5 mV
     - spare-list macro
   * - M7 pairs every 5.4 um
     - 15.9 mV
     - spare-list macro
   * - M6 straps 0.576 um
     - 17.2 mV
     - spare-list macro
   * - M5 straps 0.216 um
     - 15.8 mV
     - spare-list macro
   * - macro moved onto the M8 row
     - 16.2 mV
     - spare-list macro
   * - M5 straps 0.216 um and the macro moved
     - 13.4 mV
     - spare-list macro
   * - M5 straps 0.216 um and M7 pairs every 5.4 um
     - 12.6 mV
     - spare-list macro

Fix
---

Commit a42a170 takes the M5 straps to 0.216 um and centres the spare-list macro on the M8 row below
the bitmap, which cut the trial's worst drop by about 31% without taking more M7 tracks, where the
clock trunk runs. The M7 straps did not move, so the source list stayed as it was. M5 straps now take
about 9% of M5's area, against 6% before.

Result
------

Sign-off's own analysis at SS on the final database of the release 2.0 first pass (clean-checkout
``make signoff`` of 6c60bf7), with the workload's power and the 180 source points of each net:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - next worst
   * - ``VDD``
     - 12.9 mV, 2.04% of 0.63 V
     - the spare-list macro, on the M8 row at y = 141.07 um
     - 8.8 mV, a clock cell beside the descriptor macros
   * - ``VSS``
     - 12.3 mV, 1.96%
     - the same macro
     - 9.1 mV, the same place

Routing was not slowed by the wider M5 straps: global routing ended without overflow, and detailed
routing took 27 min against 48 min on the trial pass of the freeze. The difference was not
traced to a cause. Release 1.1's 19.1 mV was read at TT on another floorplan, so the two figures are not a
measure of the change alone.
