# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in two pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The routed design has 61,791 cells and nine SRAM macros, in
SystemVerilog, with an OpenROAD-flow-scripts flow and our own Tcl hooks.

<img src="runs/pictures/routed_trunk.png" width="300" alt="routed design">

The picture is the routed block of release 1.1 (commit c8e1119) after its
ECO, drawn by the flow's final report. Its database is run `trunk`'s byte
for byte.

**Release 1.1, commit c8e1119, is signed off: SIGNOFF PASS at level
agraffe_g2d, 29 checks passed (frozen, antenna, rebuilt, levels and faults
not applicable), with an empty pending list, and `signoff run --release`
passed every release bar.** Both ran on the build that `make signoff` made
from a clean checkout of that commit with an empty build folder (2026-12-21
23:49 to 2026-12-22 01:39 UTC, 1 hour 50 minutes), and `make views` on that
build passed every check. The build gave the figures of run `trunk` to the
last digit, and sign-off's `record` check found every main figure within 2%
of `runs/signoff.csv`. Release 1.1 keeps release 1.0's RTL (frozen at commit
35759a9), placement and outline (a die of 168.480 x 202.230 um, 34071.7104
um2 as sign-off reports it) and brings a new clock tree, described in the
next section. Release 1.0 (commit 04439f1) stays buildable from its commit
with `make signoff` on a clean checkout of it.

## Release 1.1: the clock tree after release 1.0

Run `trunk` rebuilt the clock of the same RTL and placement (run records
Clock tree of release 1.0 and Clock trunk to sign-off). The trunk of `clk`
is now an H-tree of two buffered levels of our own, clock gates with more
than 96 registers are copied next to their registers, the builder grows only
the nets below the gates, without dummy loads, and hold is repaired to 5 ps
after the tree and to 15 ps after global routing. `make signoff` on a clean
checkout of commit 3ea2900 with an empty build folder took 1 hour 52
minutes, and sign-off on that build read **SIGNOFF PASS at level
agraffe_g2d, 28 passed** once `runs/signoff.csv` had been renewed with
`--record` (before that, `record` alone failed, on release 1.0's figures).
`make views`, `make checks` and `make clock-power` passed on the same
build. Every clock target of the work was met, and power, leakage and cell
area went down:

| figure (final database, SS unless stated) | release 1.0 | run `trunk` | target |
|---|---|---|---|
| clk mean insertion delay | 372.3 ps | 299.5 ps | at most 300 ps, met |
| clk skew over all registers | 91.4 ps | 41.5 ps | at most 60 ps, met |
| port-register skew (limit 44.45 ps) | 39.7 ps | 19.0 ps | at most 35 ps, met |
| clock buffers and dummy loads | 2,465 cells, 440.5 um2 | 1,698 cells, 349.4 um2 | below 440 um2, met |
| clock power at the workload | 5.05 mW | 4.38 mW | below 5.05 mW, met |
| hold buffers (scan-in / RAM input / functional) | 4,999 (1,186 / 23 / 3,790) | 3,588 (742 / 0 / 2,846) | at most 4,000, met |
| power, leakage, cell area | 72.35 mW, 2.040 mW, 9,191.3 um2 | 71.61 mW, 2.002 mW, 9,009.8 um2 | not above, met |
| setup at SS, hold at FF | +20.6 ps, +11.5 ps | +16.7 ps, +7.9 ps | sign-off passes |

A top level closed against release 1.0 must balance its clock to the new
latency (299, 230 and 191 ps at SS, TT and FF, against 372, 276 and 221 ps),
as the integration notes say. Hold at FF came out 3.55 ps lower than release
1.0's, which is listed below. The clean build of commit c8e1119, which holds
run `trunk`'s flow with its integration notes and sign-off record, is
release 1.1. Its clean build (2026-12-21 23:49 to 2026-12-22 01:39 UTC, 1
hour 50 minutes) and `signoff run --release` (01:40 to 01:52 UTC) passed,
with run `trunk`'s figures. The run records Clock tree of release 1.0 and
Clock trunk to sign-off have the diagnosis, the attempts and the tables, and
the integration notes the new clock latency and port margins.

## Release 1.0

Release 1.0 is commit 04439f1. It holds the RTL frozen at commit 35759a9
(two pixel lanes, nine SRAM macros, full scan in eight chains), the flow of
run `closure` with each stage pinned to closure's thread count, the
post-route ECO, the checks of `make checks`, the hand-off views of `make
views` with their checks, and the integration notes (doc, Integration
notes). Its clean build, on 2026-12-21 from 10:44 to 13:30 UTC, read
SIGNOFF PASS, and `signoff run --release` on the same build passed every
bar (13:30 to 13:50 UTC). `make views` on that build passed all its checks
and gave the port timing of the integration notes. An earlier clean build
of commit f2c4026, whose flow stages have the same inputs, matched run
`closure` through the ECO and `make checks` and was stopped with the
machine during sign-off. The run record Release 1.0 has the stage times
and the comparison. What stays open is listed below, under What is open.
Later commits change documents and records, and two change the flow: see
below.

The flow after release 1.0 differs in the finish and ECO stages only. The
final report and the ECO's first extraction now read the platform's cut
resistances, where they had read those that `flow/rc.tcl` scales for the
parasitic estimate (44% more resistance per net than sign-off's
extraction). On release 1.0's routed database (run `rcfix`) the final
report then read +20.64 ps at SS, sign-off's figure, against -7.74 ps; the
ECO made 3 swaps, all for hold, in place of 20; `make checks` read sign-off's
clock latency and port skew; and sign-off read SIGNOFF PASS with release
1.0's figures except power, 72.349 against 72.350 mW. The final report now
also reads its SPEF for each corner and then sources the flow's SDC again,
so that its port budgets follow the routed tree as in the ECO: before and
after the ECO it gives sign-off's hold, +11.48 ps at FF, where it gave
+4.99 and +9.14 ps; the databases, netlist and GDS geometry stayed the
same. Run `trunk`, above, is a clean build of a commit with these changes.

## Targets

The figures come from the sign-off runs on the clean builds of release 1.0
(commit 04439f1, run `release`, whose figures are run `closure`'s) and
release 1.1 (commit c8e1119, whose figures are run `trunk`'s) and, where
named, their `make checks` and `make views`. Sign-off times every mode at
SS and FF with extracted parasitics and 5% OCV.

| target | limit | release 1.0 | release 1.1 | checked by | state |
|---|---|---|---|---|---|
| main clock, setup at SS | 889 ps, 27 ps uncertainty | +20.6 ps (func), +5.31 ns (shift) | +16.7 ps (func), +5.31 ns (shift) | sign-off `slack` | met |
| hold at FF | 8 ps uncertainty | +11.5 ps in func and in shift | +7.9 ps in func and in shift | sign-off `slack` | met |
| configuration clock | 4 ns | met | met | sign-off `slack` | met |
| modes | func, and shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | sign-off `slack`, `sdc` | met |
| full scan | every flop | 10,289 flops in 8 chains, ordered by clock leaf; scan shift simulation passes on the final netlist | the same | `make checks` | met |
| port budgets | 400, 360, 445 ps; 2.0 ns | port-register skew 39.7 ps at SS (limit 44.45) | port-register skew 19.0 ps at SS | sign-off `clocks`, `sdc`, `constrained`, `exceptions` | met |
| clock slew | 60 ps at TT | 32.5 ps worst | 33.4 ps worst | sign-off `clocks` | met |
| clock latency and skew | no limit of their own | mean 372 ps, skew 91.4 ps over all clk registers at SS | mean 299 ps, skew 41.5 ps | sign-off `clocks` | reported |
| exceptions between the clocks | only the crossings' own registers | 305 endpoints in func (329 in shift); a planted unsynchronized path fails | 305 in func (332 in shift); the planted path fails | `make checks`, sign-off `exceptions`, `crossings` | met |
| SLVT share | at most 25% of cells | 9.1% | 8.9% | `make checks` | met |
| outline | rectangle 1:1.2, 53% utilization | 168.480 x 202.230 um (1.2003), 53.37% at the floorplan, 56.6% routed; a wrong die fails the check | the same outline, 56.1% routed | sign-off `placement`, `goals`, `make checks` | met, fixed at RTL freeze |
| pins | streams west and east, control north | 600 ports on their edges | the same | `make checks` | met |
| layers | signals M1 to M7, a third of M7 reserved | 879 of 2,633 M7 tracks (33.4%) in three strips, no signal wire in them | the same | `make checks` | met |
| static IR drop | 3% per rail | 0.70% (4.4 mV) at 72.3 mW (workload, SS) | 0.70% (4.4 mV) at 71.6 mW | sign-off `ir` | met (SRAM power as stated in the limits) |
| slice placement | every scripted register within 2 um | 1,344 registers, worst 0.027 um | worst 0.000 um | `make checks` | met |
| DRC, LVS, antennas | no class of error beyond a stock block's | DRC passes on 72 of 357 windows drawn by the command, with 66,219 markers in 17 rules that stock blocks break too; router and routing check clean; LVS passes (metal traced to pins, no device deck); the kit has no antenna rules | 66,166 markers in the same 17 rules, the rest as release 1.0 | sign-off `drc`, `lvs`, `routing` | met as judged |
| sustained rate at unity scale | at most 8.00 cycles a block | 8.00 | 8.00 | bench `test=workload` | met |
| size | about 50,000 cells, ceiling 100,000 | 56,336 synthesized, 63,919 routed | 56,336 synthesized, 61,791 routed | sign-off `size` | met, at the lane count nearest the estimate |
| bench, gate level | every run on RTL and both netlists | 16 of 16 items; 24 of 24 gate-level items | the same | sign-off `bench`, `gatesim` | met |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv and rtl pass | equiv and rtl pass, with the gate copies | sign-off `equiv`, `rtl` | met |
| coverage | 90% of lines and branches | 99.9% and 99.8% | the same | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same | sign-off `mutants` | met |

The run records are in `runs/`, with their index, the table Runs.

## What is open

In the order that the next run should take them:

* Hold at FF is +7.93 ps after run `trunk`'s ECO, against +11.48 ps in
  release 1.0: one endpoint lies under 8 ps, 22 under 11.5 ps and 390 under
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
fail. The bench checks run on `NUM_CORES` less one beside synthesis and the
floorplan, which need one. On a clean checkout of commit 1248f24 with an
empty HOME, `.ci/run` passed in 11 minutes (652 s) with `NUM_CORES=4` and
the machine otherwise idle, and on commit 3ea2900 in 12 minutes (713 s)
beside the build of run `trunk`. On commit 39bad64 it passed in 17 minutes
(1,025 s) with the machine otherwise idle; global placement took 10 minutes
of it (180% CPU on eight threads). At commit beccf9e it passed in 15 minutes (915
s) beside the release build, and its placed database was the release
build's, byte for byte. An earlier machine took 34 minutes (2,058 s, commit
6212f8a), 21 of them in global placement.

Each flow stage runs at a fixed thread count (`THREADS_<stage>` in the
Makefile, those of run `closure`), since placement, the resizer and the
router repeat their result exactly only at the same count. `NUM_CORES`
serves the bench, the checks and sign-off. Other targets:

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `globalroute`, `route`, `finish`, `gds` | each flow stage under `build/flow`, rerun when the content of its inputs changes |
| `make eco`, `eco-gds` | the post-route ECO on the finished database (`flow/eco`), run on every call, and its GDS; it writes variant `base_eco`, which sign-off, `make checks` and `make views` read |
| `make trial` | synthesis at two and four lanes, the record of how the lane count was chosen |
| `make scan-sim` | scan shift through every chain of a netlist |
| `make checks` | the layout checks on the ECO's final database: floorplan targets and SLVT share with a wrong die that must fail, clock trees at SS, TT and FF (`scripts/clock_report.tcl`), slice registers against their slots, hold buffers by kind (`scripts/hold_buffers.tcl`) and by the clock groups they serve, the exceptions between the clocks with a planted path that must fail (`scripts/crossing_check.tcl`), scan shift and the reset check |
| `make hold-pairs` | the hold buffers of a routed database at FF by the clock groups that they serve: class (same leaf, same group, between groups, from a port), launch and capture heads, skew, an estimate of the buffers that skew explains, scan-in buffers by chain and RAM-input buffers with the SRAM clock lead, then a run on a missing SPEF that must fail (`scripts/hold_pairs.tcl`, `HOLD_PAIRS_DB`, `HOLD_PAIRS_CHAINS`) |
| `make clock-power` | after `make signoff`: the clock report at SS on sign-off's parasitics with the clock cells' power at the workload by kind, from sign-off's power table, then a run given a wrong table that must fail |
| `make correlation` | slack of the 20 worst endpoints with the global-route estimate against an extracted SPEF, and the estimate's layer RC against the extraction rules (`scripts/correlation.tcl`, `CORRELATION_DB`, `CORRELATION_SPEF`, `CORRELATION_RC`) |
| `make rudy-map` | the routability estimate of global placement (RUDY) on a placed database, its tiles over 1.0 by floorplan region and a picture (`scripts/rudy_map.tcl`, `scripts/rudy_map.py`, `RUDY_DATABASE`, `RUDY_DROP`), see the floorplan document, section Global placement |
| `make views` | the hand-off views in `build/views`: GDS, LEF with the M7 strips open, Liberty and SPEF at SS and at FF, netlist and the SDC of each mode, each view with its check, and each check run once more on a bad input that must fail, and the port reports (worst setup and hold of each port group at SS and FF); see the integration document |
| `make signoff` | the whole flow, the ECO, `make checks` and the full sign-off run |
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
| `flow/` | ORFS settings, constraints by mode, scan, floorplan, power grid, placement and clock tree hooks, the post-route ECO |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration |
| `runs/` | run records and pictures |
| `scripts/` | simulation models, checks and pictures |
