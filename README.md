# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![Routed third pass, start E (commit 94695b8, RTL of commit 766ea33), final database drawn by scripts/layout_image.tcl with M6 and M7: control logic in the west, the four parity banks and their macros in the east, the supply straps over all](doc/layout.png)

**Not signed off.** The latest build is the third pass's start E: `make signoff BUILD=build/pfr`
from a clean checkout of commit 94695b8 (RTL of commit 766ea33, flow of commit c7166e8), started
18:26 UTC on 2026-12-22 (`runs/third_pass.rst`). It routed with no violation in 56 minutes. On
the flow's own extraction its setup at SS read -19.8 ps on 26 `u_descriptor` endpoints and its FF
hold +0.3 ps; the ECO stage's edits took setup to -15.4 ps before rerouting, and the worst path
loses 47 ps to clock skew between its launching and capturing branches. The ECO stage's reroute
then ended with 2,688 routing violations (a retry after DRT-1231 in the same session), so the run was
stopped and restarted at the final stage on the routed database without the ECO's edits, copied by
hand. When this README was written the final stage, the views, the project's own checks and the
sign-off run were running on it, so the judged figures below are still the second pass's:
`make signoff` in `build/next` on the RTL of commit 00fe222 and the flow of commit 7fa38f2
(`runs/second_pass.rst`). On it routing, DRC, LVS, equivalence, gate-level simulation, crossings,
structure, power, corners and parasitics pass; setup misses by 15.3 ps at SS on 36 endpoints, hold
by at most 6.8 ps at FF on three read-back input endpoints, slew on 34 input-port pins, insertion
delay by 6 ps, clock slew on 8 ring sinks, static IR drop by 0.35 points, and the RTL-to-netlist
check cannot pair the registers of the RTL's arrays. Release 1.0 has not been made.

| target | specification | second pass | first pass | run |
|---|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | 100.00% | bench `+test=workload` in each sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | 4 cycles | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors 21, 23, 27, 100, 106) | 27 of 30, 18 of 20 | each sign-off run; `runs/mutants.rst` |
| coverage | 90% of lines and branches | 98.5% and 97.2%, five branches excluded | 98.5% and 97.2% | each sign-off run |
| setup at SS, 909 ps | no negative slack | WNS -15.3 ps, TNS -221 ps, 36 endpoints (`func`) | -55.1 ps, TNS -3,353 ps, 356 endpoints | sign-off's extraction |
| hold at SS, TT, FF | no negative slack | met at SS; -2.6 ps TT, -6.8 ps FF, three `rb_data` endpoints, both modes | -8.7 ps SS, -4.0 ps FF | sign-off's extraction |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 63.5 ps SS, 44.4 ps FF | 57.8 ps SS, 38.4 ps FF | `make clock-checks` commands |
| insertion delay from the corner pin | 350 ps | 356.2 ps at SS (missed) | 431.1 ps | `make clock-checks` commands |
| macro hold (macro clock table) | no negative slack | worst 63.3 ps SS, 12.4 ps FF | 57.7 ps SS, 7.5 ps FF | `make macro-tables` commands |
| signal slew and load | Liberty limits | 34 pins over slew at SS (worst 380.4 ps, input-port register pins), load met | 587 over slew, 5 over load | sign-off |
| hold buffers | under 10% of cell area | 3.16% (9,546 cells, 664.2 of 21,038.3 um2) | 3.98% | `make clock-checks` commands |
| SLVT share | 35% of cells at most | 7.6% of 151,283 cells | 8.4% of 156,470 | `make clock-checks` commands |
| global route | no overflow | 0; after repair setup +2.2 ps SS, hold 9.4 ps FF | 0; setup -53.8 ps, no repair | routing stage |
| global route, third pass (start D, RTL 766ea33, flow c7166e8) | no overflow, timing met | 0; before repair setup -29.4 ps SS, hold 3.1 ps FF; after repair setup +3.6 ps SS (TNS 0), hold 35.2 ps SS, 15.0 ps FF (start B, with hold repair free to break setup: -41.6 ps) | | routing stage, `runs/third_pass.rst` |
| detailed route | no violation | 0 after 6 passes (1 h 7 min, 28.8 GB) | 0 after 18 passes | routing stage |
| routed setup and hold, third pass (start E, commit 94695b8) | no negative slack | routed and extracted by the flow (OpenRCX): setup -19.8 ps at SS (TNS -122.0 ps, 26 endpoints), hold +32.3 ps SS, +0.3 ps FF; after the ECO stage's edits, before rerouting, -15.4 ps (TNS -34.1 ps) and +10.3 ps FF | | ECO stage, `runs/third_pass.rst` |
| detailed route, third pass (start E) | no violation | 0 (56 min, 30.95 GB, 1,457,596 um) | | routing stage |
| DRC | no violation in judged rules | clean | 24 on the clock trunk (M6.W.3, M7.W.3) | sign-off |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no deck) | clean | sign-off |
| static IR drop | 3% per rail | 3.35% VDD, 3.31% VSS at the spare-list macro (missed) | 3.36% VDD, 3.31% VSS (missed) | sign-off |
| clock slew | 60 ps at TT | 113.9 ps on 8 `ring_clk` sinks, the ring output registers (missed) | 96.1 ps on 15 `ring_clk` sinks (missed) | sign-off |
| power, sustained workload | | 150.1 mW at TT | 150.7 mW at TT, 97.9 mW in macros | sign-off |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um, die 402.84 x 201.42 um (81,140 um2) | the same | floorplan stage |
| macro area | 24,315 um2 | 24,315 um2 | 24,315 um2 | sign-off |
| cells | about 50,000 (estimate) | 138,131 after synthesis (`WINDOW_DEPTH` 16), 151,283 placed; 142,264 after synthesis on commit 766ea33 (every register name kept) | 141,462, 156,470 placed | synthesis, sign-off; commit 41c5650 |

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, frozen with three later changes named with their reasons, and a twelve-run
  self-checking testbench written from the specification against a Python reference model: lock,
  design, bench, mutants (27 of 30, 18 of 20) and coverage (98.5% lines, 97.2% branches) pass on the
  current RTL, and CI runs them;
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI;
- on the second pass: detailed routing with no violation, the GDS, the views (LEF abstract, Liberty
  at SS and FF each written in a session of its own, netlist, SPEF, SDC, macro clock tables), and in
  its sign-off run: size, structure, placement, grid, equivalence, crossings, gate-level simulation,
  LVS, power, parasitics, corners, DRC (the trunk's width fixed), macros, SDC, constrained,
  exceptions, routing and goals, with its figures recorded in `runs/signoff.csv`; with this pending
  list every remaining failure of that run is a listed one;
- the project's own checks on the second pass's final netlist and database: skew, hold buffers,
  SLVT share, macro hold, scan shift simulation (16 chains) and the four-state reset check.

Open, each listed in `signoff/pending` with its second-pass figure:
- the whole sign-off run on the third pass (start E), whose routing is clean and whose ECO stage
  was rerouting when this README was written (`runs/third_pass.rst`); release 1.0 waits for it;
- clock insertion delay, 356.2 ps against 350 on the routed second pass; the third pass's trunk
  without the middle branch levels estimated 354.1 ps after its clock stage
  (`runs/clock_insertion_third_pass.rst`), so it may still miss;
- setup, -15.3 ps at SS on 36 endpoints, and hold, under 7 ps at TT and FF on three read-back input
  endpoints, on the second pass. The third pass met setup at global route (+3.6 ps) and read
  -19.8 ps once routed and extracted: setup repair stopped at +3.6 ps, short of its 25 ps margin,
  and the routed gap was 23.4 ps. Its worst path, in `u_descriptor`, is 19 cells deep and loses
  47 ps to the skew between the launching and capturing branches; the ECO stage's Vt swaps and
  resizing took it to -15.4 ps before rerouting. Hold at FF read +0.3 ps routed (10.3 ps after the
  ECO's six delay cells);
- the ECO stage (`flow/eco.tcl`): on start E its reroute stopped on DRT-1231, and the retry in the
  same session left 2,688 violations while the stage reported success. It must retry in a fresh
  session and fail on any violation left; its edits are not in the third pass's judged database;
- slew on 34 register pins behind the `wr_desc` inputs (long wires are now buffered before global
  routing, not yet judged);
- the `rtl` check: the synthesis hook of commit 766ea33 paired every register on a floorplan netlist,
  but no routed build with it has been judged;
- clock slew on the ring output registers' `ring_clk` leaf (113.9 ps at TT on 8 sinks), whose fix is
  in the third pass only;
- static IR drop, 3.35% on VDD and 3.31% on VSS at the spare-list macro; the M7 strap pitch of
  10.8 um gave 16.2 mV against 19.8 mV in a trial of the project's own (about 2.75%), not yet judged
  by sign-off;
- the Liberty models' optimism against the block's own timing (up to 30 ps on input setup and hold
  at SS, up to 204 ps on early clock-to-output; `doc/integration.rst`);
- the cell count, about 2.8 times the plan's estimate of 50,000, which also set the outline.

## Known gaps

- After freeze the RTL took changes, each named with its reason in its commit: the lower page freed
  when its pairing page leaves the table first, ingress beat counters fed from registers only,
  `WINDOW_DEPTH` 16, and the descriptor race between a walker disturbance and a group release. The
  first and second passes' figures are of the RTL before the last of these.
- A failing page that finds no spare block while a lower page of its group is held: the interface
  now says that the RTL's behaviour stands (the lower page's group fails), the reference model
  follows it, and a run step covers it.
- Four mutants survive (21, 23 and 27 over all modules, 105 in control logic), with the reasons in
  `runs/mutants.rst`.
- The ECO stage (`flow/eco.tcl`) is in the chain after routing. On the second pass its edits took
  setup from -15.3 to +10.7 ps and FF hold from -3.8 to +10.1 ps before rerouting, and that reroute
  of the whole block did not finish (`runs/eco_stage.rst`). On the third pass (start E) it ran to
  its end: its edits took setup from -19.8 to -15.4 ps before rerouting, but its reroute, retried
  in the same session after DRT-1231, left 2,688 violations and the stage did not notice them
  (`runs/third_pass.rst`). Commit 72a03f3 routes in a session of its own and fails on any violation
  left; that form has not yet run end to end.
- `make ci` took 44 min 21 s from a clean clone of commit fcc3ef3 (`.ci/run` with an empty HOME, on
  15 cores, mutants beside synthesis; synthesis 15 min 40 s, then global placement, the floorplan
  check and the early run), against 20 minutes aimed at and within the 180-minute limit. Its first
  attempt on commit 766ea33 failed after 15 minutes: the flow's own make inherited `-j 3` and ran two
  synthesis steps at once; the flow is now called with one job. The CI run on commit 94695b8
  passed in 2,095 s (34 min 55 s), as the CI service reported it. Synthesis alone takes 13 to 16
  minutes of it (12 min 54 s in the third pass's start E), so the 20 minutes aimed at are not
  reached while CI synthesizes the whole block; this stays open.
- A routing stage of this block peaks at 31.5 GB: nothing else memory-heavy may run beside it on a
  47 GB machine.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, and `rumur` (Debian package) for `make model`.

| command | result |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design, testbench, mutant and coverage checks, synthesis and the flow through global placement, the floorplan check and the early sign-off run on that placement |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make final` | one stage each, a database under `build/pfr/` after each; a stage reruns when its inputs' content changes |
| `make views` | GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC and the macro clock tables under `build/pfr/views/` |
| `make signoff` | every stage from a clean checkout, the project's own checks and the whole sign-off run |
| `make model` | the Murphi models |

`build/` may be a link to a cache folder; nothing under it is committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, scenarios and the vectors generated from them |
| `model/` | Python reference model and scenario generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS and views |
| `scripts/` | the project's own checks (floorplan, clock skew and insertion, hold buffers, Vt mix, macro clock table, scan shift, four-state reset) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
