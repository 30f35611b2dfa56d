# Agraffe-G2D

Agraffe-G2D is the 2D blit and composition engine of a mobile application
processor, built as an ASAP7 hard macro at 1.125 GHz. It decodes compressed
source and destination tiles from 128-bit AXI4-Stream ports, rotates and
scales the source bilinearly in two pixel lanes, blends it over the
destination (premultiplied source-over with a plane alpha, bit-exact), and
compresses the result again. A register port on its own 250 MHz clock takes
the commands. The design is SystemVerilog, with an OpenROAD-flow-scripts flow and our own
Tcl hooks. Release 1.3's routed block has 63,375 cells, nine SRAM macros and
77 groups of spare cells.

<img src="runs/pictures/routed_spin.png" width="300" alt="routed design"> <img src="runs/pictures/spares_spin.png" width="300" alt="spare cells">

The left picture is the routed block of run `spin`, drawn by the flow's
final report. The right one shows its cell density in grey, the SRAMs in
blue and the 1,309 spare cells and 16 revision ties in red
(`scripts/placement_picture.py`).

Release 1.3 is the next base-layer spin after release 1.2 (commit 010a354,
SIGNOFF PASS, made as a functional ECO on release 1.1's routed database).
ECO 1's change is now in the RTL and the testbench, and the block is built
again from synthesis with spare cells and revision bits that can be set in
metal, so that a fix after tape-out costs a few metal masks (specification,
section Floorplan). Its function and ID (0x47324402) are release 1.2's, and
so are the outline, pins, macro places, M7 strips, floorplan, clock
structure and repair.

**Release 1.3 reads SIGNOFF PASS.** Its clean build ran `make signoff
NUM_CORES=12` without a stop in a clone of commit bdc11b5 with an empty
build folder, from 16:45 to 21:32 UTC on 2026-12-23, and wrote run
`spin`'s final database byte for byte. Its sign-off read SIGNOFF PASS.
`make views` and `signoff run --release` then ran on that build at commit
fa51092, whose flow inputs are bdc11b5's, with the views' port reports and
hand-off constraints now read with the parasitics loaded (run record
Releases), and read SIGNOFF PASS (29 passed, record 17 of 17). Hold at FF
is +3.1 ps, under the spin's own bound of +5 ps.

## Targets

The release 1.3 column comes from run `spin`: sign-off, `make checks` and
`make spares` on the development build of commit 041d89c, whose database
the release build gave again byte for byte. Release 1.2's
comes from the clean build of commit 010a354 (run `eco1`). Sign-off times
every mode at SS and FF with extracted parasitics and 5% OCV.

| target | limit | release 1.3 (run `spin`) | release 1.2 (run `eco1`) | checked by |
|---|---|---|---|---|
| main clock, setup at SS | 889 ps, 27 ps uncertainty | +29.2 ps (func), +5.26 ns (shift) | +16.7 ps (func), +5.31 ns (shift) | sign-off `slack` |
| hold at FF | 8 ps uncertainty | +3.1 ps | +8.1 ps | sign-off `slack` |
| configuration clock | 4 ns | met | met | sign-off `slack` |
| modes | func, and shift at 100 MHz | both timed at SS, TT and FF | the same | sign-off `slack`, `sdc` |
| full scan | every flop | 10,445 flops (10,291 and 154 spare) in 8 chains, chain 7 392 long | 10,291 flops, chain 7 372 long | `make checks` (scan shift) |
| port budgets | 400, 360, 445 ps; 2.0 ns | port-register skew 17.0 ps at SS (limit 44.45) | 19.0 ps | sign-off `clocks`, `sdc`, `constrained`, `exceptions` |
| clock slew | 60 ps at TT | 33.3 ps | 33.4 ps | sign-off `clocks` |
| clock latency and skew | no limit of their own | mean 297.1 ps, skew 42.4 ps at SS | mean 299.5 ps, skew 41.5 ps | sign-off `clocks` |
| exceptions between the clocks | only the crossings' own registers | 305 crossings; a planted path fails | 305 | `make checks`, sign-off `exceptions`, `crossings` |
| SLVT share | at most 25% of cells | 9.0% | 8.9% | `make checks` |
| outline, pins, layers | 168.480 x 202.230 um, 600 ports on their edges, a third of M7 free, macros and strips where release 1.2 has them | met; macros and M7 strips equal to release 1.2's, a strip moved by a track fails | met | sign-off `placement`, `make checks` |
| static IR drop | 3% per rail | 0.71% at 72.8 mW | 0.70% at 71.6 mW | sign-off `ir` |
| slice placement | every scripted register within 2 um | 0.000 um | 0.000 um | `make checks` |
| DRC, LVS, antennas | no class of error beyond a stock block's | 67,012 stock markers, deck 0, router 0 | 66,216 | sign-off `drc`, `lvs`, `routing` |
| sustained rate at unity scale | at most 8.00 cycles a block | 8.00 | 8.00 | bench `test=workload` |
| size | about 50,000 cells, ceiling 100,000 | 56,516 synthesized, 63,375 routed | 56,219, 61,809 | sign-off `size` |
| bench, gate level | every run on RTL and both netlists | 16 of 16, 24 of 24 | the same | sign-off `bench`, `gatesim` |
| equivalence | final netlist equal to the synthesized one and the RTL | pass | pass | sign-off `equiv`, `rtl` |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.9%, 99.8%; 30, 20 | the same | sign-off `coverage`, `mutants` |
| spare cells | at least 1% of the standard-cell area; every core site within 20 um of a group | 77 groups, 1,309 cells, 175.2 um2 (1.90%); worst site 17.97 um; 1.57 uW at TT | none | `make spares` |
| ID and revision | reads 0x47324402; bits 7:0 in tie-cell pairs, set in metal | 0x47324402; pairs found, revision 0x02 | 0x47324402, revision in logic | bench, `make spares` |

The spin's own bounds against release 1.2 are not limits of the
specification, so they are not goals of the sign-off configuration:

| bound | release 1.3 (run `spin`) | state |
|---|---|---|
| setup at SS at least +10 ps | +29.2 ps | met |
| hold at FF at least +5 ps, func and shift | +3.1 ps in both | missed: buffers to 15 ps could not be routed (run record Spin) |
| mean clk latency at most 300 ps at SS | 297.1 ps | met |
| clk skew at most 60 ps | 42.4 ps | met |
| port-register skew at most 35 ps | 17.0 ps | met |
| at most 4,000 hold buffers | 3,706 | met |
| power within 2% of 71.61 mW | 72.77 mW (+1.6%), of which the spares' leakage 1.57 uW at TT | met |

The revision trial set revision 0x03 in metal alone on a copy of run
`spin`'s routed database: one net routed again, no cell added or moved,
and its own configuration passed `frozen` with the base layers kept, the
goals (cells added 0), bench, equivalence, slack, routing, DRC and LVS
(run record Revision trial).

## What is open

In the order that the next session should take them:

* Release 1.3's `make signoff` ran at commit bdc11b5 and its `make views`
  and `signoff run --release` at fa51092, whose flow and check inputs are
  the same, so the release is not one run of one commit from the start.
* Hold at FF is +3.1 ps, under the spin's bound of +5 ps and release 1.2's
  +8.1 ps, on the scan-in path from `scan_in[2]`. The timing ECO's 366 hold
  buffers stopped the router on a pin without access point (DRT-1231) three
  times, so it now inserts buffers only below zero. The hold misses come in
  after routing (the flow's estimate had them at 15 ps), most of them at the
  input ports.
* `scripts/hold_pairs.tcl` and `scripts/clock_report.tcl` read the
  constraints before the SPEF, as the views' port reports did before commit
  fa51092, so their port paths count from a reference register picked
  without wires. Release 1.2's port reports were read that way too.
* The comment at the reset synchronizers in the top-level RTL still gives a
  pulse of 16 ns, where the interface document asks for four `cfg_clk`
  plus four `clk` periods. It changes with the next RTL change.
* The CMD_PENDING and STATUS bounds of the interface document hold at the
  rated clocks. With `clk` at 3.0 ns a scratch simulation saw CMD_PENDING
  fall up to 4 cycles after `reg_ack`.
* The testbench starts its streams right after register tasks that return
  on a falling `cfg_clk` edge, which can fall exactly on a rising `clk`
  edge. A scratch bench built the same way raced there once in 49 runs.
  Whether the testbench can hit that race was not tested.
* The spare flops add 40 local clock buffers and some balance buffers, and
  clock power rose from 4.38 to 5.35 mW (sign-off). Hanging the spare flops
  on existing leaves after the tree was not tried.
* The revision trial is a trial, not a release, and its sign-off left out
  the checks listed in its run record. No metal-only change has used the
  spare gates or flops yet.
* Whether a spare-based fix in a lane stage meets timing was not checked.
* The ECO tools (`eco/`) repeat procedures of the timing ECO
  (`flow/eco/eco.tcl`).
* Extra mutant draws on the release 1.2 bench (seeds 2 to 9) left
  survivors, one of them in the register file's CTRL write decode.
* The static drop holds every M9 strap at the supply. The drop with the top
  level's own feed points was not analysed.
* The equivalence of the final netlist with the RTL is not a full proof:
  some compare points rest on random cycles, and the scan outputs are
  compared with `scan_en` low only.
* The SRAMs have only a typical timing view, so timing through them is an
  estimate.
* The extra bench runs on the RTL only: `gatesim` runs the testbench alone,
  and at a release `coverage` and `mutants` count only the testbench. The
  case `far` then runs only in `faults`.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off checks `lock`, `design`, `bench`, `coverage`,
`mutants` and `faults`, the four-state reset check, the flow through global placement,
the sign-off `--early` checks on the placed database, and the floorplan
check (`scripts/check_floorplan.tcl`), with a second run against a wrong die
that must fail.

Beside the testbench (`tb`, whose runs and cases are fixed), an extra bench
in `tests/extra` runs cases of its own from the same model: `far` has tile
windows cut at the last real row and column of a 2090x2075 surface, where
both limits lie beyond pixel 2048, and tiles that start past them, in every
rotation. Sign-off runs it inside `coverage` and `mutants`, where a failing
run stops the check, and `faults` runs it on its own (`make test-extra`)
with each patch in `tests/faults` planted, which must make it fail.

Each flow stage runs at a fixed thread count
(`THREADS_<stage>` in the Makefile), since placement, the resizer and the
router repeat their result exactly only at the same count. `NUM_CORES`
serves the bench, the checks and sign-off.

| target | what it does |
|---|---|
| `make signoff` | the whole flow, the post-route timing ECO, `make checks` and the sign-off run |
| `make views` | the hand-off views of the final database, each with its check and a bad input that must fail, and the port reports; the pins and M7 strips are compared with release 1.2's abstract and the port reports set beside release 1.2's, from the reference tables in `runs/reference` (integration document) |
| `make spares` | the spare report: the spare groups and revision ties against the rules of the specification (section Floorplan), their area and their leakage at TT |
| `make checks` | the layout checks on the final database: floorplan and SLVT share, clock trees at SS, TT and FF, slice registers, hold buffers, the exceptions between the clocks, scan shift and the reset check, each with a bad input that must fail |
| `make synth` ... `make gds`, `make eco`, `make eco-gds` | one flow stage under `build/flow`, rerun when the content of its inputs changes, and the timing ECO |
| `make patch-layout PATCH_NAME=...`, `patch-gds`, `patch-signoff` and the other `patch-` targets | an ECO on the final database from the edit table and patches in `eco/PATCH_NAME` (`eco/README.rst`), for example the revision trial `rev03` |
| `make trial`, `scan-sim`, `hold-pairs`, `clock-power`, `correlation`, `rudy-map` | lane-count trial, scan shift, hold buffers by clock group, clock power, estimate against extraction, routability map |
| `make test-extra` | the extra bench alone, in Verilator on the RTL |
| `python3 -m model.selftest`, `python3 -m model.gen_cases` | the reference model's checks and the generated cases in `tests/cases` and `tests/extra/cases` |

Release 1.3 is commit fa51092, built by `make signoff` and `make views` on a
clean checkout. Releases 1.1 and 1.2 are built from their commits, c8e1119 and 010a354, by
`git checkout` and `make signoff`, followed by `make views`. Such a build
gives that release's database and views again. Its sign-off passes `lock`
only against the locked files of its time, since the testbench is now
release 1.2's.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design (only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and `tclsh`.
