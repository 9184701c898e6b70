# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![Run F, the third pass's routed database after the ECO stage of commit 9846fd1 (RTL of commit 766ea33), final database drawn by scripts/layout_image.tcl with M6 and M7: control logic in the west, the four parity banks and their macros in the east, the supply straps over all](doc/layout.png)

**Not signed off. Verdict of the last whole sign-off run: SIGNOFF FAIL** (run F, below): 25 checks
passed; `routing` failed on three M6 spacing markers that the ECO stage's reroute left beside a clock
trunk; `rtl` failed because its Yosys process was killed by the kernel's out-of-memory handler while
other runs of this project shared the machine, and passed when run again alone on the same database
(`signoff run signoff/pfr.toml --only rtl`, 6 of 6 items, 1,565 s);
`slack` is open on one setup endpoint at -0.9 ps. No `make signoff` from a clean checkout has been
made since the third pass's start E, and release 1.0 has not been made.

Run F is `make signoff BUILD=build/pfr` in a clean clone of commit 9846fd1 (brought to commit a652135,
which changed only documents and the pending list, before its sign-off run began), into whose build folder
start E's outputs up to the routed database (`5_route.odb`) and their stage keys had been copied;
every key up to routing matched, so `make` ran the ECO stage, the final stage, the views, the
project's own checks and the whole sign-off run (`runs/eco_useful_skew.rst`). Start E is the third
pass's clean-checkout `make signoff` of commit 94695b8 (RTL of commit 766ea33, flow of commit c7166e8;
`runs/third_pass.rst`), judged without the ECO's edits, whose sign-off run ended with its session
before goals, faults and record and gave no verdict.

| target | specification | run F: start E + ECO stage of 9846fd1 | start E (commit 94695b8), no ECO | second pass (RTL 00fe222) | run |
|---|---|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | 100.00% | 100.00% | bench `+test=workload` in each sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | 4 cycles | 4 cycles | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (mutant 103, proved equivalent in start E's run, counted as surviving under memory pressure) | 27 of 30, 19 of 20 (survivors 21, 23, 27, 105) | 27 of 30, 18 of 20 | each sign-off run; `runs/mutants.rst` |
| coverage | 90% of lines and branches | passed (8 of 8 items) | passed | 98.5% and 97.2% | each sign-off run |
| setup at SS, 909 ps | no negative slack | WNS -0.9 ps, 1 of 46,152 endpoints (`func`, `u_descriptor.pair_allocated[10]`); `shift` met | WNS -19.8 ps, TNS -122.0 ps, 26 endpoints | WNS -15.3 ps, 36 endpoints | sign-off's extraction |
| hold at SS, TT, FF | no negative slack | met in `func` and `shift`, worst +3.0 ps at FF | met, worst +0.3 ps FF | -2.6 ps TT, -6.8 ps FF | sign-off's extraction |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 68.5 ps SS, 48.9 ps FF | 56.3 ps SS, 48.9 ps FF | 63.5, 44.4 ps | `make clock-checks` commands |
| insertion delay from the corner pin | 350 ps | 328.7 ps at SS (met; `u_descriptor.release_index[6]`, behind a skew buffer) | 316.5 ps | 356.2 ps (missed) | `make clock-checks` commands |
| macro hold (macro clock table) | no negative slack | worst 63.0 ps SS, 3.0 ps FF | 65.7 ps SS, 11.2 ps FF | 63.3, 12.4 ps | `make macro-tables` commands |
| signal slew and load | Liberty limits | met (13 of 13 items) | 10 pins over slew at SS (worst 342.8 ps) | 34 pins over | sign-off |
| hold buffers | under 10% of cell area | 3.33% (10,376 cells, 722.3 of 21,705.2 um2) | 3.33% | 3.16% | `make clock-checks` commands |
| SLVT share | 35% of cells at most | 10.8% of 157,070 cells | 10.7% of 156,940 | 7.6% | `make clock-checks` commands |
| global route | no overflow | start E's | 0; after repair setup +3.6 ps SS, hold 15.0 ps FF | 0 | routing stage |
| detailed route | no violation | the ECO's reroute of 224 nets: 0 by the router, in a second session after DRT-1231 | 0 (56 min, 30.95 GB) | 0 | routing stage, ECO stage |
| routing, sign-off's check | no violation | 3 M6 spacing markers beside `clk_east_0` (failed) | passed (run alone) | passed | sign-off |
| DRC | no violation in judged rules | clean | clean | clean | sign-off |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no deck) | clean | clean | sign-off |
| RTL to netlist (`rtl`) | every register paired and proved | killed out of memory in the whole run; passed in a run of its own (6 of 6 items) | every register paired | 83 registers unpaired | sign-off |
| static IR drop | 3% per rail | met on both rails | met | 3.35%, 3.31% (missed) | sign-off |
| clock slew | 60 ps at TT | met | met | 113.9 ps (missed) | sign-off |
| SDC, constraints, exceptions, clocks, macros, power | | passed | passed | | sign-off |
| power, sustained workload | | 151.0 mW at TT | passed | 150.1 mW | sign-off |
| scan shift, 16 chains; four-state reset | pass | pass (1,547 cycles) | pass | pass | `make own-checks` commands |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um, die 402.84 x 201.42 um (81,140 um2); goal met | the same | the same | floorplan stage, sign-off `goals` |
| macro area | 24,315 um2 | 24,315 um2 | 24,315 um2 | 24,315 um2 | sign-off |
| cells | about 50,000 (estimate) | 142,244 after synthesis, 157,070 placed and routed | 142,264, 156,940 | 138,131, 151,283 | synthesis, `make clock-checks` commands |

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, frozen with three later changes named with their reasons, and a twelve-run
  self-checking testbench written from the specification against a Python reference model: lock,
  design, bench, mutants and coverage pass on the current RTL, and CI runs them;
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI;
- the ECO stage end to end (run F): useful skew at 110 registers, Vt swaps, resizing, slew buffers
  (one at the `ring_clk` pin) and delay cells, a reroute in a session of its own with a retry after
  DRT-1231, failure on any violation that the router reports; it took setup at SS from -19.8 to
  -0.9 ps and slew from 10 pins to none;
- on run F, in its sign-off run: lock, design, size, structure, placement, bench, grid, equivalence,
  coverage, crossings, gate-level simulation, LVS, macros, power, electrical, parasitics, corners,
  DRC, mutants, IR drop, exceptions, constraints, clocks, SDC and goals; hold in both modes at SS,
  TT and FF;
- the project's own checks on run F's final database: skew (68.5 ps SS, 48.9 ps FF), insertion
  delay (328.7 ps), hold buffers (3.33%), SLVT share (10.8%), macro hold (63.0 ps SS, 3.0 ps FF),
  the scan shift simulation through all 16 chains and the four-state reset check.

Open, each listed in `signoff/pending` with its figure where it is a miss:
- a `make signoff` from a clean checkout of the current commit, with SIGNOFF PASS; the last clean one
  is the third pass's start E, which gave no verdict; release 1.0 waits for it;
- sign-off's routing check on run F: three M6 spacing markers between `clk_east_0` (a clock trunk,
  0.096 um wide under its non-default rule) and the rerouted nets `_011814_` and `eco_slew_net49504`,
  0.064 um apart where the LEF's spacing table asks 0.072 um. The trunk's rule gave 0.064 um; the ECO
  stage now raises a rule's spacing to the table's value before rerouting (commit 724e58a; run H, the ECO stage of that commit on start E's routed database, routed clean
  by the router's report, with setup +7.4 ps at SS, hold +3.0 ps at FF and no pin over slew by the
  flow's extraction, but has not been judged by sign-off),
  and the clock stage builds the rule at 0.096 um (commit 93cb99a, not yet run);
- setup, -0.9 ps at SS on `u_descriptor.pair_allocated[10]` (run F). Its capturing branch arrives
  56 ps before the launching one; the skew step passed this register over because its scan input
  had the least hold. Commit 028578b bounds the skew by the failing input alone, and its edits reach
  +9.3 ps before rerouting on start E's database (a trial of the edits), not yet routed and judged;
- the Liberty models' optimism against the block's own timing (run F: up to 31.4 ps on input setup,
  24.0 ps on input hold and 232.9 ps on early clock-to-output at SS; `doc/integration.rst`);
- `make ci` at 45 min 31 s on commit 584dcd2 as the CI service reported it, against the 20 minutes
  aimed at (within the 180-minute limit);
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
- The ECO stage (`flow/eco.tcl`) is in the chain after routing. On the third pass's start E its
  reroute, retried in the same session after DRT-1231, left 2,688 violations unnoticed; commit
  72a03f3 routes in a session of its own and fails on any violation that the router reports, and run
  F ran it end to end: the first session stopped on DRT-1231 at a pin that no edit touched
  (`u_egress.fifo_data[1][215]/SE`, in both runs), and the second session routed clean. The router's
  own report does not see the spacing that sign-off's routing check failed in run F (see Open).
- In run F's sign-off run two results come from memory pressure, not from the design: `rtl` (Yosys
  killed out of memory) and mutant 103 (`gate_enable` stuck at 1 in a parity bank), proved
  equivalent in start E's run and counted as surviving in run F's (control draw 18 of 20, start E
  19 of 20). An analysis session and a trial of the ECO stage ran beside that sign-off run; a
  sign-off run of this block needs the machine to itself.
- Hold at FF after the ECO stage is +3.0 ps (run F) where the stage's own estimate before rerouting
  read +10.0 ps: the estimate gives new nets no wire, and the margin of 10 ps covered the gap with
  3 ps to spare.
- `make ci` took 44 min 21 s from a clean clone of commit fcc3ef3 (`.ci/run` with an empty HOME, on
  15 cores, mutants beside synthesis; synthesis 15 min 40 s, then global placement, the floorplan
  check and the early run), 2,095 s (34 min 55 s) on commit 94695b8 and 2,731 s (45 min 31 s) on
  commit 584dcd2 as the CI service reported them, against 20 minutes aimed at and within the
  180-minute limit. Synthesis alone takes 13 to 16 minutes of it, so the 20 minutes aimed at are not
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
