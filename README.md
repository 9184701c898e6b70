# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![The fifth pass's final database (clean-checkout make signoff of commit 680f617), drawn by scripts/layout_image.tcl with M6 and M7: control logic in the west, the four parity banks and their macros in the east, the supply straps over all](doc/layout.png)

## Releases

| version | commit | clean-checkout `make signoff` | `signoff run signoff/pfr.toml --release` on its build | changes |
|---|---|---|---|---|
| 1.0 | 680f617 | SIGNOFF PASS with 28 checks (fifth pass); exit code 2, since the own check `compare_views` failed | SIGNOFF PASS with 29 checks | first release |
| 1.1 | 27567dd | SIGNOFF PASS with 28 checks (sixth pass, 08:49 to 12:21 UTC on 2026-12-24); exit code 0, every own check passed | not yet run | timing models with late and early arcs at each corner, a hold margin of 6 ps at FF for flat timing at a top, and flow comments without run history |

No release is tagged in this repository; a release is named by its commit. A sign-off run counts the
lock check (`lock`) only where the locked limits lie beside the checkout, so a run in a checkout
without them reports 27 checks and the lock as not applicable, where these rows give 28.

**Release 1.1 (commit 27567dd) passed its clean-checkout `make signoff` (the sixth pass) with
SIGNOFF PASS at level `pfr`, 28 checks, and exit code 0: every own check passed, the timing models'
comparison included.** Its `signoff run signoff/pfr.toml --release` has not run yet, so release 1.1
is not yet signed off as a release; release 1.0 (commit 680f617) is, with both verdicts above. The
figures below are the sixth pass's (run record *Sixth pass*) unless a column names another run. Later
commits change only documents and records.

| target | specification | fifth pass (commit 680f617, clean checkout) | fourth pass (commit f67ec25, clean checkout) | second pass (RTL 00fe222) | run |
|---|---|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | 100.00% | 100.00% | bench `+test=workload` in each sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | 4 cycles | 4 cycles | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 18 of 20 | each sign-off run; run record *Mutant runs* |
| coverage | 90% of lines and branches | 98.5% and 97.1% | 98.5% and 97.1% | 98.5% and 97.2% | each sign-off run |
| setup at SS, 909 ps | no negative slack | met: WNS +8.8 ps in `func`; `shift` +580.1 ps | +6.3 ps | WNS -15.3 ps, 36 endpoints | sign-off's extraction |
| hold at SS, TT, FF | no negative slack | met in `func` and `shift`: +28.5 ps SS, +16.3 ps TT, +2.3 ps FF (`u_descriptor.u_word_a.u_macro`) | +23.5, +15.4, +2.3 ps | -2.6 ps TT, -6.8 ps FF | sign-off's extraction |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 70.4 ps SS, 44.3 ps FF | 83.0 ps SS (missed), 47.6 ps FF | 63.5, 44.4 ps | `make clock-checks` commands |
| insertion delay from the corner pin | 350 ps | 328.2 ps at SS (`u_descriptor.stage_held`, behind two skew buffers) | 340.6 ps | 356.2 ps (missed) | `make clock-checks` commands |
| macro hold (macro clock table) | no negative slack | worst 61.4 ps SS, 2.3 ps FF | 61.4, 2.3 ps | 63.3, 12.4 ps | `make macro-tables` commands |
| signal slew and load | Liberty limits | met (13 of 13 items) | met | 34 pins over | sign-off |
| hold buffers | under 10% of cell area | 3.33% (10,400 cells, 723.8 of 21,711.0 um2) | 3.33% | 3.16% | `make clock-checks` commands |
| SLVT share | 35% of cells at most | 10.6% of 157,114 cells | 10.6% of 157,117 | 7.6% | `make clock-checks` commands |
| global route | no overflow | 0; after repair setup -8.1 ps SS, hold 15.0 ps FF | the same | 0 | routing stage |
| detailed route | no violation | 0 (34 min, 30.4 GB); the ECO's reroute of 263 nets and the 8 trunk nets 0, in a second session after DRT-1231 | 0; ECO reroute 0 | 0 | routing stage, ECO stage |
| routing, sign-off's check | no violation | passed (6 of 6 items) | 12 spacing markers beside the clock trunk (failed) | passed | sign-off |
| DRC | no violation in judged rules | clean | clean | clean | sign-off |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no deck) | clean | clean | sign-off |
| RTL to netlist (`rtl`) | every register paired and proved | passed (6 of 6 items) | passed | 83 registers unpaired | sign-off |
| static IR drop | 3% per rail | 2.73% (19.1 mV) on each rail | 2.73% | 3.35%, 3.31% (missed) | sign-off |
| clock slew | 60 ps at TT | 44.9 ps | 44.9 ps | 113.9 ps (missed) | sign-off |
| SDC, constraints, exceptions, clocks, macros, crossings, equivalence | | passed | passed | | sign-off |
| power, sustained workload | | 151.0 mW at TT | 151.0 mW | 150.1 mW | sign-off |
| scan shift, 16 chains; four-state reset | pass | pass (1,547 cycles); pass | pass | pass | `make own-checks` commands |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um, die 402.84 x 201.42 um (81,140 um2); floorplan check 82 of 82 | the same | the same | floorplan stage, `make check-floorplan`, sign-off `goals` |
| macro area | 24,315 um2 | 24,315 um2 | 24,315 um2 | 24,315 um2 | sign-off |
| timing models against the layout | within 5 ps (own check) | up to 31.2 ps optimistic on input setup, 237.5 ps on early clock-to-output (failed) | 31.1, 237.5 ps (failed) | | `make compare-views` |
| cells | about 50,000 (estimate) | 142,244 after synthesis, 157,114 placed and routed | 142,244, 157,117 | 138,131, 151,283 | synthesis, `make clock-checks` commands |

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, frozen with four later changes named with their reasons, and a twelve-run
  self-checking testbench written from the specification against a Python reference model: lock,
  design, bench, mutants and coverage pass on the current RTL, and CI runs them;
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI, and the ECO stage in the chain: useful skew, Vt swaps, resizing, slew
  buffers (one at the `ring_clk` pin) and delay cells, a reroute in a session of its own with a retry
  after DRT-1231, and failure on any violation that the router reports;
- sign-off at level `pfr` on the fifth pass: SIGNOFF PASS with all 28 checks (lock, size, design,
  structure, placement, bench, grid, equivalence, coverage, crossings, gate-level simulation, power,
  `rtl`, DRC, LVS, mutants, parasitics, electrical, slack, corners, exceptions, constraints, clocks,
  SDC, IR drop, macros, routing and goals);
- the project's closure checks on the fifth pass's final database: skew (70.4 ps SS, 44.3 ps FF),
  insertion delay (328.2 ps), hold buffers (3.33%), SLVT share (10.6%), macro hold (61.4 ps SS,
  2.3 ps FF), the floorplan check, the scan shift simulation through all 16 chains and the four-state
  reset check; each own check was also seen to fail once on a bad input (run record *Own checks on
  bad inputs*);
- release 1.0: `signoff run signoff/pfr.toml --release` on the fifth pass's build, SIGNOFF PASS with
  29 checks (the record check compared 17 of 17 figures with `runs/signoff.csv`);
- the routing markers of the fourth pass beside the clock trunk, closed by rerouting the trunk's nets
  with the ECO stage's edited nets (commit 680f617), and the fourth pass's skew miss, closed by the
  ECO stage's bound on a skewed register's arrival (commit 9429110).

- release 1.1's clean-checkout `make signoff` (sixth pass, commit 27567dd): SIGNOFF PASS with 28
  checks and exit code 0, with the timing models within 0.6 ps of the block's own timing and hold
  at FF of 12.0 ps in both modes (own check `hold_margin`, 6 ps), which close the 1.0 models'
  optimism and the 2.3 ps hold of the fifth pass.

Open (the pending list is empty on later commits):
- `signoff run signoff/pfr.toml --release` on the sixth pass's build has not run, so release 1.1 is
  not yet signed off as a release;
- `signoff/pending` of commit 680f617 held a stale own row `clock_skew`, and the layout picture
  `doc/layout.png` is still the fifth pass's (the sixth pass differs by 38 delay cells);
- `make ci` at 45 min 31 s on commit 584dcd2 as the CI service reported it, 39 min 46 s (2,386 s)
  on commit 7cc72ec and 46 min 35 s (2,795 s) on commit 8504fc6, against the 20 minutes aimed at
  (within the 180-minute limit);
- the cell count, about 2.8 times the plan's estimate of 50,000, which also set the outline.

## Known gaps

- After freeze the RTL took changes, each named with its reason in its commit: the lower page freed
  when its pairing page leaves the table first, ingress beat counters fed from registers only,
  `WINDOW_DEPTH` 16, and the descriptor race between a walker disturbance and a group release. The
  first and second passes' figures are of the RTL before the last of these.
- A failing page that finds no spare block while a lower page of its group is held: the interface
  says that the RTL's behaviour stands (the lower page's group fails), the reference model follows
  it, and a run step covers it.
- Surviving mutants and their reasons are in the run record *Mutant runs*.
- Every ECO routing session so far (start E, runs F and H, the fourth and fifth passes) stopped once on
  DRT-1231 at a scan-enable pin that no edit touched, and the stage's second session routed clean.
  This costs about 20 minutes a pass.
- The ECO stage's first session still times its edits on the parasitics from before them, so a
  rerouted net keeps its old wire there (11.1 ps of hold lost at a macro input on the fifth pass).
  The hold recheck on the routed result mends that, at the cost of a second routing session
  (about 22 minutes). Its own edits are timed the same way; on the sixth pass estimate and
  extraction agreed (12.0 ps).
- `make ci` took 44 min 21 s from a clean clone of commit fcc3ef3 (`.ci/run` with an empty HOME, on
  15 cores, mutants beside synthesis), 2,095 s on commit 94695b8, 2,731 s on commit 584dcd2,
  2,386 s on commit 7cc72ec and 2,795 s on commit 8504fc6 as the CI service reported them. Synthesis
  alone takes 10 to 16 minutes of it, so the 20 minutes aimed at are not reached while CI synthesizes the whole block.
- The skew before the ECO stage was not measured on the fourth pass; the fifth pass's was measured afterwards on its databases.
- A routing stage of this block peaks at 31 GB, and a sign-off run's own process at 29 GB: nothing
  else memory-heavy may run beside either on a 47 GB machine. Run F's `rtl` error and one mutant
  result came from such sharing.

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
