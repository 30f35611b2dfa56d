# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in four pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The design is about 77,000 cells and nine SRAM macros, in
SystemVerilog, with an OpenROAD-flow-scripts flow and our own Tcl hooks.

<img src="runs/pictures/placed_base.png" width="300" alt="placed design">

The picture is the placed design of run `base` (cell density grey, macros
blue, lane slice registers red).

**The design is not signed off.** It has been placed, not routed, and the
sign-off command has judged only the bench, coverage, mutants and the
early constraint checks.

## Targets

Figures come from the RTL of commit 578f51e and the flow of commit f23722e
(run `base`), and the verification figures from commit c8fa775.

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | WNS -480 ps after placement | `base` | open |
| hold at FF | 8 ps uncertainty | not measured | | open |
| configuration clock | 4 ns | met after placement | `base` | open until sign-off |
| modes | func and shift at 100 MHz | constraints written, shift not timed | | open |
| full scan | every flop | 11,439 flops in 8 chains; shift simulation passes on the placed netlist | `base` | open until the final netlist |
| port budgets | 400, 360, 445 ps; 2.0 ns | in the SDC against the mean clock arrival; sign-off `--early` sdc, constrained and exceptions pass | `base` | open until sign-off |
| SLVT share | at most 25% of cells | 11.6% | `base` | met at placement |
| outline | rectangle 1:1.2, 53% utilization | 180.306 x 216.540 um, 1.201, 53.6% | `base` | met |
| pins | streams west and east, control north | placed by the floorplan script | `base` | open until the floorplan check passes in CI |
| layers | signals M1 to M7, a third of M7 reserved | flow limited to M7, three strips | `base` | open until routed |
| static IR drop | 3% per rail | 1.4% estimate on a trial grid | | open |
| slice placement | every scripted register within 2 um | 2,432 registers, worst 0.027 um (placed) | `base` | open until routed |
| sustained rate at unity scale | at most 4.00 cycles a block | 4.00 | bench `test=workload` | met |
| size | about 50,000 cells, ceiling 100,000 | 82,095 synthesized | trial | within the ceiling, above the estimate |
| bench | every run passes | 12 of 12 | sign-off `bench` | met |
| coverage | 90% of lines and branches | 99.9% and 99.7% | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` | met |
| DRC, LVS, antennas | no marker beyond a stock block's | not run | | open |

The run records are in `runs/`, with their table in `runs/README.rst`.

## What is open

* Setup timing after placement. The lane multiply stages and the
  non-timing-driven placement around the slice columns cost about 400 ps
  (see `runs/placement_base.rst`).
* Clock tree, routing, GDS, the full sign-off run and the hand-off views.
* The size against the 50,000-cell estimate (the plan's lane count rule and
  the rate limit disagree, see the design review, R9).
* The floorplan check in CI (utilization, keep-outs, pin sides, macro
  orientation, routing layers, M7 share, chains): the script exists but
  does not yet run inside `make test`.
* Gate-level simulation, equivalence, crossings, the scan shift simulation
  on the final netlist, and power and IR drop by sign-off.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the
four-state reset check, the flow through global placement, and the sign-off
`--early` checks (lock, taps, sdc, constrained, exceptions) on the placed
database. On a clean checkout of commit ba06804 the bench, the flow and the
early checks passed in 50 minutes on four threads, and the mutants (323 s)
and the four-state check of commit 6dab4ee passed on their own. The
floorplan check (`scripts/check_floorplan.tcl`) is not part of it yet. Other
targets:

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `route`, `finish`, `gds` | each flow stage under `build/flow`, rerun when the content of its inputs changes |
| `make trial` | synthesis at two and four lanes |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make signoff` | the whole flow, the scan shift simulation and the full sign-off run |
| `sh scripts/xcheck.sh` | four-state reset simulation in Icarus |
| `python3 -m model.selftest`, `python3 -m model.gen_cases` | reference model checks, and the generated cases in `tests/cases` |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design (only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/xcheck/` the four-state check |
| `flow/` | ORFS settings, constraints by mode, scan, floorplan, power grid and placement hooks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run records and pictures |
| `scripts/` | simulation models, checks and pictures |
