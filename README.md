# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![Routed third pass, start E (commit 94695b8, RTL of commit 766ea33), final database drawn by scripts/layout_image.tcl with M6 and M7: control logic in the west, the four parity banks and their macros in the east, the supply straps over all](doc/layout.png)

**Not signed off.** The figures below are of the third pass's start E unless a column says
otherwise: `make signoff BUILD=build/pfr` from a clean checkout of commit 94695b8 (RTL of commit
766ea33, flow of commit c7166e8), started 18:26 UTC on 2026-12-22 (`runs/third_pass.rst`). It
routed with no violation. The ECO stage's reroute then left 2,688 routing violations (a retry after
DRT-1231 in the same session) without failing, so the run was stopped and restarted at the final
stage on the routed database without the ECO's edits, copied by hand: the judged database is the
routed one, and the run is not one unbroken `make signoff`. On it sign-off's run passed lock,
size, design, bench, placement, structure, grid, equivalence, coverage, crossings, gate-level
simulation, parasitics, corners, LVS, DRC and mutants; `rtl` now pairs every register and fails
only because its pending row must go; setup misses by 19.8 ps at SS on 26 `u_descriptor`
endpoints; slew misses on 10 pins (worst 342.8 ps against 320); hold is met in both modes at SS, TT
and FF. Power, IR drop, clocks, SDC, constraints, exceptions and macros passed later in that run; the session
ended before its goals, faults and record checks, so the run gave no verdict. Its routing check was run
again alone on the same database (`signoff run signoff/pfr.toml --only routing`, 1,551 s) and passed.
No verdict is given here for the third pass. The project's own checks on its final database: skew, insertion delay, hold
buffers, SLVT share, macro hold, the scan shift simulation and the four-state reset check pass;
the Liberty models' comparison with the block's own timing fails. Release 1.0 has not been made.

| target | specification | third pass (start E, commit 94695b8) | second pass (RTL 00fe222) | run |
|---|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | 100.00% | bench `+test=workload` in each sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | 4 cycles | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (survivors 21, 23, 27, 105) | 27 of 30, 18 of 20 | each sign-off run; `runs/mutants.rst` |
| coverage | 90% of lines and branches | passed (8 of 8 items) | 98.5% and 97.2%, five branches excluded | each sign-off run |
| setup at SS, 909 ps | no negative slack | WNS -19.8 ps, TNS -122.0 ps, 26 of 46,152 endpoints (`func`); `shift` met | WNS -15.3 ps, TNS -221 ps, 36 endpoints | sign-off's extraction |
| hold at SS, TT, FF | no negative slack | met in `func` and `shift`: worst +32.3 ps SS, +18.2 ps TT, +0.3 ps FF | -2.6 ps TT, -6.8 ps FF, three `rb_data` endpoints | sign-off's extraction |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 56.3 ps SS, 48.9 ps FF | 63.5 ps SS, 44.4 ps FF | `make clock-checks` commands |
| insertion delay from the corner pin | 350 ps | 316.5 ps at SS (met) | 356.2 ps (missed) | `make clock-checks` commands |
| macro hold (macro clock table) | no negative slack | worst 65.7 ps SS, 11.2 ps FF | 63.3 ps SS, 12.4 ps FF | `make macro-tables` commands |
| signal slew and load | Liberty limits | 10 pins over slew at SS (worst 342.8 ps, five AOI21x1 and AO21x1 nets and the `ring_clk` input), load met | 34 pins over (380.4 ps, `wr_desc` registers) | sign-off |
| hold buffers | under 10% of cell area | 3.33% (10,369 cells, 721.8 of 21,695.0 um2) | 3.16% | `make clock-checks` commands |
| SLVT share | 35% of cells at most | 10.7% of 156,940 cells | 7.6% of 151,283 | `make clock-checks` commands |
| global route | no overflow | 0; after repair setup +3.6 ps SS, hold 15.0 ps FF | 0; +2.2 ps, 9.4 ps | routing stage |
| detailed route | no violation | 0 (56 min, 30.95 GB, 1,457,596 um) | 0 (1 h 7 min) | routing stage |
| ECO on the routed database | | edits to -15.4 ps before rerouting; reroute left 2,688 violations, not used | not finished | ECO stage, `runs/third_pass.rst` |
| DRC | no violation in judged rules | clean | clean | sign-off |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no deck) | clean | sign-off |
| RTL to netlist (`rtl`) | every register paired and proved | every register paired; only the stale pending row fails | 83 registers unpaired | sign-off |
| static IR drop | 3% per rail | met on both rails (M7 pairs at 10.8 um); only the stale pending row failed | 3.35% VDD, 3.31% VSS (missed) | sign-off |
| clock slew | 60 ps at TT | met (the `ring_clk` buffer of commit f140568); only the stale pending row failed | 113.9 ps on 8 `ring_clk` sinks (missed) | sign-off |
| power, sustained workload | | passed (4 of 4 items) | 150.1 mW at TT | sign-off |
| scan shift, 16 chains; four-state reset | pass | pass (1,547 cycles, chains of 1,446 to 1,447 and 145) | pass | `make own-checks` commands |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um, die 402.84 x 201.42 um (81,140 um2) | the same | floorplan stage |
| macro area | 24,315 um2 | 24,315 um2 | 24,315 um2 | sign-off |
| cells | about 50,000 (estimate) | 142,264 after synthesis, 156,940 placed and routed | 138,131, 151,283 | synthesis, `make clock-checks` commands |

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, frozen with three later changes named with their reasons, and a twelve-run
  self-checking testbench written from the specification against a Python reference model: lock,
  design, bench, mutants (27 of 30, 19 of 20 in the third pass's sign-off run) and coverage pass on
  the current RTL, and CI runs them;
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI;
- on the third pass (start E, commit 94695b8): detailed routing with no violation, the GDS, the
  views (LEF abstract, Liberty at SS and FF each written in a session of its own, netlist, SPEF, SDC
  of both modes, macro clock tables), and in its sign-off run lock, size, design, bench, placement,
  structure, grid, equivalence, coverage, crossings, gate-level simulation, parasitics, corners,
  LVS, DRC and mutants; hold in both modes at SS, TT and FF (the second pass's FF and TT misses on
  the read-back inputs are gone); slew on the `wr_desc` register pins; the `rtl` check, which now
  pairs every register (its pending row is removed);
- the project's own checks on the third pass's final database: skew (56.3 ps SS, 48.9 ps FF),
  insertion delay (316.5 ps against 350, missed by 6 ps on the second pass), hold buffers (3.33%),
  SLVT share (10.7%), macro hold (65.7 ps SS, 11.2 ps FF), the scan shift simulation through all
  16 chains and the four-state reset check.

Open, each listed in `signoff/pending` with its figure:
- a whole sign-off run on one database: the third pass's run ended with the session before its
  goals, faults and record checks (routing passed in a run of its own on the same database), so it
  gave no verdict; release 1.0 waits for a verdict;
- setup, -19.8 ps at SS on 26 `u_descriptor` endpoints (second pass -15.3 ps on 36). The third pass
  met setup at global route (+3.6 ps) and lost 23.4 ps to extraction: setup repair stopped at
  +3.6 ps, short of its 25 ps margin. The worst path, from `u_status.apply_valid` to
  `u_descriptor.stage_held`, is 19 cells deep and loses 47 ps to the skew between the launching and
  capturing branches. Three attempts have missed it (repair at global route with a margin, the ECO
  stage's Vt swaps and resizing to -17.6 ps after its failed reroute, and the second pass's repair);
  the next fix is at its cause: the path's depth in the RTL, or the skew between those two branches;
- the ECO stage (`flow/eco.tcl`): on start E its reroute stopped on DRT-1231, and the retry in the
  same session left 2,688 violations while the stage reported success. Commit 72a03f3 retries in a
  fresh session and fails on any violation left, not yet run end to end; the ECO's edits are not in
  the third pass's judged database;
- slew on 10 pins at SS (worst 342.8 ps against 320): five nets driven by `AOI21x1` and `AO21x1`
  cells, which have no stronger variant, and the `ring_clk` input at 321.0 ps; the ECO stage's
  buffers on these nets are not in the judged database;
- the Liberty models' optimism against the block's own timing (third pass: up to 30.8 ps on input
  setup, 24.0 ps on input hold and 232.9 ps on early clock-to-output at SS; `doc/integration.rst`);
- `make ci` at 34 min 55 s against the 20 minutes aimed at (within the 180-minute limit);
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
