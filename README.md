# PFR engine

The program-failure recovery engine of an enterprise SSD controller. It accumulates XOR parity for four
open stripes at one 256-bit beat a cycle, tracks every page sent to program until it is safe, reissues
or rebuilds pages after a program failure, retires failed blocks, and sends durable and redirected
mappings to the flash translation layer. It is one flat ASAP7 block (`pfr_top`, sign-off level `pfr`)
at 1.1 GHz with 20 fakeram macros.

![layout](doc/layout.png)

**Status: not signed off.** The RTL and testbench are complete and the testbench passes; the layout has
not yet reached a routed database of the current RTL. Figures below come from commit `COMMIT`, unless a
row names another.

| target | specification | measured | run |
|---|---|---|---|
| sustained ingress rate | 100% of cycles | 100.00% | bench `+test=workload` |
| parity write-back | 8 cycles at most | 4 cycles (`WB_MAX`) | bench `+test=workload` |
| core clock, setup at SS | 909 ps | open | |
| skew, every `clk` sink incl. macro pins | 80 ps at SS and FF | open | |
| insertion delay from the corner pin | 350 ps | open | |
| hold buffers | under 10% of cell area | open | |
| SLVT share | 35% of cells at most | open | |
| static IR drop | 3% per rail | not run | |
| outline | 2:1, 53% starting utilization | open | |
| macro area | 24,315 um2 | 24,315 um2 | floorplan |
| cells | about 50,000 (estimate) | open | |

## Closed and open

Closed:
- specification (*PFR engine interface*), plan with floorplan and clocking (*PFR engine plan*), design
  review tables (*Design review*), integration notes;
- Murphi models of the protocol and of the bank and window pipelines (`make model`, outside CI);
- RTL of every unit, and a twelve-run self-checking testbench written from the specification against
  a Python reference model: all runs pass in `signoff run signoff/pfr.toml --only lock,design,bench`.

Open (each is listed in `signoff/pending` with its figure once measured):
- the layout of the current RTL past placement, and every layout, timing and deck check of sign-off;
- the cell count, about twice the plan's estimate;
- RTL items listed under *Known gaps* below.

## Known gaps

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and
`rumur` (Debian package) for `make model`.

| command | result |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design and testbench checks, synthesis and the flow through placement, the floorplan check and the early sign-off run |
| `make place`, `make cts`, `make route`, `make final` | one stage each, a database under `build/pfr/` after each |
| `make views` | GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC under `build/pfr/views/` |
| `make signoff` | every stage from a clean checkout, the project's own checks and the whole sign-off run |
| `make model` | the Murphi models |

`build/` may be a link to a cache folder; nothing under it is committed.

## Layout of the repository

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
