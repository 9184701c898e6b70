Supply grid: static IR drop at the spare-list macro
===================================================

The second pass (``build/next``) dropped 3.35% on VDD and 3.31% on VSS in sign-off's static analysis,
against 3%, at the spare-list macro ``u_retire.u_spares.u_macro`` near (195.5, 154.8) um. The grid was
the first pass's: M1 and M2 followpins, M5 and M6 straps every 5.4 um, M7 strap pairs every 21.6 um,
and the fakeram M4 rails joined to the M5 straps that cross them. Sign-off feeds the grid where the
chip's M8 straps, 40 um apart, cross the block's M7 straps.

Cause
-----

The node voltages and branch currents in sign-off's IR folder of the second pass were read, and the
drop was split by hand from the currents and sheet resistances. The macro is small (14.6 x 6 um) but
draws 3.6 mW, and a single M6 VDD strap crosses it. Most of the drop builds up along the M7 strap at
x = 200.35 um, which carries 1.0 to 2.3 mA over the 12 um from its feed at y = 141.08 um to the M6
strap at y = 153.0 um (8 to 10 mV). The M6 run to the M7 strap adds about 3 mV, and the macro's own M4
pins about 3.5 mV. The macro sits about 9 mV below the worst standard cell beside it.

Trials
------

Each trial read the second pass's placement, removed the supply wiring, rebuilt the grid with the
candidate commands, and fed it at every M7 strap on the 40 um rows. Power was OpenROAD's own at SS
with ``constraints/pfr_func.sdc`` and an activity of 0.1 (0.101 W, against 0.150 W in sign-off), and
the sheet resistances were sign-off's. The trials compare grids; they do not replace sign-off's figure.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop VDD
   * - as the second pass
     - 19.8 mV (2.83%), at the spare-list macro
   * - M7 pairs every 10.8 um
     - 16.2 mV (2.32%); VSS 16.2 mV
   * - M7 straps 1.088 um wide
     - 18.8 mV
   * - macro grid with M5 stripes at 1.35 um
     - 29.7 mV
   * - macro grid with M5 and M6 stripes
     - failed (PSM-0069, parity macros left unconnected)
   * - retire macros with their own M5, M6 and M6-M7 grid
     - 32.5 mV
   * - the same with M7 straps 1.088 um wide
     - 23.0 mV
   * - M7 every 10.8 um and retire-macro M5 stripes
     - 19.2 mV
   * - M7 every 10.8 um and retire-macro M5 and M6 stripes
     - 18.2 mV

A macro grid with stripes of its own makes pdngen cut the block's straps inside the macro's halo, so
the small macro is then fed through one M6 strap and one via stack and loses the sideways feed from
the neighbouring M7 straps. That is why every denser macro grid was worse.

Fix
---

The M7 strap pairs now repeat every 10.8 um, and the source list in ``signoff/pfr.toml`` was rewritten
by ``scripts/power_sources.py`` from the new grid: 185 points a net instead of 95, on the same 40 um
rows. Scaled to sign-off's 3.35%, the trial's 18% reduction gives about 2.75%, which is an estimate
until the third pass's sign-off run. The extra straps take about 5% more of M7's tracks, on the layer
that also carries the clock trunk. The VSS drop of the old grid and the routed cost were not measured
in the trials. The chip must connect its M8 straps to twice as many M7 straps.
