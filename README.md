# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![Routed first pass (build/pfr, RTL of commit d1ebd8b): control logic in the west, the four parity banks in the east; M6 and M7 wiring and the supply straps shown](doc/layout.png)

**Not signed off.** The first pass is routed and streamed to GDS with hand-off views, and the whole
sign-off run has judged it. Routing, LVS, antenna, equivalence, gate-level simulation, the power grid,
placement and the constraints pass. Setup misses by 55 ps at SS, hold by at most 9 ps on three
input-port endpoints, slew on 587 pins, clock slew on 15 `ring_clk` sinks, IR drop by 0.36 points,
two DRC rules on the clock trunk, and insertion delay by 81 ps, and the RTL-to-netlist check cannot
pair the registers of the RTL's arrays. Figures come from the run that the last column names.
"First pass" is `make signoff` in `build/pfr`: the RTL of commit d1ebd8b, the flow of commit 68e5a24
through detailed routing, the final stage of commit 5650ef6, and the whole sign-off run with the
configuration of that commit (`runs/first_full_pass.rst`).

Since the first pass the RTL took three changes after freeze, and the flow repairs after global
routing, builds a shallower clock tree with a wider trunk, keeps the array registers' names in
synthesis and gives the ring's edge registers their own clock buffer. The second pass (`build/next`,
`runs/second_pass.rst`) carries the new RTL and the first two flow changes; it met setup and hold at
global route (+2.2 ps at SS, 9.4 ps hold at FF) and was in detailed routing when this was written.
No routed figure of it is in this README.

| target | specification | measured | run |
|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | bench `+test=workload`, first pass's sign-off run |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | bench `+test=workload`, first pass's sign-off run |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors 21, 23, 27, 100, 106) | `--only lock,design,bench,mutants,coverage` on commit 9ad858b; `runs/mutants.rst` |
| coverage | 90% of lines and branches | 98.5% and 97.2%, five branches excluded | the same run |
| setup at SS, 909 ps | no negative slack | WNS -55.1 ps, TNS -3,353 ps, 356 endpoints (`func`); +470 ps in `shift` | first pass, sign-off's extraction |
| hold at SS, TT, FF | no negative slack | -8.7 ps SS, -5.6 ps TT, -4.0 ps FF, three endpoints, both modes | first pass, sign-off's extraction |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 57.8 ps SS, 38.4 ps FF (sign-off: 56.4 ps) | first pass, `make clock-checks` |
| insertion delay from the corner pin | 350 ps | 431.1 ps at SS (missed) | first pass, `make clock-checks` |
| clock slew | 60 ps at TT | 96.1 ps on 15 `ring_clk` sinks (missed) | first pass, sign-off |
| signal slew and load | Liberty limits | 587 pins over slew, 5 over capacitance at SS (missed) | first pass, sign-off |
| hold buffers | under 10% of cell area | 3.98% (12,311 cells, 863.5 of 21,702.6 um2) | first pass, `make clock-checks` |
| SLVT share | 35% of cells at most | 8.4% of 156,470 cells | first pass, `make clock-checks` |
| global route | no overflow | 0; setup -53.8 ps at SS, hold 7.3 ps at FF | first pass, routing stage |
| detailed route | no violation | 0 after 18 passes (1 h 20 min, 28.9 GB); router's checker clean | first pass, routing stage and sign-off |
| DRC | no violation in judged rules | 24: M6.W.3 (18), M7.W.3 (6) on the clock trunk | first pass, sign-off |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no deck) | first pass, sign-off |
| static IR drop | 3% per rail | 3.36% VDD, 3.31% VSS at the spare-list macro (missed) | first pass, sign-off |
| power, sustained workload | | 150.7 mW at TT, 97.9 mW of it in macros | first pass, sign-off |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um at 52.96%, die 402.84 x 201.42 um (81,140 um2) | floorplan stage, commit d1ebd8b |
| macro area | 24,315 um2 | 24,315 um2 | first pass, sign-off |
| cells | about 50,000 (estimate) | first pass 141,462 after synthesis (128,980 logic cells), 156,470 placed; `WINDOW_DEPTH` 16: 138,131, and 139,418 with array names kept | first pass, sign-off; synthesis of the second pass and of commit 41c5650 |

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
  RTL after those changes, and CI runs them;
- the flow from synthesis to GDS and hand-off views (`make signoff`), with the floorplan check and the
  early sign-off run in CI;
- on the first pass: detailed routing with no violation, the GDS, the views (LEF abstract, Liberty
  at SS and FF each written in a session of its own, netlist, SPEF, SDC, macro clock tables), and in
  the whole sign-off run: equivalence, placement, macros, grid, routing, antenna, power, LVS, corners,
  parasitics, SDC, constrained, exceptions, goals; crossings, structure and gate-level simulation
  after the fixes of commits d4fcfae and e07bc60, in a rerun of those checks on the same database
  (`runs/first_full_pass.rst`);
- the project's own checks on the final netlist and database: skew, hold buffers, SLVT share, scan
  shift simulation (16 chains) and the four-state reset check.

Open, each listed in `signoff/pending` with its figure:
- clock insertion delay, 431 ps against 350 on the routed first pass, the gap that holds closure back
  most; the second pass's tree estimates 415 ps at M5 where the first estimated 487;
- setup (-55 ps at SS, 356 endpoints), hold (three input-port endpoints, under 9 ps) and 587 slew
  misses on the first pass, whose routing stage repaired nothing after global routing; repair on the
  routed database stops in OpenROAD (`runs/first_full_pass.rst`), so the routing stage now repairs
  after global routing, not yet judged routed;
- DRC M6.W.3 and M7.W.3 on the first pass's clock trunk, whose double-width rule is an even multiple
  of the minimum width; the trunk now takes three times it, not yet judged;
- IR drop at the spare-list macro, 0.36 points over, with the grid unchanged;
- the `rtl` check: synthesis packed register arrays into wide words, so 1,723 of the RTL's registers
  found no partner; synthesis now keeps the names of arrays of up to 64 entries, not yet in a routed
  build;
- clock slew on the ring output registers' two `ring_clk` leaf nets; they now get their own buffer,
  not yet in a routed build;
- `runs/signoff.csv`, written by the next whole run (`make signoff` records);
- the cell count, about 2.8 times the plan's estimate of 50,000, which also set the outline.

## Known gaps

- After freeze the RTL took three changes, each named with its reason in its commit: a lower page is
  freed when its pairing page leaves the table before the lower page is released (the failing case
  of an abandoned pairing rebuild, now part of the recovery run), the ingress beat counters are fed
  from registers only (the worst setup path after the first pass's clock tree), and `WINDOW_DEPTH` is
  16, the allowed depth nearest the cell estimate. The first pass's figures are of the RTL before
  these changes.
- When a failing page finds no spare block, the RTL fails the group of a lower page that is still
  held, and the reference model leaves that group alone. The interface's wording does not decide the
  case, and no run covers it.
- Three mutants over all modules and two in control logic survive, with the reasons in
  `runs/mutants.rst`.
- A core reset between the two writes of a retirement is not tested.
- The ECO stage (`flow/eco.tcl`) is not part of the chain: OpenROAD's timing repair stops on the
  routed database in each of three set-ups tried.
- `make ci` takes about an hour (mutants 11 to 16 minutes, synthesis 8, placement about 40), over the
  20 minutes aimed at.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, and `rumur` (Debian package) for `make model`.

| command | result |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design, testbench, mutant and coverage checks, synthesis and the flow through placement, the floorplan check and the early sign-off run |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | one stage each, a database under `build/pfr/` after each; a stage reruns when its inputs' content changes |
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
