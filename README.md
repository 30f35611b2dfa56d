# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in two pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The design is SystemVerilog, with an OpenROAD-flow-scripts flow
and our own Tcl hooks. Release 1.2's routed block has 61,809 cells and nine
SRAM macros.

<img src="runs/pictures/routed_eco1.png" width="300" alt="routed design"> <img src="runs/pictures/eco1_region.png" width="300" alt="ECO 1 region">

The left picture is the routed block of release 1.2, drawn by the flow's
final report on the database of ECO 1. The right one is the ECO's region
(20 x 22 um at the register file): its 44 new cells in red, the sites of
the 26 gates that it swept in blue, and the wires of the nets that it
routed, coloured by layer (`eco/eco1_picture.py`).

Release 1.2 is commit 010a354 and reads SIGNOFF PASS. It added
STATUS.LAST_REJECT and reads ID 0x47324402, made as a functional ECO on
release 1.1's routed database (run record ECO 1). Release 1.3 is the next
base-layer spin. ECO 1's change is now in the RTL and the testbench, and the
block is built again from synthesis with spare cells and revision bits that
can be set in metal, so that a fix after tape-out costs a few metal masks
(specification, section Floorplan). Its function and ID are release 1.2's,
and so are the outline, pins, macro places, M7 strips, floorplan, clock
structure and repair. The release history and build times are in the run
record Releases, with the figures of releases 1.0 and 1.1 and of ECO 1.

## Targets

Each figure comes from the sign-off run on a clean build of the release's
commit and, where named, its `make checks`, `make views` and `make spares`.
Sign-off times every mode at SS and FF with extracted parasitics and 5% OCV.

| target | limit | release 1.3 (run `spin`) | release 1.2 (010a354, run `eco1`) | checked by |
|---|---|---|---|---|
| main clock, setup at SS | 889 ps, 27 ps uncertainty | not yet measured | +16.7 ps (func), +5.31 ns (shift) | sign-off `slack` |
| hold at FF | 8 ps uncertainty | not yet measured | +8.1 ps | sign-off `slack` |
| configuration clock | 4 ns | not yet measured | met | sign-off `slack` |
| modes | func, and shift at 100 MHz | not yet measured | both timed at SS, TT and FF | sign-off `slack`, `sdc` |
| full scan | every flop | not yet measured | 10,291 flops in 8 chains, chain 7 372 long | `make checks` (scan shift) |
| port budgets | 400, 360, 445 ps; 2.0 ns | not yet measured | port-register skew 19.0 ps at SS (limit 44.45) | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| clock slew | 60 ps at TT | not yet measured | 33.4 ps | sign-off `clocks` |
| clock latency and skew | no limit of their own | not yet measured | mean 299 ps, skew 41.5 ps at SS | sign-off `clocks` |
| exceptions between the clocks | only the crossings' own registers | not yet measured | 305 endpoints in func; a planted path fails | `make checks`, sign-off `exceptions`, `crossings` |
| SLVT share | at most 25% of cells | not yet measured | 8.9% | `make checks` |
| outline, pins, layers | 168.480 x 202.230 um, 600 ports on their edges, a third of M7 free, macros and strips where release 1.2 has them | not yet measured | met; pins equal to release 1.1's abstract | sign-off `placement`, `make checks`, `make views` |
| static IR drop | 3% per rail | not yet measured | 0.70% at 71.6 mW | sign-off `ir` |
| slice placement | every scripted register within 2 um | not yet measured | 0.000 um | `make checks` |
| DRC, LVS, antennas | no class of error beyond a stock block's | not yet measured | 66,216 stock markers, LVS by metal tracing | sign-off `drc`, `lvs`, `routing` |
| sustained rate at unity scale | at most 8.00 cycles a block | not yet measured | 8.00 | bench `test=workload` |
| size | about 50,000 cells, ceiling 100,000 | not yet measured | 56,219 synthesized, 61,809 routed | sign-off `size` |
| bench, gate level | every run on RTL and both netlists | not yet measured | 16 of 16, 24 of 24 | sign-off `bench`, `gatesim` |
| equivalence | final netlist equal to the synthesized one and the RTL | not yet measured | pass | sign-off `equiv`, `rtl` |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | not yet measured | 99.9%, 99.8%; 30, 20 | sign-off `coverage`, `mutants` |
| spare cells | at least 1% of the standard-cell area; every core site within 20 um of a group | 68 groups, 1,156 cells, 154.7 um2 (1.72%); worst sampled site 18.0 um (run `spin`, placement) | none | `make spares` |
| ID and revision | reads 0x47324402; bits 7:0 in tie-cell pairs, set in metal | not yet measured | 0x47324402, revision bits in logic | bench, `make spares` |

The run records are in `runs/`, with their index, the table Runs.

## What is open

* No metal-only change has used the spares yet. The next job is such an
  ECO, on release 1.3's database.
* Hold at FF is +8.1 ps in release 1.2, against +11.5 ps in release 1.0,
  and 390 endpoints of release 1.1 lay under the flow's 15 ps margin.
  Repair works to 15 ps on the estimate, which extraction reads up to
  10 ps lower.
* The mean clk latency of release 1.2 meets its 300 ps target by 0.5 ps.
* ECO 1's way of routing its nets (a scratch session, every other net's
  wires held as obstructions) has served one ECO, in one region of the block.
* Extra mutant draws on the release 1.2 bench (seeds 2 to 9) left
  survivors, one of them in the register file's CTRL write decode.
* The static drop (0.70%) holds every M9 strap at the supply. The drop with
  the top level's own feed points was not analysed.
* The equivalence of the final netlist with the RTL is not a full proof:
  153 of 32,098 compare points rest on random cycles, and the scan outputs
  are compared with `scan_en` low only.
* The SRAMs have only a typical timing view, so timing through them is an
  estimate.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the four-state reset check, the flow through global placement,
the sign-off `--early` checks on the placed database, and the floorplan
check (`scripts/check_floorplan.tcl`), with a second run against a wrong die
that must fail. Each flow stage runs at a fixed thread count
(`THREADS_<stage>` in the Makefile), since placement, the resizer and the
router repeat their result exactly only at the same count. `NUM_CORES`
serves the bench, the checks and sign-off.

| target | what it does |
|---|---|
| `make signoff` | the whole flow, the post-route timing ECO, `make checks` and the sign-off run |
| `make views` | the hand-off views of the final database, each with its check and a bad input that must fail, and the port reports (integration document) |
| `make spares` | the spare report: the spare groups and revision ties against the rules of the specification (section Floorplan), their area and their leakage at TT |
| `make checks` | the layout checks on the final database: floorplan and SLVT share, clock trees at SS, TT and FF, slice registers, hold buffers, the exceptions between the clocks, scan shift and the reset check, each with a bad input that must fail |
| `make synth` ... `make gds`, `make eco`, `make eco-gds` | one flow stage under `build/flow`, rerun when the content of its inputs changes, and the timing ECO |
| `make trial`, `scan-sim`, `hold-pairs`, `clock-power`, `correlation`, `rudy-map` | lane-count trial, scan shift, hold buffers by clock group, clock power, estimate against extraction, routability map |
| `python3 -m model.selftest`, `python3 -m model.gen_cases` | the reference model's checks and the generated cases in `tests/cases` |

Releases 1.1 and 1.2 are built from their commits, c8e1119 and 010a354, by
`git checkout` and `make signoff`, followed by `make views`. Such a build
gives that release's database and views again. Its sign-off passes `lock`
only against the locked files of its time, since the testbench is now
release 1.2's.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design (only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and `tclsh`.
