Runs
====

One line for each layout run that decided something. Setup is at SS and hold at FF, both from the
stage's own report (ideal clocks up to placement, propagated clocks from the clock tree on, placement
or global-route parasitics before extraction, and sign-off's own extraction for a routed run). The
DRC count is sign-off's, in the rules that it judges. Overflow is the global router's total, and cell area
counts standard cells without taps or fill. The commit is that of the synthesized netlist. A dash
marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - worst hold FF (ps)
     - overflow
     - DRC count
     - cell area (um2)
   * - *Placement run time*, before
     - f369643
     - global placement, stopped after 38 min
     - -
     - -
     - -
     - -
     - -
     - -
   * - cut-down placement, no timing repair
     - f369643
     - placement
     - -1,327.7
     - -4,722,811
     - -10.5
     - -
     - -
     - -
   * - *Wide nets at placement*, trees above 1,000 loads
     - 031def8
     - placement repair, stopped after 55 min
     - -95.7
     - -233,200
     - -
     - -
     - -
     - -
   * - *Wide nets at placement*, trees above 32 loads
     - 031def8
     - placement
     - -104.0
     - -17,031
     - -10.3
     - -
     - -
     - 19,932
   * - *Clock tree and global route*, macro leaf at one pin
     - 031def8
     - clock tree trial before repair
     - -687.2
     - -
     - -50.2
     - -
     - -
     - -
   * - *Clock tree and global route*
     - 031def8
     - clock tree
     - -235.0
     - -14,431
     - 9.6
     - -
     - -
     - 20,785
   * - *Clock tree and global route*
     - 031def8
     - global route, stopped before detailed routing
     - -227.5
     - -40,437
     - -8.9
     - 0
     - -
     - 20,785
   * - *Placement with timing repair, before and after the reset copies*
     - c8899c7
     - placement
     - -39.8
     - -591
     - -10.3
     - -
     - -
     - 20,194
   * - *Placement with timing repair, before and after the reset copies*
     - d1ebd8b
     - placement
     - -34.3
     - -2,347
     - -10.4
     - -
     - -
     - 20,487
   * - *Clock insertion delay*, trunk on M6 and M7
     - 031def8
     - global route trial, not repaired
     - -
     - -
     - -
     - 0
     - -
     - -
   * - *Clock tree on the current RTL*
     - d1ebd8b
     - clock tree
     - -139.4
     - -6,199
     - 9.1
     - -
     - -
     - 21,650
   * - *Clock gate branches and split control taps*
     - d1ebd8b
     - clock tree
     - -131.2
     - -5,173
     - 13.4
     - -
     - -
     - 21,640
   * - *Detailed routing at the control region's macros*, first route
     - d1ebd8b
     - detailed route, stopped by DRT-0255
     - -111.8
     - -9,242
     - 0.6
     - 0
     - -
     - -
   * - *Detailed routing at the control region's macros*, pin channels
     - d1ebd8b
     - detailed route, stopped by DRT-0255
     - -107.0
     - -11,259
     - -6.6
     - 0
     - -
     - -
   * - *Detailed routing at the control region's macros*, four macros on M4 tracks
     - d1ebd8b
     - detailed route, stopped by DRT-0255 at bank 3
     - -108.0
     - -10,239
     - -3.4
     - 0
     - -
     - -
   * - *Detailed routing at the control region's macros*, rebuild with pins on M4 tracks
     - d1ebd8b
     - placement
     - -45.5
     - -3,869
     - -10.7
     - -
     - -
     - -
   * - *Detailed routing at the control region's macros*, rebuild with pins on M4 tracks
     - d1ebd8b
     - clock tree
     - -75.9
     - -956
     - 6.7
     - -
     - -
     - 21,703
   * - *Detailed routing at the control region's macros*, rebuild with pins on M4 tracks
     - d1ebd8b
     - global route
     - -53.8
     - -16,367
     - 7.3
     - 0
     - -
     - -
   * - *First full pass to GDS*, detailed route and final stage
     - d1ebd8b
     - GDS and views
     - -55.1
     - -3,353
     - -4.0
     - 0
     - 24
     - 21,703
   * - *Second pass*, placement
     - 00fe222
     - placement
     - -41.8
     - -9,476
     - -10.4
     - -
     - -
     - -
   * - *Second pass*, clock tree
     - 00fe222
     - clock tree
     - -62.8
     - -3,348
     - 14.2
     - -
     - -
     - -
   * - *Second pass*, global route before and after repair
     - 00fe222
     - global route
     - -302.8, then 2.2
     - -28,642, then 0
     - 6.8, then 9.4
     - 0
     - -
     - -
   * - *Second pass*, clock-stage fixes, trial to global route (``build/ctsy``)
     - 00fe222
     - global route
     - -57.2, then 5.8
     - -22,357, then 0
     - 7.5, then 9.1
     - 0
     - -
     - -
   * - *Second pass*, detailed route and final stage
     - 00fe222
     - GDS and views
     - -15.3
     - -221
     - -6.8
     - 0
     - 0
     - 21,038
   * - *Third pass*, start A, global route before and after repair
     - f32fe59
     - detailed route; lost before the ECO stage
     - -40.1, then -55.9
     - -3,834, then -690
     - 2.1, then 14.9
     - 0
     - -
     - -
   * - *Third pass*, start B, global route before and after repair
     - 766ea33
     - detailed route, killed out of memory
     - -29.4, then -41.6
     - -2,558, then -507
     - 3.1, then 15.0
     - 0
     - -
     - -
   * - *Third pass*, start D, global route before and after repair (hold repair bound by setup)
     - 766ea33 (flow c7166e8)
     - detailed route; ended with its session in the second iteration
     - -29.4, then 3.6
     - -2,558, then 0
     - 3.1, then 15.0
     - 0
     - -
     - -
   * - *Third pass*, start E, clean-checkout ``make signoff`` of 94695b8: routed and extracted, then
       after the ECO stage's edits (its own timing, before rerouting)
     - 766ea33 (flow c7166e8)
     - ECO stage; its reroute left 2,688 violations and was not used
     - -19.8, then -15.4
     - -122.0, then -34.1
     - 0.3, then 10.3
     - 0
     - -
     - -
   * - *Third pass*, start E, final stage on the routed database, judged by sign-off
     - 766ea33 (flow c7166e8)
     - sign-off
     - -19.8
     - -122.0
     - 0.3
     - 0
     - 0
     - 21,695.0
   * - *ECO stage with useful skew*, run F: start E's routed database through the ECO stage of
       9846fd1 (its edits, then rerouted and extracted), judged by sign-off
     - 766ea33 (flow 9846fd1)
     - sign-off: FAIL on routing (3 M6 spacing markers) and on rtl (killed out of memory; passed alone)
     - -1.7, then -0.9
     - -1.7, then -0.9
     - 10.0, then 3.0
     - 0
     - 3
     - 21,705.2
   * - *ECO stage with useful skew*, trial of run G's edits (``ECO_EDITS_ONLY=1``), before rerouting
     - 766ea33 (flow 028578b)
     - ECO stage's edits
     - 9.3
     - 0
     - 10.0
     - -
     - -
     - -
   * - *ECO stage with useful skew*, run H: start E's routed database through the ECO stage of
       724e58a (its edits, then rerouted and extracted); not judged by sign-off
     - 766ea33 (flow 724e58a)
     - final stage
     - 9.3, then 7.4
     - 0, then 0
     - 10.0, then 3.0
     - 0
     - -
     - -
   * - *Fourth pass*, clean-checkout ``make signoff`` of f67ec25: global route after repair
     - 766ea33 (flow f67ec25)
     - routing stage, global route
     - -8.1
     - -24.1
     - 15.0
     - 0
     - -
     - -
   * - *Fourth pass*: routed and extracted, then the ECO stage (its edits, then rerouted and
       extracted), judged by sign-off
     - 766ea33 (flow f67ec25)
     - sign-off: FAIL on routing (12 spacing markers beside the clock trunks); own skew check
       failed (83.0 ps)
     - -17.2, then 9.6, then 6.3
     - -202.7, then 0, then 0
     - 2.2, then 10.2, then 2.3
     - 0
     - 0
     - 21,711.2
   * - *Fifth pass*, clean-checkout ``make signoff`` of 680f617: global route after repair
     - 766ea33 (flow 680f617)
     - routing stage, global route
     - -8.1
     - -24.1
     - 15.0
     - 0
     - -
     - -
   * - *Fifth pass*: routed and extracted, then the ECO stage (its edits, then rerouted with the
       clock trunk and extracted), judged by sign-off
     - 766ea33 (flow 680f617)
     - sign-off: PASS (28 checks); own checks pass apart from the timing models' comparison
     - -17.2, then 9.6, then 8.8
     - -202.7, then 0, then 0
     - 2.2, then 10.2, then 2.3
     - 0
     - 0
     - 21,711.0
   * - *Sixth pass* (release 1.1): clean-checkout ``make signoff`` of 27567dd, with the ECO stage's
       hold recheck, judged by sign-off
     - 766ea33 (flow 27567dd)
     - sign-off: PASS (28 checks); every own check passes, ``make signoff`` exit 0
     - -17.2, then 9.6, then 8.8
     - -202.7, then 0, then 0
     - 2.2, then 10.2, then 2.3 before the recheck, 12.0 after it
     - 0
     - 0
     - 21,713.3
   * - *Sixth pass*: ``signoff run signoff/pfr.toml --release`` on its build, in its checkout with
       the record of 29efb44
     - 766ea33 (flow 27567dd)
     - sign-off ``--release``: PASS (29 checks, record 17 of 17)
     - 8.8
     - 0
     - 12.0
     - 0
     - 0
     - 21,713.3
   * - *Release 2.0 trial pass*, placement (ideal clocks)
     - f831189 (flow a7d8e4e)
     - placement
     - -38.4
     - -577.5
     - -10.2
     - -
     - -
     - -
   * - *Release 2.0 trial pass*, global route before and after repair
     - f831189 (flow a7d8e4e)
     - routing stage, global route
     - -36.4, then 18.4
     - -2,275.1, then 0
     - -9.4, then 15.0
     - 0
     - -
     - -
   * - *Release 2.0 first pass*, clean-checkout ``make signoff`` of 6c60bf7: placement (ideal
       clocks)
     - 6c60bf7
     - placement
     - -136.9
     - -603.8
     - -10.3
     - -
     - -
     - -
   * - *Release 2.0 first pass*: global route before and after repair
     - 6c60bf7
     - routing stage, global route
     - -38.8, then 23.3
     - -2,621.8, then 0
     - -4.6, then 15.0
     - 0
     - -
     - -
   * - *Release 2.0 first pass*: routed, then the ECO stage and its hold recheck, judged by sign-off
     - 6c60bf7
     - sign-off: OPEN (27 checks passed, goals open on the pending cell count); every own check
       passes, ``make signoff`` exit 0
     - -1.7, then 10.0
     - -3.2, then 0
     - 4.5, then 8.9 before the recheck, 12.0 after it
     - 0
     - 0
     - 19,210.7
   * - *Release 2.0 second pass*, clean-checkout ``make signoff`` of ed6378b: placement (ideal
       clocks)
     - ed6378b
     - placement
     - -9.1
     - -51.6
     - -10.3
     - -
     - -
     - -
   * - *Release 2.0 second pass*: global route before and after repair
     - ed6378b
     - routing stage, global route
     - -35.0, then 21.2
     - -3,083.1, then 0
     - -2.1, then 15.0
     - 0
     - -
     - -
   * - *Release 2.0 second pass*: routed, then the ECO stage and its hold recheck, judged by sign-off
     - ed6378b
     - sign-off: OPEN (27 checks passed, goals open on the pending cell count); every own check
       passes, ``make signoff`` exit 0
     - -12.4, then 10.5
     - -29.2, then 0
     - -0.4, then 7.7 before the recheck, 12.1 after it
     - 0
     - 0
     - 19,720.4
   * - *Release 2.0 third pass*, clean-checkout ``make signoff`` of 25879f0: placement (ideal
       clocks)
     - 25879f0
     - placement
     - -65.2
     - -21,387.0
     - -10.2
     - -
     - -
     - -
   * - *Release 2.0 third pass*: global route before and after repair
     - 25879f0
     - routing stage, global route
     - -50.5, then 15.8
     - -8,647.4, then 0
     - 3.4, then 15.0
     - 0
     - -
     - -
   * - *Release 2.0 third pass*: routed, then the ECO stage (flow of ef51d6e, three routing sessions)
       and its hold recheck, judged by sign-off
     - 25879f0
     - sign-off: FAIL (26 checks passed, ``clocks`` failed on the clock slew at TT, 76.1 ps, goals
       open on the pending cell count); every own check passes, ``make signoff`` exit 2
     - -37.4, then 10.4
     - -635.8, then 0
     - 1.4, then 5.9 before the recheck, 12.0 after it
     - 0
     - 0
     - 19,866.6
   * - *Release 2.0 third pass*, ECO rerun with the clock-slew step of d24c3ce (a BUFx8 in series
       with the leaf), judged by sign-off
     - 25879f0
     - sign-off: OPEN (27 checks passed, clock slew 58.8 ps at TT); the own skew check failed, 88.8
       ps at SS, ``make signoff`` exit 2
     - -37.4, then 9.9
     - -635.8, then 0
     - 1.4, then 12.0 after the recheck
     - -
     - 0
     - 19,866.9
   * - *Release 2.0 fourth pass*, clean-checkout ``make signoff`` of ac3d3a6 (clock leaves bounded
       to 30 um): placement (ideal clocks)
     - 25879f0
     - placement
     - -65.2
     - -21,387.0
     - -10.2
     - -
     - -
     - -
   * - *Release 2.0 fourth pass*: global route before and after repair
     - 25879f0
     - routing stage, global route
     - -54.4, then 17.6
     - -12,514.3, then 0
     - -5.6, then 15.0
     - 0
     - -
     - -
   * - *Release 2.0 fourth pass*: routed, then the ECO stage (one routing session) and its hold
       recheck, judged by sign-off
     - 25879f0
     - sign-off: OPEN (26 checks passed, goals open on the pending cell count, lock not applicable);
       clock slew 31.2 ps at TT, every own check passes (skew 62.3 ps at SS), ``make signoff`` exit 0
     - -23.1, then 8.6
     - -167.3, then 0
     - -0.0, then 6.6 before the recheck, 12.0 after it
     - 0
     - 0
     - 19,854.2
