# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in four pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The design is about 77,000 cells and nine SRAM macros, in
SystemVerilog, with an OpenROAD-flow-scripts flow and our own Tcl hooks.

<img src="runs/pictures/placed_fp.png" width="300" alt="placed design">

The picture is the placed design of run `fp` (cell density grey, macros
blue, lane slice registers red).

**The design is not signed off.** It has been placed and given a clock
tree, not routed, and the sign-off command has judged only the bench,
coverage, mutants and the early constraint checks.

## Targets

Placement figures come from run `fp` (RTL of commit 6a18b49, with the slice
and floorplan scripts of the commit that adds `runs/placement_slices.rst`),
and the verification figures from commit c8fa775.

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | WNS -50 ps after placement, +0.14 ps after the tree's repair (flow estimate) | `fp` | open until routed and signed off |
| hold at FF | 8 ps uncertainty | -35 ps on scan-in pins after the tree (flow estimate) | `fp` | open |
| configuration clock | 4 ns | met after placement | `base` | open until sign-off |
| modes | func and shift at 100 MHz | constraints written, shift not timed | | open |
| full scan | every flop | 11,439 flops in 8 chains; shift simulation passes on the placed netlist | `base` | open until the final netlist |
| port budgets | 400, 360, 445 ps; 2.0 ns | in the SDC against the mean clock arrival; sign-off `--early` sdc, constrained and exceptions pass | `base` | open until sign-off |
| SLVT share | at most 25% of cells | 15.7% | `fp` | met at placement |
| outline | rectangle 1:1.2, 53% utilization | 179.658 x 215.730 um, 1.201, 53.2% | `fp` | met |
| pins | streams west and east, control north | floorplan check passes (pin sides and layers) | `fp`, CI | met at placement |
| layers | signals M1 to M7, a third of M7 reserved | 936 of 2,807 M7 tracks (33.3%) in three strips | `fp` | open until routed |
| static IR drop | 3% per rail | 1.35% VDD, 1.67% VSS, flow estimate at 135 mW | `fp` | open until sign-off |
| slice placement | every scripted register within 2 um | 2,432 registers, worst 0.027 um after the tree | `fp` | open until routed |
| sustained rate at unity scale | at most 4.00 cycles a block | 4.00 | bench `test=workload` | met |
| size | about 50,000 cells, ceiling 100,000 | 82,095 synthesized | trial | within the ceiling, above the estimate |
| bench | every run passes | 12 of 12 | sign-off `bench` | met |
| coverage | 90% of lines and branches | 99.9% and 99.7% | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` | met |
| DRC, LVS, antennas | no marker beyond a stock block's | not run | | open |

The run records are in `runs/`, with their table in `runs/README.rst`.

## What is open

* Setup timing after placement, 50 ps short (5.6% of the period) before the
  tree's repair closes it (see `runs/placement_slices.rst`), and hold on the
  scan-in pins.
* Clock tree, routing, GDS, the full sign-off run and the hand-off views.
* The size against the 50,000-cell estimate (the plan's lane count rule and
  the rate limit disagree, see the design review, R9).
* Gate-level simulation, equivalence, crossings, the scan shift simulation
  on the final netlist, and power and IR drop by sign-off.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the four-state reset check, the flow through global placement,
and the sign-off `--early` checks (lock, taps, sdc, constrained, exceptions)
on the placed database, and the floorplan check
(`scripts/check_floorplan.tcl`: utilization, aspect, keep-outs, pin sides
and layers, macro orientation, routing layers, the M7 share and the scan
chains). The bench checks run on `NUM_CORES` less one beside synthesis and
the floorplan, which need one. On a clean checkout of commit da5ab77 with
this test target, `.ci/run` passed in 45 minutes with `NUM_CORES=4`, of
which global placement took 31. Other targets:

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `route`, `finish`, `gds` | each flow stage under `build/flow`, rerun when the content of its inputs changes |
| `make trial` | synthesis at two and four lanes |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make checks` | the layout checks on the final database: floorplan targets and SLVT share, clock trees at SS and FF (`scripts/clock_report.tcl`), slice registers against their slots, scan shift and the reset check |
| `make signoff` | the whole flow, `make checks` and the full sign-off run |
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
