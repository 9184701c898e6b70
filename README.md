# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![Clock-tree stage of the rebuild (flow of commit 68e5a24, RTL of d1ebd8b): control logic in the west, the four parity banks in the east](doc/layout.png)

**Not signed off.** The RTL is frozen (the RTL of commit `d1ebd8b`), and its testbench, mutant and
coverage checks pass. The clock tree meets the skew limit with estimated wires and misses the
insertion limit by 137 ps. Detailed routing has not finished: it stopped at every macro whose pins
lay between M4 tracks, and the floorplan now centres them on tracks. No routed database, GDS or
whole sign-off run exists yet. Figures come from the commit or run that the last column names;
"rebuild" is `make signoff` in `build/pfr` on commit 68e5a24 (RTL of d1ebd8b), which had reached
routing when this was written.

| target | specification | measured | run |
|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | bench `+test=workload`, commit 6c33dcb |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | bench `+test=workload`, commit 6c33dcb |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `runs/mutants.rst`, commit 6c33dcb |
| coverage | 90% of lines and branches | 98.5% and 97.2%, five branches excluded | `runs/mutants.rst`, commit 6c33dcb |
| setup at SS, 909 ps | no negative slack | WNS -45.5 ps, TNS -3,869 ps, placed, ideal clocks | `runs/detailed_route_pin_access.rst`, rebuild |
| setup at SS after the clock tree | no negative slack | WNS -75.9 ps, TNS -956 ps | `runs/detailed_route_pin_access.rst`, rebuild |
| hold at FF | no negative slack | 6.7 ps after the clock tree | `runs/detailed_route_pin_access.rst`, rebuild |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | 47.5 ps SS, 31.3 ps FF, estimated wires | `runs/detailed_route_pin_access.rst`, rebuild |
| insertion delay from the corner pin | 350 ps | 486.6 ps, estimated wires (missed) | `runs/detailed_route_pin_access.rst`, rebuild; `runs/clock_gate_clones.rst` |
| hold buffers | under 10% of cell area | 3.98% (12,311 cells, 863.5 um2) | `runs/detailed_route_pin_access.rst`, rebuild |
| SLVT share | 35% of cells at most | 8.4% of 156,470 cells after the clock tree | `runs/detailed_route_pin_access.rst`, rebuild |
| global route | no overflow | 0; setup -53.8 ps at SS, hold 7.3 ps at FF | `runs/detailed_route_pin_access.rst`, rebuild |
| detailed route, DRC | no violation | not finished; 42,225 violations after the first of 64 passes, none of them DRT-0255 | `runs/detailed_route_pin_access.rst`, rebuild |
| static IR drop | 3% per rail | not run | |
| outline, fixed at RTL freeze | 2:1, 53% starting utilization | core 398.52 x 199.26 um at 52.96%, die 402.84 x 201.42 um (81,140 um2) | floorplan stage, commit d1ebd8b |
| macro area | 24,315 um2 | 24,315 um2 | floorplan stage |
| cells | about 50,000 (estimate) | 141,482 after synthesis, synthesis buffers included | synthesis stage, commit d1ebd8b |

The block is one flat level, so its flat timing is its own, and no other level's paths enter it.

## Closed and open

Closed:
- the specification (*PFR engine interface*), the plan with its floorplan and clocking (*PFR engine
  plan*), the design review with the plan's two reviews and the figures for R13 and R15 (*Design
  review*), and the integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, frozen, and a twelve-run self-checking testbench written from the specification
  against a Python reference model: `signoff run signoff/pfr.toml --only lock,design,bench,mutants,coverage`
  passes on commit 6c33dcb, and CI runs it;
- the flow through the clock tree and global routing, the floorplan check (82 of 82) and the early
  sign-off run (lock, taps, exceptions, constrained, sdc) on the rebuild's placed design; the scan
  shift simulation and the four-state reset check, each run on the clock-tree netlist.

Open, each listed in `signoff/pending`:
- detailed routing, the GDS, the hand-off views and the whole sign-off run; a rebuild with the pins
  on M4 tracks was started in the session that wrote this, and did not finish within it;
- insertion delay, 487 ps against 350 with estimated wires, the gap that holds closure back most;
- setup after the clock tree (-76 ps at SS), led by the write ingress path from `wr_stripe` into the
  beat counters, a fanout tree and eight logic levels behind a 455 ps input budget;
- the cell count, about 2.8 times the plan's estimate of 50,000, which also set the outline.

## Known gaps

- `tests/cases/abandoned_pairing.py` fails on the frozen RTL and is not among the bench's runs: when
  the rebuild of a pairing page is abandoned while the lower page's rebuilt program still waits for
  its status, the lower page stays exposed with nothing left to free it (`OCCUPANCY` reads
  `0x00030005` against 0), and the table can fill. The interface does not state this case. It is the
  first change owed after freeze.
- Three mutants over all modules and two in control logic survive, with the reasons in
  `runs/mutants.rst`.
- A core reset between the two writes of a retirement is not tested.
- The scan shift simulation and the four-state check passed on the clock-tree netlist only after a
  tie-low net left under the name `scan_out[0]` by the scan stage was renamed; the final stage now
  renames it, and neither check has run on a final netlist.
- `WINDOW_DEPTH` stays at the planned 32. At 16 the design would come nearer the 50,000-cell
  estimate by about 4,500 cells, but the order run's full-window case is written for 32.
- The clock tree's balancing and its figures rest on clock wires estimated at M5's resistance.
- `make ci` takes about 75 minutes (mutants 11 to 16, synthesis 8, placement about 40), over the 20
  minutes aimed at.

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
