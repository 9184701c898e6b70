# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![The final database of the release 2.0 fourth pass (commit ac3d3a6), drawn by scripts/layout_image.tcl with M6 and M7: control logic in the west, the four parity banks and their macros in the east, the supply straps over all](doc/layout.png)

## Releases

| version | commit | clean-checkout `make signoff` | `signoff run signoff/pfr.toml --release` on its build | changes |
|---|---|---|---|---|
| 1.0 | 680f617 | SIGNOFF PASS with 28 checks (fifth pass); exit code 2, since the own check `compare_views` failed | SIGNOFF PASS with 29 checks | first release |
| 1.1 | 27567dd | SIGNOFF PASS with 28 checks (sixth pass, 08:49 to 12:21 UTC on 2026-12-24); exit code 0, every own check passed | SIGNOFF PASS with 29 checks (record 17 of 17), exit code 0, 15:00 to 16:12 UTC on 2026-12-24 | timing models with late and early arcs at each corner, a hold margin of 6 ps at FF for flat timing at a top, and flow comments without run history |
| 2.0, not released | ac3d3a6 (RTL of 25879f0) | SIGNOFF OPEN with 26 checks passed and the lock not applicable, the goals check open on its one pending row, the synthesized cell count; exit code 0, every own check passed (release 2.0 fourth pass, 05:11 to 08:34 UTC on 2026-12-27); on its build with the locked copy beside it, SIGNOFF OPEN with 28 checks passed | not run | the descriptor table's area recovery, the walker's recovery fixes (34895e8, 869f283, 91a096a, 25879f0), the static drop judged at SS with a wider M5 grid, and clock leaves bounded to 30 um |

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
clean-checkout run exited 2 on the timing models' comparison. Commits after 27567dd and before
f831189 change only documents, records, hand-off tables, the `make port-hold-tables` target, which
adds a table to the views, and the one-corner setup that three own scripts now share (842f6a6),
which gave the same results on the sixth pass's build. Release 1.1 is built from a checkout of
27567dd, and release 1.0 from 680f617.

**Release 2.0 is not released and not signed off.** Its RTL is the freeze of commit f831189, the
descriptor table's area recovery (run record *Descriptor table area recovery*), with the walker's
recovery order fixes (commit 34895e8, run record *Recovery order*), its second set of recovery
fixes (commit 869f283, run record *Recovery holds and stripe-mates*), and its fixes for pages
without a good copy (commits 91a096a and 25879f0, run record *Failed page without a spare block*).
The static IR drop is judged at SS, as every other target, with the supply grid widened for it
(commit a42a170, run record *Supply grid: static IR drop at SS*). The clock stage bounds every leaf
of the tree to 30 um, and the ECO stage's clock-slew step hangs its buffer beside the leaf buffer
(commits b009125 and 47de921, run record *Release 2.0 fourth pass*). The clean-checkout `make
signoff` of commit ac3d3a6, the release 2.0 fourth pass, gave SIGNOFF OPEN at level `pfr` with 26
checks passed and exit code 0. Every target of the specification was met, the clock slew at TT
(31.2 ps) and the core clock skew (62.3 ps at SS, 44.1 ps at FF) among them, and every own check
passed. The goals check stays open on the one pending row, the synthesized cell count (132,562
against the plan's 100,000), so the design is not signed off. No locked copy of the limits lay
beside that clone, so sign-off reported the lock as not applicable; `signoff run
signoff/pfr.toml` on the same build with the locked copy beside it gave SIGNOFF OPEN with 28 checks
passed, the lock and the record check among them, and exit code 0 (run record *Release 2.0 fourth
pass*, section *Sign-off with the lock*). `--release` was not run. Synthesis gives 132,582 cells and
19,807 flops (the `make synth` statistics; sign-off counted 132,562), where release 1.1 gave 142,264
and 21,859. The outline is re-derived from release 2.0's first synthesis at 53%: core 388.26 x
194.13 um, die 392.58 x 196.29 um (77,060 um2), against 81,140 um2 for 1.1. Commits from f0edb99
on build release 2.0's design, and the figures below are of ac3d3a6; later commits change only
documents, records and `flow/retired/`. Release 2.0's power and IR drop are at SS, and release
1.1's at TT, since the limits named no corner for them until then. No ECO or metal patch lies
outside the flow: the ECO stage is a stage of `make signoff` and ran in each pass. The ECO stage's
former clock-slew step, a BUFx8 in series with the leaf, is kept in
`flow/retired/eco_clock_slew_series.tcl`, outside the build and CI; it runs in `make eco` at commits
d24c3ce to 62d0b4d, where it stood in `flow/eco.tcl`.

| target | specification | release 2.0 fourth pass (commit ac3d3a6, clean checkout) | sixth pass, release 1.1 (commit 27567dd, clean checkout) | run |
|---|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | 100.00% | bench `+test=workload` in each sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | 4 cycles (`WB_MAX`) | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | each sign-off run; run record *Mutant runs* |
| coverage | 90% of lines and branches | 98.6% and 97.0% | 98.5% and 97.1% | each sign-off run |
| setup at SS, 909 ps | no negative slack | met: WNS +8.6 ps in `func`; `shift` +590.0 ps | met: WNS +8.8 ps in `func`; `shift` +579.6 ps | sign-off's extraction |
| hold at SS, TT, FF | no negative slack | met in `func` and `shift`: +31.3 ps SS, +21.4 ps TT (`u_descriptor.state[174][0]$_SDFFCE_PN0P_/SI`), +12.0 ps FF (`u_descriptor.pair_allocated[229]$_SDFFE_PP0P_/SI`) | met in `func` and `shift`: +33.1 ps SS, +21.2 ps TT, +12.0 ps FF (`u_descriptor.state[65][3]$_SDFFCE_PP0P_/SI`) | sign-off's extraction |
| hold margin for flat timing at a top | 6 ps at FF after the 8 ps uncertainty, both modes (own check `hold_margin`) | 9.3 ps in `func` (`u_ingress.port_desc[72]$_DFF_P_/D`), 12.0 ps in `shift`, no endpoint under 6 ps | 12.0 ps in both modes, no endpoint under 6 ps | `make clock-checks` commands |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 62.3 ps SS, 44.1 ps FF, after the ECO stage's useful skew | 70.4 ps SS, 44.3 ps FF | `make clock-checks` commands |
| skew of the tree alone, before the ECO's useful skew | record | 63.1 ps SS, 48.4 ps FF after the clock stage (placement estimates); 57.4, 38.8 ps after routing (extracted) | 58.0 ps SS, 61.3 ps FF after the clock stage (placement estimates); 52.2, 43.6 ps after routing (extracted) | `make clock-tree-record` |
| insertion delay from the corner pin | 350 ps | 317.9 ps at SS (`u_descriptor.state[214][0]$_SDFFCE_PN0P_`); 310.3 ps for the tree alone after routing, 369.9 ps on the clock stage's placement estimates | 328.2 ps at SS (`u_descriptor.stage_held`, behind two skew buffers); 309.6 ps for the tree alone after routing | `make clock-checks` commands |
| macro hold (macro clock table) | no negative slack | worst 63.5 ps SS, 12.0 ps FF | worst 62.6 ps SS, 12.5 ps FF | `make macro-tables` commands |
| signal slew and load | Liberty limits | met (13 of 13 items) | met (13 of 13 items) | sign-off |
| hold buffers | under 10% of cell area | 2.14% (6,203 cells, 423.9 of 19,854.2 um2) | 3.34% (10,438 cells, 726.0 of 21,713.3 um2) | `make clock-checks` commands |
| SLVT share | 35% of cells at most | 10.8% of 143,510 cells | 10.6% of 157,152 cells | `make clock-checks` commands |
| global route | no overflow | 0; after repair setup +17.6 ps SS, hold 15.0 ps FF | 0; after repair setup -8.1 ps SS, hold 15.0 ps FF | routing stage |
| detailed route | no violation | 0 (34 min, peak 29.6 GB); the ECO's reroute of 380 nets 0 in one session; the hold recheck's reroute of 112 nets 0 | 0 (25 min, peak 30.4 GB); the ECO's reroute 0 in a second session after DRT-1231; the hold recheck's reroute of 76 nets 0 | routing stage, ECO stage |
| routing, sign-off's check | no violation | passed (6 of 6 items) | passed (6 of 6 items) | sign-off |
| DRC | no violation in judged rules | clean | clean | sign-off |
| LVS | clean | clean (7 of 7 items) | clean (metal and vias traced to the cells' pins; the kit has no deck) | sign-off |
| RTL to netlist (`rtl`) | every register paired and proved | passed (6 of 6 items) | passed (6 of 6 items) | sign-off |
| static IR drop | 3% per rail, at SS | 2.05% (12.9 mV) on `VDD`, 1.97% (12.4 mV) on `VSS`, at SS | 2.73% (19.1 mV) on each rail, at TT | sign-off |
| clock slew | 60 ps at TT | 31.2 ps (`u_descriptor.pair_passed[128]$_SDFFE_PP0P_/CLK`), 0 of 19,807 pins over 60 ps | 44.9 ps | sign-off |
| SDC, constraints, exceptions, clocks, macros, crossings, equivalence | | passed | passed | sign-off |
| power, sustained workload | | 139.4 mW at SS | 151.0 mW at TT | sign-off |
| scan shift, 16 chains; four-state reset | pass | pass (16 chains, 1,410 cycles); pass | pass (1,547 cycles); pass | `make own-checks` commands |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 388.26 x 194.13 um, die 392.58 x 196.29 um (77,060 um2); floorplan check 82 of 82, start utilization 53.99% | core 398.52 x 199.26 um, die 402.84 x 201.42 um (81,140 um2); floorplan check 82 of 82 | floorplan stage, `make check-floorplan`, sign-off `goals` |
| macro area | 24,315 um2 | 24,315 um2 | 24,315 um2 | sign-off |
| timing models against the layout | within 5 ps (own check `compare_views`) | within 0.6 ps, passed on 13,452 figures | within 0.6 ps (program egress and map updates), 0.1 ps elsewhere; passed on 12,648 figures and 24 latencies (sixth pass's table) | `make compare-views` |
| cells | about 50,000 (estimate) | 132,562 after synthesis, 143,510 placed and routed | 142,244 after synthesis, 157,152 placed and routed | synthesis, `make clock-checks` commands |

The figures of release 2.0's first, second and third passes, and of the passes before release 1.1's sixth, are in their run records.

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Figures here are the release 2.0 fourth pass's (commit ac3d3a6) unless named otherwise.

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes, rebuilt on the sixth pass's views, with release 2.0's
  outline, pins, supply grid, IR drop and power;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit and a self-checking testbench written from the specification against a Python
  reference model, with twelve locked runs and sixteen extra runs: lock, design, bench, mutants and
  coverage pass on the current RTL, and CI runs them;
- the walker's recovery order (commit 34895e8): a rebuild no longer reads or programs while a failed
  group waits in the queue, a move without a relocation record now guards every older stripe, and a
  stripe that closes during the stripe check counts as open; each has an extra run that fails on
  the walker before the fix (run record *Recovery order*);
- the walker's recovery holds and stripe-mates (commit 869f283): a rebuild counts as lost a
  stripe-mate that carries a disturbance waiting for its release or that left the table without a
  good copy, waits only for a failed group not yet walked that disturbs a held page of its stripe
  (and is abandoned at once if the disturbed page was released), and a failed group that waits for
  an allocation moves behind the others in the queue; each of the four faults has an extra run
  that fails on the walker of ffef5b5 (two read disturbed copies, two hang) and passes on the fix
  (run record *Recovery holds and stripe-mates*);
- the walker's pages without a good copy after a walk without a spare block (commits 91a096a and
  25879f0): a data page that such a walk releases after its own program failed, or after a page of
  another group or of its own group disturbed it while it was held, makes its stripe count a lost
  page, and every other page of the group stays a surviving member; of the five extra runs, four
  fail on the walker of 8fbbb5d and one on 91a096a, and all pass on 25879f0 (run record *Failed
  page without a spare block*);
- a core reset with a failed group waiting in the walker's queue: the extra run `queued_reset`
  fails on a copy of the walker whose queue count has no reset, which every earlier run passed, and
  passes on the RTL as it stands (run record *Mutant runs*, section *Faults outside the draw*);
- the static IR drop at SS: 2.05% on `VDD` and 1.97% on `VSS` at the spare-list macro, with M5
  straps 0.216 um wide and the macro across a chip M8 row (run record *Supply grid: static IR drop
  at SS*);
- the clock slew at TT and the core clock skew on the present RTL: the clock stage bounds every leaf
  of the tree to 30 um, moving a far register to a nearer leaf of its clock domain or to a buffer
  hung beside its leaf buffer, ahead of the balancing, and the ECO stage's clock-slew step hangs its
  buffer beside the leaf buffer instead of in series (commits b009125 and 47de921). The clock slew
  is 31.2 ps at TT (60 ps allowed) and the skew 62.3 ps at SS and 44.1 ps at FF (80 ps allowed);
  before the bound, one leaf of `clk_bank_0` reached registers 83.8 um from its buffer (run record
  *Release 2.0 fourth pass*);
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI, and the ECO stage in the chain: useful skew, Vt swaps, resizing, slew
  buffers and delay cells, a reroute in sessions of its own, up to four after DRT-1231 stops (one
  in the fourth pass), a hold
  recheck on the routed and extracted result, and failure on any violation that the router reports;
- the release 2.0 fourth pass, on the present RTL: every target of the specification met in the
  clean-checkout `make signoff` of ac3d3a6 (26 checks passed, the lock not applicable, exit code 0),
  the static IR drop at SS and the clock slew at TT included, and in the project's closure checks on
  its final database: skew (62.3 ps SS, 44.1 ps FF), insertion delay (317.9 ps), hold buffers
  (2.14%), SLVT share (10.8%), hold margin for flat timing at a top (9.3 ps at FF, 6 ps asked),
  macro hold (63.5 ps SS, 12.0 ps FF), the timing models against the layout (within 0.6 ps, 5 ps
  asked), the floorplan check (82 of 82), the scan shift simulation through all 16 chains and the
  four-state reset check;
- release 1.1: the clean-checkout `make signoff` of 27567dd, SIGNOFF PASS with 28 checks and exit
  code 0, and `--release` on its build, SIGNOFF PASS with 29 (the record check added); its closure
  figures are in the run record *Sixth pass*;
- release 1.0 (commit 680f617), signed off by its `--release` run.

Open for release 2.0 (the pending list holds one row, the synthesized cell count):
- the goal of at most 100,000 synthesized cells: 132,562 by sign-off in the fourth pass (125,705 at
  the freeze, before the walker's recovery fixes, and 126,239 after the first of them) after the three changes of the
  plan (*PFR engine plan*, section *Table size*); what limits it is the tag broadcast, the group
  table and the status tracker's issue-order links, which stay in flops because statuses cannot be
  held back, and the second recovery fix added about 5,400 cells, most in the walker's 512-bit map
  of stripes without a good copy, and the descriptor's copy-failed flags about 900;
- `signoff run signoff/pfr.toml --release` was not run on release 2.0's builds, and release 2.0's
  run record with its before and after table by unit is not written; the integration notes' timing
  model, port hold and macro clock tables, and `doc/*.tsv`, are still the sixth pass's;
- DRT-1231 stopped the first pass's ECO routing session once more, at
  `u_ingress.close_group[0][3]$_DFFE_PP_/SE` (the trial pass's was at
  `u_descriptor.release_base[6]$_SDFFE_PP0P_/SE`), not the second pass's, and the third pass's
  twice (`u_descriptor.pair_passed[136]$_SDFFE_PP0P_/SE`, then
  `u_descriptor.state[210][0]$_SDFFCE_PN0P_/SI`), but not the fourth pass's; the cause was not
  found, and the stage's retries (up to four sessions since ef51d6e) stand;
- the clock stage's leaf rule leaves alone a register hung straight on a clock gate's output, with
  no buffer between; on the fourth pass's clock stage no register of any clock net lay further than
  30.3 um from its net's driver, but the flow does not check that bound itself after the clock
  stage. A leaf buffer added beside a far register lengthens its parent's net: the one added in the
  fourth pass, beside one register, reads 64 ps of slew at its input at SS on placement estimates;
- the walker still abandons at once, as unrecoverable, a rebuild whose released stripe-mate a failed
  group not yet walked has disturbed, where the reference model waits for the walk; the outcome is
  the same. A rebuild still waits for a stripe-mate whose own group has failed, however long that
  group waits for an allocation (its pages fit in the table behind a lost head, by the group and
  stripe rules); no run forces it;
- no run frees a parity or rebuilt page without a spare block and then loses a page of its stripe,
  and none reissues a pairing page while its lower page's group finds no spare block;
- the stripe check now reads 256 ages and so holds the release engine off the descriptor macros for
  about 256 cycles instead of 64; the Murphi message model still walks only the group at the head of
  its failure queue and was not run after 869f283;
- a group tag reused by the count of 256 allocations while a walk without a spare block is still
  running leaves the outcome undefined (*PFR engine interface*, section *Write path obligations*),
  because that walk frees the tag only when it ends, which the ports do not show;
- only one of the six phases of the `closing_parity` run meets its fault on the RTL before its fix, so
  a timing change in another unit could move it out of the window; the four runs of 869f283 and the
  five of 25879f0 were run at `WINDOW_DEPTH` 48 on the fixed walkers only;
- review findings D5 (b) and D6 have no run that forces their case, and the walker's word B read of
  a disturbed exposed page after it is freed rests on a timing argument (allocations come at most
  two cycles in a row) that no run reaches.

Open for release 1.1 (its pending list was empty):
- `make ci` at 16 min 9 s (969 s) on commit ffef5b5 as the CI service last reported it, within the
  20 minutes aimed at, but 29 min 52 s (1,792 s) on commit 506b8a9 and 46 min 35 s on commit
  8504fc6. The `ci` target and `.ci/run` did not change in between, and the cause of the
  differences was not examined. `.ci/run` from a clean clone of commit d7e091f with an empty HOME
  took 19 min 25 s (1,165 s) here and passed, on a machine with no other run;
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
  first and second passes' figures are of the RTL before the last of these. After release 2.0's
  freeze (f831189) the walker took the recovery order fixes (34895e8), the recovery holds and
  stripe-mates fixes (869f283) and the fixes for pages without a good copy (91a096a, 25879f0, the
  last with the descriptor's copy-failed flag).
- A failing page that finds no spare block while a lower page of its group is held: the interface
  says that the RTL's behaviour stands (the lower page's group fails), the reference model follows
  it, and a run step covers it.
- Surviving mutants and their reasons are in the run record *Mutant runs*.
- Every ECO routing session from start E to release 2.0's first pass (runs F and H, the fourth,
  fifth and sixth passes, and release 2.0's trial and first passes) stopped once on DRT-1231 at a
  scan-enable pin that no edit touched, and the stage's second session routed clean, at a cost of
  about 20 minutes a pass. Release 2.0's second pass routed its 135 nets in one session, and its fourth pass its 380; its third pass took three sessions.
- The ECO stage's first session still times its edits on the parasitics from before them, so a
  rerouted net keeps its old wire there (11.1 ps of hold lost at a macro input on the fifth pass).
  The hold recheck on the routed result mends that, at the cost of a second routing session
  (about 22 minutes). Its own edits are timed the same way; on the sixth pass estimate and
  extraction agreed (12.0 ps).
- `make ci` took 44 min 21 s from a clean clone of commit fcc3ef3 (`.ci/run` with an empty HOME, on
  15 cores, mutants beside synthesis), 2,095 s on commit 94695b8, 2,731 s on commit 584dcd2,
  2,386 s on commit 7cc72ec, 2,795 s on commit 8504fc6, 1,350 s on commit a3db37d, 1,792 s on
  commit 506b8a9 and 969 s on commit ffef5b5 as the CI service reported them; `.ci/run` from a clean clone of commit fc87e20 with an empty HOME took
  1,386 s here and passed. Synthesis
  alone takes 10 to 16 minutes of it, so the 20 minutes aimed at are reached only in some runs while CI synthesizes the whole block.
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
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS and views; `flow/retired/` holds a step that the flow no longer runs, with the commits at which it runs |
| `scripts/` | the project's own checks (floorplan, clock skew and insertion, hold buffers, Vt mix, hold margin, timing models against the layout, scan shift, four-state reset), the macro clock and port hold tables, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
