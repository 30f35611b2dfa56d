# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in two pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The routed design has 61,809 cells and nine SRAM macros, in
SystemVerilog, with an OpenROAD-flow-scripts flow and our own Tcl hooks.

<img src="runs/pictures/routed_eco1.png" width="300" alt="routed design"> <img src="runs/pictures/eco1_region.png" width="300" alt="ECO 1 region">

The left picture is the routed block of release 1.2, drawn by the flow's
final report on the database of ECO 1. The right one is the ECO's region
(20 x 22 um at the register file): its 44 new cells in red, the sites of
the 26 gates that it swept in blue, and the wires of the nets that it
routed, coloured by layer (`eco/eco1_picture.py`).

**Release 1.2 is commit 010a354, and both of its configurations read
SIGNOFF PASS:** `make signoff` on a clean checkout with an empty build
folder (2 h 37 min) gave `agraffe_g2d` (release 1.1's database, 29 passed)
and `agraffe_g2d_eco1` (ECO 1 on it, 30 passed, with its `[frozen]` table
and goals), and `signoff run --release` passed on both. `make views` on
that build passed every check; the pins are release 1.1's.

Release 1.2 adds STATUS.LAST_REJECT (bits 6:5, the cause of the last
rejected PUSH) and reads ID 0x47324402. It is made as a functional ECO on
release 1.1's routed database (`eco/`, run record ECO 1): `make signoff`
builds release 1.1 and signs it off, then patches a copy of the RTL and
testbench, synthesizes it, copies the changed registers' cones into the
routed database with every start cell locked, routes the changed nets alone
and signs the result off with its own configuration,
`signoff/agraffe_g2d_eco1.toml`. The release history and build times are in
the run record Releases.

## Targets

Each release column comes from the sign-off run on a clean build of its
commit and, where named, its `make checks` and `make views`: release 1.0
(commit 04439f1, run `release`), release 1.1 (commit c8e1119, run `trunk`)
and release 1.2 (commit 010a354, run `eco1`). Sign-off times every mode at SS
and FF with extracted parasitics and 5% OCV.

| target | limit | release 1.0 | release 1.1 | release 1.2 | checked by | state (1.2) |
|---|---|---|---|---|---|---|
| main clock, setup at SS | 889 ps, 27 ps uncertainty | +20.6 ps (func), +5.31 ns (shift) | +16.7 ps (func), +5.31 ns (shift) | +16.7 ps (func), +5.31 ns (shift) | sign-off `slack` | met |
| hold at FF | 8 ps uncertainty | +11.5 ps | +7.9 ps | +8.1 ps | sign-off `slack` | met |
| configuration clock | 4 ns | met | met | met | sign-off `slack` | met |
| modes | func, and shift at 100 MHz | both timed at SS, TT and FF | the same | the same | sign-off `slack`, `sdc` | met |
| full scan | every flop | 10,289 flops in 8 chains | the same | 10,291 flops, chain 7 372 long | `make checks` (scan shift) | met |
| port budgets | 400, 360, 445 ps; 2.0 ns | port-register skew 39.7 ps at SS (limit 44.45) | 19.0 ps | 19.0 ps | sign-off `clocks`, `sdc`, `constrained`, `exceptions` | met |
| clock slew | 60 ps at TT | 32.5 ps | 33.4 ps | 33.4 ps | sign-off `clocks` | met |
| clock latency and skew | no limit of their own | mean 372 ps, skew 91.4 ps at SS | mean 299 ps, skew 41.5 ps | mean 299 ps, skew 41.5 ps | sign-off `clocks` | reported |
| exceptions between the clocks | only the crossings' own registers | 305 endpoints in func; a planted path fails | 305 | 305 | `make checks`, sign-off `exceptions`, `crossings` | met |
| SLVT share | at most 25% of cells | 9.1% | 8.9% | 8.9% | `make checks` | met |
| outline, pins, layers | 168.480 x 202.230 um, 600 ports on their edges, a third of M7 free | met | the same | the same; pins equal to release 1.1's abstract | sign-off `placement`, `frozen`, `make checks`, `make views` | met |
| static IR drop | 3% per rail | 0.70% at 72.3 mW | 0.70% at 71.6 mW | 0.70% at 71.6 mW | sign-off `ir` | met |
| slice placement | every scripted register within 2 um | worst 0.027 um | 0.000 um | 0.000 um | `make checks` | met |
| DRC, LVS, antennas | no class of error beyond a stock block's | 66,219 stock markers, LVS by metal tracing | 66,166 | 66,216 | sign-off `drc`, `lvs`, `routing` | met as judged |
| sustained rate at unity scale | at most 8.00 cycles a block | 8.00 | 8.00 | 8.00 | bench `test=workload` | met |
| size | about 50,000 cells, ceiling 100,000 | 56,336 synthesized, 63,919 routed | 56,336, 61,791 | 56,219, 61,809 | sign-off `size` | met |
| bench, gate level | every run on RTL and both netlists | 16 of 16, 24 of 24 | the same | 16 of 16, 24 of 24, patched bench | sign-off `bench`, `gatesim` | met |
| equivalence | final netlist equal to the synthesized one and the RTL | pass | pass | pass, against the resynthesized patched RTL | sign-off `equiv`, `rtl` | met |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.9%, 99.8%; 30, 20 | the same | 99.9%, 99.8%; 30, 20 | sign-off `coverage`, `mutants` | met |
| ECO: start cells moved | at most 0 | - | - | 0 | sign-off `frozen`, goal | met |
| ECO: cells added | at most 100, repair buffers included | - | - | 44 (2 flops, 42 gates); 26 removed | sign-off `frozen`, goal | met |
| ECO: nets rerouted | at most 640 (1% of the nets) | - | - | 192 | sign-off `frozen`, goal | met |
| ECO: setup at SS, hold at FF | within 2 ps of release 1.1's | - | - | +16.66 ps, +8.14 ps (release 1.1: +16.66, +7.93) | sign-off goals | met |
| ECO: frozen layout | ports, pins, pin order, outline, placement, clock tree of release 1.1 | - | - | 7 of 7 items, 0 changes | sign-off `frozen` | met |

The run records are in `runs/`, with their index, the table Runs.

## What is open

In the order that the next run should take them:

* The block has no spare cells, so a change of function after tape-out
  would need new base layers. ECO 1 placed its 44 cells in free sites,
  which a metal-only change could not do.
* ECO 1 routes its 168 nets in a scratch session where every other net's
  wires are routing obstructions; held as special wiring, they broke corner
  spacing 22 times, since the router does not check it against special
  wiring (run record ECO 1, ten routing attempts). The router's checker then
  reads only 10 um boxes around the nets routed, against the start's own
  findings in the same boxes, and one end-of-line finding took a second
  round; sign-off's `routing` and `drc` read the whole die. The method has
  served one ECO, in one region of the block.
* `scan_en` gained two pins, and ECO 1 routed the whole net again across the
  die, since the router has no way to add a branch to a routed net.
* `eco/eco1.tcl` repeats the extraction, slack and connection procedures of
  the release's timing ECO (`flow/eco/eco.tcl`), since the released flow
  stays as it is.
* Extra mutant draws on the patched bench (seeds 2 to 9, not the configured
  draw) left survivors outside the ECO's logic; seed 2 caught 25 of 30. One
  is in the released register file: a CTRL write decode whose mutant delays
  `reg_irq` by one cycle after a CTRL write (`g2d_regs`, the `ctrl_next`
  term). The configured draw catches 30 of 30 and 20 of 20.
* The testbench's checks that LAST_REJECT reads 0 (after a clear, after
  `cfg_rst_n`) were seen to fail only through mutants, not against a design
  built to break them.
* Hold at FF is +7.93 ps in release 1.1 (+8.14 ps in release 1.2), against
  +11.48 ps in release 1.0: one endpoint lies under 8 ps, 22 under 11.5 ps and 390 under
  the flow's 15 ps margin. Repair after global routing works to 15 ps on the
  estimate, which extraction reads up to 10 ps lower, and the ECO adds no
  buffer above the slack that the block came with. `scan_in` keeps 7.6 ps
  and the register port 14.3 ps at the top level, against 15.6 and 21.9 ps.
* The mean clk latency meets its 300 ps target by 0.5 ps.
* The estimate after the tree still reads some port paths' hold short of
  global routing's: 1,218 of run `trunk`'s 3,588 hold buffers serve
  endpoints with more than 25 ps of hold at global routing.
* High-fan-out nets reach placement as chains of buffers, which
  timing-driven global placement builds. A repair hook that rebuilt them as
  trees (run `trees`) was never used by a routed run and is no longer part
  of the flow.
* Global placement's routability mode stays off. Its estimate (RUDY) counts
  the SRAM obstructions, the M7 strips over them, the straps and the layer
  adjustment as used tracks, 0.977 of the target with no net at all on run
  `closure`'s placement, and stacks the SRAM nets at the pin edges, where
  the router has room (`make rudy-map`, floorplan document, section Global
  placement). A routability-mode placement of the same netlist ended at
  1.16 against the target of 1.01; it was not routed.
* The top third of channel 2 is thinly used.
* The static drop (0.70%) holds every M9 strap at the supply along its full
  length. The drop with the top level's own feed points was not analysed.
* The final report's own drop analysis (3.94% at the flow's default
  activity of 178 mW, run `rcfix`) is not sign-off's (0.70% at the
  workload's 72.3 mW), and no figure here comes from it.
* The clock report walks the clock nets in several procedures of the same
  shape (clock network, gate owners, clock cells, subtrees), each keeping
  what its table needs.
* Smaller repeated blocks stay in the scripts: the clock-source walk and
  the removal of unloaded drivers in the scan stitch and re-order, which
  differ in detail and are flow inputs of two stages, the chain walk of the
  re-order and of the floorplan check, and the halo settings read by the
  floorplan script and its check, which the check keeps apart on purpose
  so that it does not reuse the code that it checks, and the six-line
  verdict procedure of four checks.
* The equivalence of the final netlist with the RTL is not a full proof:
  sign-off's note says that 153 of 32,098 compare points rest on 20,000
  random cycles, and that the scan outputs are compared with `scan_en` low
  only (release 1.0's sign-off and `--release` runs).
* The SRAMs have only a typical timing view, so timing through them is an
  estimate (the constraints derate them by 10% either way).

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the four-state reset check, the flow through global placement,
and the sign-off `--early` checks (lock, taps, sdc, constrained,
exceptions) on the placed database, and the floorplan check
(`scripts/check_floorplan.tcl`: the frozen outline, utilization, aspect,
keep-outs, pin sides and layers, macro orientation, routing layers, the M7
share and the scan chains), with a second run against a wrong die that must
fail, and then `lock`, `design`, `bench`, `coverage` and `mutants` of the
ECO's configuration on the patched copies of the RTL and testbench. The bench
checks run on `NUM_CORES` less one beside synthesis and the floorplan, which
need one, and the ECO's checks run beside the floorplan and early checks.
On a clean checkout of commit d898f01 with an empty HOME, `.ci/run` passed
in 17 minutes (1,043 s) with `NUM_CORES=4`, beside the release build's
detailed routing. CI's own run of the previous landing (commit dedc509,
which ran the ECO's checks after the rest) took 31 minutes (1,880 s), over
the 20-minute aim; the times of earlier commits are in the run record
Releases.

Each flow stage runs at a fixed thread count (`THREADS_<stage>` in the
Makefile, those of run `closure`), since placement, the resizer and the
router repeat their result exactly only at the same count. `NUM_CORES`
serves the bench, the checks and sign-off. Other targets:

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `globalroute`, `route`, `finish`, `gds` | each flow stage under `build/flow`, rerun when the content of its inputs changes |
| `make eco`, `eco-gds` | the post-route ECO on the finished database (`flow/eco`), run on every call, and its GDS; it writes variant `base_eco`, which release 1.1's sign-off and `make checks` read and from which ECO 1 starts |
| `make eco1-sources`, `eco1-synth`, `eco1`, `eco1-gds`, `checks-eco1`, `signoff-eco1` | ECO 1 (`eco/README.rst`): the patched copies of `rtl/` and `tb/` under `build/eco1`, their synthesis (variant `eco1_synth`), the ECO on release 1.1's database (variant `eco1`), its GDS, `make checks` on it with its chain table and the patched RTL, and its sign-off run |
| `make trial` | synthesis at two and four lanes, the record of how the lane count was chosen |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make checks` | the layout checks on the ECO's final database: floorplan targets and SLVT share with a wrong die that must fail, clock trees at SS, TT and FF (`scripts/clock_report.tcl`), slice registers against their slots, hold buffers by kind (`scripts/hold_buffers.tcl`) and by the clock groups they serve, the exceptions between the clocks with a planted path that must fail (`scripts/crossing_check.tcl`), scan shift and the reset check |
| `make hold-pairs` | the hold buffers of a routed database at FF by the clock groups that they serve: class (same leaf, same group, between groups, from a port), launch and capture heads, skew, an estimate of the buffers that skew explains, scan-in buffers by chain and RAM-input buffers with the SRAM clock lead, then a run on a missing SPEF that must fail (`scripts/hold_pairs.tcl`, `HOLD_PAIRS_DB`, `HOLD_PAIRS_CHAINS`) |
| `make clock-power` | after `make signoff`: the clock report at SS on sign-off's parasitics with the clock cells' power at the workload by kind, from sign-off's power table, then a run given a wrong table that must fail |
| `make correlation` | slack of the 20 worst endpoints with the global-route estimate against an extracted SPEF, and the estimate's layer RC against the extraction rules (`scripts/correlation.tcl`, `CORRELATION_DB`, `CORRELATION_SPEF`, `CORRELATION_RC`) |
| `make rudy-map` | the routability estimate of global placement (RUDY) on a placed database, its tiles over 1.0 by floorplan region and a picture (`scripts/rudy_map.tcl`, `scripts/rudy_map.py`, `RUDY_DATABASE`, `RUDY_DROP`), see the floorplan document, section Global placement |
| `make views` | the hand-off views of release 1.2 in `build/views`, from ECO 1's database: GDS, LEF with the M7 strips open, Liberty and SPEF at SS and at FF, netlist and the SDC of each mode, each view with its check, and each check run once more on a bad input that must fail, and the port reports (worst setup and hold of each port group at SS and FF); then release 1.1's abstract and port reports in `build/views_1.1`, a pin comparison with it (and a copy with one pin moved that must fail) and the port reports side by side; see the integration document |
| `make signoff` | the whole flow, the timing ECO, `make checks` and release 1.1's sign-off run, then ECO 1, `make checks-eco1` and its sign-off run |
| `sh scripts/xcheck.sh` | four-state reset simulation in Icarus |
| `UNIT_DB=... openroad -exit -no_init scripts/unit_cells.tcl` | cells by unit of a synthesized database |
| `python3 -m model.selftest`, `python3 -m model.gen_cases` | reference model checks, and the generated cases in `tests/cases` |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design (only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and `tclsh`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/xcheck/` the four-state check; `tests/crossing/` a bad input for the crossing check |
| `flow/` | ORFS settings, constraints by mode, scan, floorplan, power grid, placement and clock tree hooks, the post-route timing ECO |
| `eco/` | ECO 1: the RTL and testbench patches, its design description and the scripts that make it on the routed database |
| `signoff/` | the sign-off configurations of release 1.1 and of ECO 1, the settings that they share and the specification's limits |
| `doc/` | specification, interface, design review, integration |
| `runs/` | run records and pictures |
| `scripts/` | simulation models, checks and pictures |
