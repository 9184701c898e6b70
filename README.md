# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![Placed design of commit d1ebd8b: control logic in the west, the four parity banks in the east](doc/layout.png)

**Not signed off.** The RTL passes its testbench and misses the mutant bar by one mutant. The design
is placed within 35 ps of the clock period, and its clock tree misses the skew and insertion limits
and leaves setup 139 ps short. An earlier RTL's tree was globally routed without overflow. No routed
database, GDS or whole sign-off run exists yet. Figures come from commit `d1ebd8b` unless the run
column names another.

| target | specification | measured | run |
|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | bench `+test=workload` |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | bench `+test=workload` |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30 (missed by one), control passed; 26 of 30 and 16 of 20 on c8899c7 | `runs/mutants.rst` |
| setup at SS, 909 ps | no negative slack | WNS -34.3 ps, TNS -2,347 ps, placed, ideal clocks | `runs/placement_port_paths.rst` |
| setup at SS after the clock tree | no negative slack | WNS -139.4 ps, TNS -6,199 ps | `runs/clock_tree_current.rst` |
| hold at FF | no negative slack | 9.1 ps after the clock tree (-10.4 ps placed) | `runs/clock_tree_current.rst` |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 104.3 ps SS, 71.6 ps FF, estimated wires (missed); 55.7 and 29.6 ps on commit 031def8 | `runs/clock_tree_current.rst` |
| insertion delay from the corner pin | 350 ps | 552.8 ps, estimated wires (missed); on commit 031def8 464.8 ps, and 397.9 ps at global route with the trunk on M6 and M7 | `runs/clock_tree_current.rst`, `runs/insertion_delay.rst` |
| hold buffers | under 10% of cell area | 3.65% (11,287 cells, 789.6 um2) | `runs/clock_tree_current.rst` |
| SLVT share | 35% of cells at most | 8.5% of 155,656 cells after the clock tree | `runs/clock_tree_current.rst` |
| global route | no overflow | 0 after clearing 1,706 | `runs/clock_tree.rst`, commit 031def8 |
| static IR drop | 3% per rail | not run | |
| outline | 2:1, 53% starting utilization | core 398.52 x 199.26 um at 52.96%, die 402.84 x 201.42 um | floorplan stage |
| macro area | 24,315 um2 | 24,315 um2 | floorplan stage |
| cells | about 50,000 (estimate) | 141,482 after synthesis, synthesis buffers included | synthesis stage |

## Closed and open

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews (*Design review*), and the integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, and a twelve-run self-checking testbench written from the specification against
  a Python reference model: `signoff run signoff/pfr.toml --only lock,design,bench` passes on
  d1ebd8b;
- the flow through placement, the floorplan check (82 of 82 items) and the early sign-off run (lock,
  taps, sdc, constrained, exceptions) on the placed design.

Open, each listed in `signoff/pending`:
- mutants: 25 of 30 over all modules on d1ebd8b against a bar of 26 (26 on c8899c7); the two
  survivors that the testbench can show are owed better tests;
- setup at placement (-34.3 ps, in the descriptor's group table and query port) and everything after
  the clock tree on the current RTL: routing, GDS, views and the whole sign-off run;
- the clock tree: insertion 553 ps and skew 104 ps at SS on the current RTL (398 ps of insertion at
  global route on the earlier RTL's tree with the trunk on M6 and M7), and setup 139 ps short after it;
- the cell count, about 2.8 times the plan's estimate of 50,000, which also sets the outline;
- coverage, which joins CI at RTL freeze; RTL is not frozen.

## Known gaps

- A rebuild whose pairing page's rebuild is abandoned, and a rebuilt page whose program fails, are
  handled by the RTL as the interface states, but only the second case is exercised by a run.
- Three mutants that no port can show survive with the reasons in `runs/mutants.rst`.
- A core reset between the two writes of a retirement is not tested.
- The scan shift simulation and the four-state check have not run on a netlist, because no final
  netlist exists yet.
- `WINDOW_DEPTH` stays at the planned 32. At 16 the design would come nearer the 50,000-cell
  estimate by about 4,500 cells, but the order run's full-window case is written for 32.
- The `[power]` source points in `signoff/pfr.toml` were written for an earlier outline and must be
  written again with `scripts/power_sources.py` at RTL freeze.
- `make ci` takes about 75 minutes (mutants 16, synthesis 11, placement about 40), over the 20 minutes
  aimed at.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, and `rumur` (Debian package) for `make model`.

| command | result |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design, testbench and mutant checks, synthesis and the flow through placement, the floorplan check and the early sign-off run |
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
