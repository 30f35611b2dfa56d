# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in two pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The two-lane RTL synthesizes to 54,828 cells and nine SRAM
macros (the last routed design, run `freeze`, had four lanes and 83,113
cells). It is written in SystemVerilog, with an OpenROAD-flow-scripts flow
and our own Tcl hooks.

<img src="runs/pictures/routed_freeze.png" width="300" alt="routed design">

The picture is the routed block of run `freeze`, drawn by the flow's final
report.

**The design is not signed off.** The RTL is frozen again at commit
63e0f34, with two lanes, and the outline with it: a die of 168.480 x
202.230 um (34,071.710 um2). Run `two_lanes` (flow of commit 8000eca) has
been judged at global routing: no overflow, setup +0.1 ps at SS, clock slew
33.3 ps at TT and port-register skew 27.6 ps at SS, both within sign-off's
limits, 4,491 hold buffers, and `signoff run --early` passing (run record
`runs/two_lanes.rst`). Its detailed routing and sign-off are not recorded
yet. The layout figures below are still those of run `freeze`, the last
four-lane design, whose full sign-off run failed slack and clocks by small
margins (listed in `signoff/pending`).

## Targets

The layout figures come from run `freeze` (four lanes, RTL 5a730d6, flow of
commit 21c734d) and its full sign-off run; the verification figures from the same
sign-off run. Sign-off times every mode at SS and FF with extracted
parasitics and 5% OCV.

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS | 889 ps, 27 ps uncertainty | WNS -8.9 ps, 3 of 24,022 endpoints, TNS -0.012 ns (func) | sign-off `slack` | open, in `signoff/pending` |
| hold at FF | 8 ps uncertainty | -0.6 ps on 1 endpoint in func and in shift | sign-off `slack` | open, in `signoff/pending` |
| configuration clock | 4 ns | met | sign-off `slack` | met |
| modes | func, and shift at 100 MHz | both timed at SS and FF; shift setup met | sign-off `slack`, `sdc` | met but for the hold miss above |
| full scan | every flop | 11,457 flops in 8 chains; scan shift simulation passes on the final netlist | `make checks` | met |
| port budgets | 400, 360, 445 ps; 2.0 ns | sdc, constrained and exceptions pass; 2 of 834 port registers 55 ps from the mean clock arrival (limit 44.5 ps) | sign-off `clocks` | open, in `signoff/pending` |
| clock slew | 60 ps at TT | 132.8 ps at 29 of 11,457 clock pins | sign-off `clocks` | open, in `signoff/pending` |
| SLVT share | at most 25% of cells | 14.3% | `make checks` | met |
| outline | rectangle 1:1.2, 53% utilization | 179.874 x 216.000 um (1.2008), 52.96% at the floorplan, 56.0% routed | `freeze` | met, fixed at RTL freeze |
| pins | streams west and east, control north | 600 ports on their edges | `make checks` | met |
| layers | signals M1 to M7, a third of M7 reserved | 939 of 2,811 M7 tracks (33.4%) in three strips, no signal wire in them | `make checks` | met |
| static IR drop | 3% per rail | 0.66% VDD, 0.87% VSS at 82.0 mW (workload, SS) | sign-off `ir` | met (SRAM power as stated in the limits) |
| slice placement | every scripted register within 2 um | 2,432 registers, worst 0.162 um | `make checks`, `runs/slice_report.tsv` | met |
| DRC, LVS, antennas | no class of error beyond a stock block's | DRC passes on 80 of 396 windows drawn by the command, with 75,071 markers in 16 rules that stock blocks break too; router and routing check clean; LVS passes (metal traced to pins, no device deck); the kit has no antenna rules | sign-off `drc`, `lvs`, `routing` | met as judged |
| sustained rate at unity scale | at most 8.00 cycles a block | 8.00 at two lanes (sign-off `bench` in the clean-checkout rehearsal of commit 8000eca) | bench `test=workload` | met |
| size | about 50,000 cells, ceiling 100,000 | 75,189 synthesized, 83,113 routed | sign-off `size` | within the ceiling, above the estimate |
| bench, gate level | every run on RTL and both netlists | 12 of 12 runs; 24 of 24 gate-level items | sign-off `bench`, `gatesim` | met |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv and rtl pass (383 of 35,569 compare points by 20,000 random cycles) | sign-off `equiv`, `rtl` | met |
| coverage | 90% of lines and branches | 99.9% and 99.7% | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors in `runs/verification_rtl.rst`) | sign-off `mutants` | met |

The run records are in `runs/`, with their table in `runs/README.rst`.

## What is open

What run `freeze` (four lanes) left open, and where the two-lane run stands
on each:

* Setup -8.9 ps from lane 0's alpha into the destination product: the RTL
  now registers the inverse alpha once per channel (design review, R19); the
  path has +64.0 ps at global routing in run `two_lanes`.
* Clock slew on 29 pins and skew at two port registers: the tree hooks now
  buffer the free-running registers locally and balance the gated subtrees;
  33.3 ps slew and 27.6 ps port skew at global routing.
* 6,437 hold buffers: the chains are re-ordered by clock leaf after the
  tree; 4,491 at global routing (1,055 on scan-in pins, 3,328 functional,
  108 at RAM inputs).
* Size: two lanes, 54,952 synthesized cells (specification, Size).
* CI time: 29 minutes with global placement's routability mode off. Why
  that mode's congestion estimate stays far above its target while the
  router finds no overflow is inferred (fixed obstacles at the macros and
  the M7 strips), not confirmed.
* Hold -0.6 ps into the output skid buffer: not yet judged on the two-lane
  layout.
* The scan-stitch header comment still says that no re-order step follows;
  it changes with the next edit of that stage, since the flow reruns global
  placement for any change there.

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
the floorplan, which need one. On a clean checkout of commit 8000eca with
an empty HOME, `.ci/run` passed in 29 minutes (1,734 s) with `NUM_CORES=4`,
beside a detailed routing run on ten threads. Other targets:

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `globalroute`, `route`, `finish`, `gds` | each flow stage under `build/flow`, rerun when the content of its inputs changes |
| `make trial` | synthesis at two and four lanes, the record of how the lane count was chosen |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make checks` | the layout checks on the final database: floorplan targets and SLVT share, clock trees at SS, TT and FF (`scripts/clock_report.tcl`), slice registers against their slots, hold buffers by kind (`scripts/hold_buffers.tcl`), the exceptions between the clocks with a planted path that must fail (`scripts/crossing_check.tcl`), scan shift and the reset check |
| `make views` | the hand-off views in `build/views`: GDS, LEF with the M7 strips open, Liberty at SS and FF, netlist, SPEF and SDC (see the integration document) |
| `make signoff` | the whole flow, `make checks` and the full sign-off run |
| `sh scripts/xcheck.sh` | four-state reset simulation in Icarus |
| `UNIT_DB=... openroad -exit -no_init scripts/unit_cells.tcl` | cells by unit of a synthesized database |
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
| `tests/cases/` | generated test cases; `tests/xcheck/` the four-state check; `tests/crossing/` a bad input for the crossing check |
| `flow/` | ORFS settings, constraints by mode, scan, floorplan, power grid, placement and clock tree hooks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration |
| `runs/` | run records and pictures |
| `scripts/` | simulation models, checks and pictures |
