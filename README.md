# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![The sixth pass's final database (clean-checkout make signoff of commit 27567dd, release 1.1), drawn by scripts/layout_image.tcl with M6 and M7: control logic in the west, the four parity banks and their macros in the east, the supply straps over all](doc/layout.png)

## Releases

| version | commit | clean-checkout `make signoff` | `signoff run signoff/pfr.toml --release` on its build | changes |
|---|---|---|---|---|
| 1.0 | 680f617 | SIGNOFF PASS with 28 checks (fifth pass); exit code 2, since the own check `compare_views` failed | SIGNOFF PASS with 29 checks | first release |
| 1.1 | 27567dd | SIGNOFF PASS with 28 checks (sixth pass, 08:49 to 12:21 UTC on 2026-12-24); exit code 0, every own check passed | SIGNOFF PASS with 29 checks (record 17 of 17), exit code 0, 15:00 to 16:12 UTC on 2026-12-24 | timing models with late and early arcs at each corner, a hold margin of 6 ps at FF for flat timing at a top, and flow comments without run history |

No release is tagged in this repository; a release is named by its commit. A sign-off run counts the
lock check (`lock`) only where the locked limits lie beside the checkout, so a run in a checkout
without them reports 27 checks and the lock as not applicable, where these rows give 28. The
`--release` run also judges the record check against `runs/signoff.csv`, which the clean-checkout
run writes; the sixth pass's record is committed in 29efb44, and 1.1's `--release` ran in the
sixth pass's checkout of 27567dd with that record beside it.

**Release 1.1 (commit 27567dd) is signed off: its clean-checkout `make signoff` (the sixth pass)
gave SIGNOFF PASS at level `pfr` with 28 checks and exit code 0, every own check passed, the timing
models' comparison included, and `signoff run signoff/pfr.toml --release` on its build gave SIGNOFF
PASS with 29 checks.** Release 1.0 (commit 680f617) was signed off by its `--release` run, while its
clean-checkout run exited 2 on the timing models' comparison. The figures below are the sixth
pass's (run record *Sixth pass*) unless a column names another run; the fifth pass's are release 1.0's. Commits after 27567dd change only documents,
records, hand-off tables, the `make port-hold-tables` target, which adds a table to the views, and
the one-corner setup that three own scripts now share (842f6a6), which gave the same results on the
sixth pass's build.

**Release 2.0 is in progress and not signed off.** Its RTL is frozen at commit f831189, the
descriptor table's area recovery (run record *Descriptor table area recovery*): synthesis gives
125,705 cells and 18,904 flops, where release 1.1 gave 142,264 and 21,859 (the `make synth`
statistics; sign-off counted 142,244 for 1.1). The goal of at most 100,000 synthesized cells is not
reached after the three changes that the plan names, and stands in `signoff/pending`. The outline
is re-derived from that synthesis at 53%: core 388.26 x 194.13 um, die 392.58 x 196.29 um
(77,060 um2), against 81,140 um2 for 1.1. On f831189's RTL, lock, design, bench, mutants and
coverage pass (`signoff run --only lock,design,bench,mutants,coverage`: 16 of 16 bench items,
mutants 27 of 30 and 19 of 20, coverage 97.8% of lines). No layout of release 2.0 has been
signed off yet. Commits from f0edb99 on build release 2.0's design; release 1.1 is built from a
checkout of 27567dd, and release 1.0 from 680f617. The figures below are release 1.1's.

| target | specification | sixth pass, release 1.1 (commit 27567dd, clean checkout) | fifth pass, release 1.0 (commit 680f617, clean checkout) | run |
|---|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | 100.00% | bench `+test=workload` in each sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | 4 cycles | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | each sign-off run; run record *Mutant runs* |
| coverage | 90% of lines and branches | 98.5% and 97.1% | 98.5% and 97.1% | each sign-off run |
| setup at SS, 909 ps | no negative slack | met: WNS +8.8 ps in `func`; `shift` +579.6 ps | +8.8 ps; `shift` +580.1 ps | sign-off's extraction |
| hold at SS, TT, FF | no negative slack | met in `func` and `shift`: +33.1 ps SS, +21.2 ps TT, +12.0 ps FF (`u_descriptor.state[65][3]$_SDFFCE_PP0P_/SI`) | +28.5, +16.3, +2.3 ps (`u_descriptor.u_word_a.u_macro/wd_in[1]`) | sign-off's extraction |
| hold margin for flat timing at a top | 6 ps at FF after the 8 ps uncertainty, both modes (own check `hold_margin`) | 12.0 ps in both modes, no endpoint under 6 ps | 2.3 ps, 1 endpoint under 6 ps (missed) | `make clock-checks` commands |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 70.4 ps SS, 44.3 ps FF | 70.4, 44.3 ps | `make clock-checks` commands |
| skew of the tree alone, before the ECO's useful skew | record | 58.0 ps SS, 61.3 ps FF after the clock stage (placement estimates); 52.2, 43.6 ps after routing (extracted) | the same, measured afterwards on its databases | `make clock-tree-record` |
| insertion delay from the corner pin | 350 ps | 328.2 ps at SS (`u_descriptor.stage_held`, behind two skew buffers); 309.6 ps for the tree alone after routing | 328.2 ps | `make clock-checks` commands |
| macro hold (macro clock table) | no negative slack | worst 62.6 ps SS, 12.5 ps FF | 61.4, 2.3 ps | `make macro-tables` commands |
| signal slew and load | Liberty limits | met (13 of 13 items) | met | sign-off |
| hold buffers | under 10% of cell area | 3.34% (10,438 cells, 726.0 of 21,713.3 um2) | 3.33% (10,400 cells) | `make clock-checks` commands |
| SLVT share | 35% of cells at most | 10.6% of 157,152 cells | 10.6% of 157,114 | `make clock-checks` commands |
| global route | no overflow | 0; after repair setup -8.1 ps SS, hold 15.0 ps FF | the same | routing stage |
| detailed route | no violation | 0 (25 min, peak 30.4 GB); the ECO's reroute 0 in a second session after DRT-1231; the hold recheck's reroute of 76 nets 0 | 0; ECO reroute 0 after DRT-1231 | routing stage, ECO stage |
| routing, sign-off's check | no violation | passed (6 of 6 items) | passed | sign-off |
| DRC | no violation in judged rules | clean | clean | sign-off |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no deck) | clean | sign-off |
| RTL to netlist (`rtl`) | every register paired and proved | passed (6 of 6 items) | passed | sign-off |
| static IR drop | 3% per rail | 2.73% (19.1 mV) on each rail | 2.73% | sign-off |
| clock slew | 60 ps at TT | 44.9 ps | 44.9 ps | sign-off |
| SDC, constraints, exceptions, clocks, macros, crossings, equivalence | | passed | passed | sign-off |
| power, sustained workload | | 151.0 mW at TT | 151.0 mW | sign-off |
| scan shift, 16 chains; four-state reset | pass | pass (1,547 cycles); pass | pass | `make own-checks` commands |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um, die 402.84 x 201.42 um (81,140 um2); floorplan check 82 of 82 | the same | floorplan stage, `make check-floorplan`, sign-off `goals` |
| macro area | 24,315 um2 | 24,315 um2 | 24,315 um2 | sign-off |
| timing models against the layout | within 5 ps (own check `compare_views`) | within 0.6 ps (program egress and map updates), 0.1 ps elsewhere; passed on 12,648 figures and 24 latencies (sixth pass's table) | up to 31.2 ps optimistic on input setup, 237.5 ps on early clock-to-output (failed) | `make compare-views` |
| cells | about 50,000 (estimate) | 142,244 after synthesis, 157,152 placed and routed | 142,244, 157,114 | synthesis, `make clock-checks` commands |

The fourth and earlier passes' figures are in their run records (*Fourth pass* and before).

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Figures here are the sixth pass's (commit 27567dd) unless named otherwise.

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes, rebuilt on the sixth pass's views;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, frozen with four later changes named with their reasons, and a twelve-run
  self-checking testbench written from the specification against a Python reference model: lock,
  design, bench, mutants and coverage pass on the current RTL, and CI runs them;
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI, and the ECO stage in the chain: useful skew, Vt swaps, resizing, slew
  buffers (one at the `ring_clk` pin) and delay cells, a reroute in a session of its own with a retry
  after DRT-1231, a hold recheck on the routed and extracted result, and failure on any violation
  that the router reports;
- release 1.1: the clean-checkout `make signoff` of 27567dd, SIGNOFF PASS with 28 checks (lock, size,
  design, structure, placement, bench, grid, equivalence, coverage, crossings, gate-level
  simulation, power, `rtl`, DRC, LVS, mutants, parasitics, electrical, slack, corners, exceptions,
  constraints, clocks, SDC, IR drop, macros, routing and goals) and exit code 0, and `--release` on
  its build, SIGNOFF PASS with 29 (the record check added);
- the project's closure checks on the sixth pass's final database: skew (70.4 ps SS, 44.3 ps FF),
  insertion delay (328.2 ps), hold buffers (3.34%), SLVT share (10.6%), hold margin for flat timing
  at a top (12.0 ps at FF in both modes, 6 ps asked), macro hold (62.6 ps SS, 12.5 ps FF), the
  timing models against the layout (within 0.6 ps, 5 ps asked), the floorplan check, the scan shift
  simulation through all 16 chains and the four-state reset check; each own check was also seen to
  fail once on a bad input (run record *Own checks on bad inputs*);
- the 1.0 models' optimism (up to 237.5 ps on early clock-to-output) and the fifth pass's 2.3 ps of
  hold at FF, closed by the late and early models and the ECO stage's hold recheck (commit 27567dd);
- the skew of the clock tree alone, recorded beside the skew after the ECO (`make
  clock-tree-record`), and the input ports' own worst hold (`doc/port_hold.tsv`, worst 15.7 ps at
  FF in `shift`);
- release 1.0 (commit 680f617), signed off by its `--release` run.

Open for release 2.0 (the pending list holds one row, the synthesized cell count):
- the goal of at most 100,000 synthesized cells: 125,705 after the three changes of the plan
  (*PFR engine plan*, section *Table size*); what limits it is the tag broadcast, the group table
  and the status tracker's issue-order links, which stay in flops because statuses cannot be held
  back;
- release 2.0's layout: a trial pass on f831189 (run record *Release 2.0 trial pass*) reached the
  final database with setup +5.0 ps at SS and hold +12.1 ps at FF by the flow's extraction, and its
  sign-off run had passed 17 checks, gate-level simulation on both netlists, slack, corners and LVS
  among them, when the record was written; no release 2.0 database is signed off, and the targets table above is
  release 1.1's;
- DRT-1231 stopped the trial pass's ECO routing session once more, at
  `u_descriptor.release_base[6]$_SDFFE_PP0P_/SE`; the cause was not found (the pin had an access
  point at the session's pin access step), and the retry in a second session stands;
- review findings D5 (b) and D6 have no run that forces their case, and the walker's word B read of
  a disturbed exposed page after it is freed rests on a timing argument (allocations come at most
  two cycles in a row) that no run reaches.

Open for release 1.1 (its pending list was empty):
- `make ci` at 22 min 30 s (1,350 s) on commit a3db37d as the CI service last reported it, against
  the 20 minutes aimed at (within the 180-minute limit); it was 46 min 35 s on commit 8504fc6. The
  `ci` target and `.ci/run` did not change in between, and the cause of the difference was not
  examined;
- the cell count, 157,152 placed, about 3.1 times the plan's estimate of 50,000 (2.8 times after
  synthesis, 142,244), which also set the outline;
- each pass's ECO routing session stops once on DRT-1231 and routes clean in a second session, and
  the hold recheck adds one more routing session (about 20 minutes for the retry and 22 for the
  recheck, each pass);
- no flat timing run of the block inside a top, and no timing model of the `shift` mode or at TT.

## Known gaps

- After freeze the RTL took changes, each named with its reason in its commit: the lower page freed
  when its pairing page leaves the table first, ingress beat counters fed from registers only,
  `WINDOW_DEPTH` 16, and the descriptor race between a walker disturbance and a group release. The
  first and second passes' figures are of the RTL before the last of these.
- A failing page that finds no spare block while a lower page of its group is held: the interface
  says that the RTL's behaviour stands (the lower page's group fails), the reference model follows
  it, and a run step covers it.
- Surviving mutants and their reasons are in the run record *Mutant runs*.
- Every ECO routing session so far (start E, runs F and H, the fourth, fifth and sixth passes) stopped once on
  DRT-1231 at a scan-enable pin that no edit touched, and the stage's second session routed clean.
  This costs about 20 minutes a pass.
- The ECO stage's first session still times its edits on the parasitics from before them, so a
  rerouted net keeps its old wire there (11.1 ps of hold lost at a macro input on the fifth pass).
  The hold recheck on the routed result mends that, at the cost of a second routing session
  (about 22 minutes). Its own edits are timed the same way; on the sixth pass estimate and
  extraction agreed (12.0 ps).
- `make ci` took 44 min 21 s from a clean clone of commit fcc3ef3 (`.ci/run` with an empty HOME, on
  15 cores, mutants beside synthesis), 2,095 s on commit 94695b8, 2,731 s on commit 584dcd2,
  2,386 s on commit 7cc72ec, 2,795 s on commit 8504fc6 and 1,350 s on commit a3db37d as the CI
  service reported them; `.ci/run` from a clean clone of commit fc87e20 with an empty HOME took
  1,386 s here and passed. Synthesis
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
| `make views` | GDS, LEF abstract, a late and an early Liberty model at SS and at FF, netlist, SPEF, SDC, the macro clock tables and the port hold table under `build/pfr/views/` |
| `make compare-views` | the timing models against the block's own timing (own check, 5 ps) |
| `make clock-checks`, `make own-checks` | the project's own closure checks on the final database and netlist |
| `make macro-tables`, `make port-hold-tables`, `make clock-tree-record` | hand-off tables and the clock tree record; `views` makes the first two |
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
| `scripts/` | the project's own checks (floorplan, clock skew and insertion, hold buffers, Vt mix, hold margin, timing models against the layout, scan shift, four-state reset), the macro clock and port hold tables, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
