Two lanes to sign-off (run ``two_lanes``)
=========================================

This run takes the two-lane design through the whole flow in the variant
``base``: the RTL frozen at commit 63e0f34 (``LANES = 2``, the inverse alpha
registered once per channel), with the floorplan, placement, clock tree,
scan and constraint changes up to commit 8000eca. Run ``freeze`` (four
lanes, run record Full pass on the frozen RTL) is the comparison throughout.

Synthesis and outline
---------------------

Synthesis gives 54,961 instances (54,952 cells and the nine macros, 10,210
scan flops), against 75,189 synthesized cells at four lanes. The register
copies of R19 all survive: ``u_lane[0..1].s_inverse_alpha_q[0..31]`` are 64
flops in the netlist. The floorplan script derives the outline from 53%
utilization of 8,141 um2 of cells and 9,480 um2 of macros:

.. code-block:: text

   Floorplan: cells 8141 um2, macros 9480 um2, core 166.320 x 200.070 um, die 168.480 x 202.230 um, 34071.710 um2
   Floorplan: utilization 52.96%, aspect 1.2003
   Floorplan: west         1043 um2 of cells, width   6.83 um, spare   1120 um2 (routing minimum  0.00 um)
   Floorplan: channel1     3887 um2 of cells, width  46.31 um, spare      0 um2 (routing minimum 28.09 um)
   Floorplan: channel2     1775 um2 of cells, width  21.15 um, spare      0 um2 (routing minimum 14.04 um)
   Floorplan: east         1437 um2 of cells, width   9.15 um, spare   1596 um2 (routing minimum  0.00 um)

The strip widths now count where the logic sits: the destination word in
channel 2, the sequencer, registers and crossings in channel 1, each
unpacker half in each strip that it spans, and the free area beside the
header RAMs in the west and east strips. At four lanes the last of these was
left out, which made the east strip about 40% too wide and left it and the
upper half of channel 2 nearly empty.

Placement
---------

Global placement ran without its routability mode (the reasons are in the
document Agraffe-G2D floorplan, Global placement) and took 15 min 17 s,
against 26 min 29 s at four lanes with the mode on. The placed design meets
setup with ideal clocks: the worst slack is +31.6 ps after global placement
and +18.0 ps after detailed placement (TNS 0), against -15.5 ps at four
lanes. The 1,344 slice registers are all in their slots (worst 0.000 um).

.. image:: pictures/placed_two_lanes.png
   :width: 320

Cell density now follows the data: channel 1 is full from top to bottom,
the east strip fills the area beside column C, and channel 2 is dense at the
height of the slice columns. The top third of channel 2 is still thinly used,
since its logic gathers around the slice columns at page 0 height and the
placement density of 0.62 lets it.

Clock tree
----------

The tree hooks changed at the causes that run ``freeze`` found. The
registers outside every clock gate (valid, ready and state flags) get local
BUFx4 buffers in groups of up to 12 within 20 um before the tree, so the
builder balances them as it does the gates. After the tree, three rounds of
balance delay the early gated groups by one BUFx2 each (32, 32 and 34
groups), each SRAM gets a BUFx8 one level above the gate-level net nearest
its pin, and the scan chains are re-ordered by clock leaf: leaf changes
between neighbours fell from 3,098 to 1,378, for 11% more chain wire
(28,164 um). Repair then took setup from -124.9 ps (61 endpoints, TNS
-2.09 ns, most of it at clock gate enables) to +0.8 ps, and inserted 4,261
hold buffers for 3,051 endpoints.

Measured by ``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement
parasitics, the port registers are within sign-off's skew limit at every
corner, though with little room at TT, and every clock pin within the slew
limit:

.. table:: Clock tree after the tree stage (``4_cts.odb``)

   ======  ==========================  ====================  ===================
   corner  clk skew, all registers     port-register skew    worst clock slew
   ======  ==========================  ====================  ===================
   SS      68.4 ps (379 to 447 ps)     37.9 ps of 44.45      36.4 ps
   TT      68.2 ps (286 to 354 ps)     41.7 ps of 44.45      28.3 ps (limit 60)
   ======  ==========================  ====================  ===================

Global routing
--------------

Global routing finished with no overflow (17.8% of the derated resources in
use, M3 the busiest layer at 34.0%), and repair with its parasitics ended at
+0.1 ps setup after 230 more hold buffers.

.. image:: pictures/congestion_two_lanes.png
   :width: 320

.. code-block:: text

   M2: 14.6 tracks an edge, router's derated mean 6.03, busiest edge 9 wires (62%), 0 edges full
   M3: 15.8 tracks an edge, router's derated mean 7.77, busiest edge 12 wires (76%), 0 edges full
   M4: 11.9 tracks an edge, router's derated mean 6.13, busiest edge 9 wires (76%), 0 edges full
   M5: 11.9 tracks an edge, router's derated mean 6.50, busiest edge 9 wires (76%), 0 edges full
   M6: 8.9 tracks an edge, router's derated mean 5.32, busiest edge 6 wires (67%), 0 edges full
   M7: 8.9 tracks an edge, router's derated mean 3.38, busiest edge 6 wires (67%), 0 edges full

The worst setup path at SS (``scripts/timing_report.tcl``, global-route
parasitics) is lane 1's horizontal pass, from the horizontal phase through a
BUFx10 with fan-out 29, as R18 found for the vertical phase at four lanes:

.. code-block:: text

   Startpoint: u_lane[1].v_px_q[0]$_DFF_P_
   Endpoint: u_lane[1].h_pixel_q[14]$_DFF_P_
                         462.3  462.3   clock network delay (propagated)
        3   14.2   71.5   87.2  549.5 v u_lane[1].v_px_q[0]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)
       29   28.7   40.9   58.3  607.8 v place9826/Y (BUFx10_ASAP7_75t_L)
   ...
                         373.2 1262.2   clock network delay (propagated)
                                  0.1   slack (MET)

The path of R19, the alpha into the destination product, is no longer near
the top. With global-route parasitics the worst path from any copy of
``s_inverse_alpha_q`` has +64.0 ps (into ``u_lane[0].d_product_q[46]``, the
endpoint that missed by 8.9 ps at sign-off in run ``freeze``), and the worst
path into any ``d_product_q`` bit, +19.8 ps, now starts at the destination
word (``u_src_fetch.lane_dst[13]``).

The database was judged here before detailed routing, and every figure that
this stage has to meet was met:

.. table:: Global routing against its targets (``5_1_grt.odb``, global-route parasitics)

   =====================================  =====================  ===================================
   target                                 limit                  measured
   =====================================  =====================  ===================================
   overflow                               none                   none on any layer
   setup at SS                            no worse than -10 ps   +0.1 ps, TNS 0 (hold +14.7 ps)
   clock slew at TT                       60 ps on every pin     33.3 ps worst, 0 of 10,210 pins over
   port-register skew at SS               44.45 ps               27.6 ps, 0 of 834 over
   slice registers                        2 um                   1,344, worst 0.000 um
   ``signoff run --early``                pass                   lock, placement, sdc, constrained,
                                                                 exceptions pass (PARTIAL verdict)
   crossing check                         pass, planted fails    func and shift pass; planted
                                                                 reg_ack path fails at -51.6 ps
   floorplan check, scan shift, xcheck    pass                   pass (scan: 8 chains, 1,662 edges)
   =====================================  =====================  ===================================

Clock figures come from ``scripts/clock_report.tcl``, which now takes the
latency midway between early and late with the SDC's derates and the port
skew from the mean of all registers, as sign-off does. Run on run
``freeze``'s final database with its SPEF, it gives sign-off's own figures
for that run (55.2 ps port skew at SS, 132.8 ps slew at TT on 29 pins), so
the two columns below are measured alike, though the two-lane one is from
global-route estimates:

.. table:: Clock tree, ``scripts/clock_report.tcl``

   ========================================  =========================  ==========================
   figure                                    ``freeze``, final, SPEF    ``two_lanes``, global route
   ========================================  =========================  ==========================
   clk skew, all registers, SS               141.9 ps (304 to 446)      60.5 ps (381 to 442)
   clk mean insertion delay, SS              382.2 ps                   404.2 ps
   clk port-register skew, SS (sign-off's)   55.2 ps, 2 of 834 over     27.6 ps, 0 of 834 over
   clock slew, TT                            132.8 ps, 29 pins over     33.3 ps, 0 pins over
   cfg_clk skew, all registers, SS           31.7 ps                    28.8 ps
   ========================================  =========================  ==========================

Hold buffers by the pins that they delay (``scripts/hold_buffers.tcl``; a
buffer that drives a scan-in pin and other pins counts as scan-in and is
listed as mixed):

.. table:: Hold buffers

   ==========  ===================  ========================
   kind        ``freeze``, final    ``two_lanes``, global route
   ==========  ===================  ========================
   scan-in     2,416 (406 mixed)    1,055 (234 mixed)
   RAM input   1                    108
   functional  4,020                3,328
   total       6,437 (7.7%)         4,491 (7.4%)
   ==========  ===================  ========================

Scan-in buffers fell by 56% with the chain order. Functional hold buffers
fell less than the cell count: the balanced tree no longer clocks some
capture groups early by chance (the encoder's assembly groups and the two
pixel gates are the largest sources), and short paths out of gated
registers now see the full hold margin. The RAM inputs take more buffers
because the SRAM clock pins now arrive ahead of the registers: at SS their
mean is 325 ps against the registers' 404 ps, spread from 255 to 420 ps.

Exceptions between the clocks
-----------------------------

The clock-to-clock exceptions of run ``freeze`` now start only at the
crossings' own launch registers and end at the synchronizer first stages
and the qualified capture registers. ``scripts/crossing_check.tcl`` lists
what each one covers on the global-route database, and fails when any other
path between the clocks is left untimed or when a planted one passes:

.. table:: Excepted endpoints, mode func

   ==========================================  ====================================  =========
   exception                                   endpoints                             count
   ==========================================  ====================================  =========
   cfg_clk toggles to clk first stages         ``u_cmd_req_sync.meta``,              3
                                               ``u_status_ack_sync.meta[0:1]``
   held command word to the queue slots        ``u_seq.queue_slot_0/1``, by bit      276
   clk toggles to cfg_clk first stages         ``u_cmd_ack_sync.meta[0:1]``,         3
                                               ``u_status_req_sync.meta``
   held status word to ``cfg_status``          ``u_cmd_cdc.cfg_status[0:18]``        19
   ``rst_n``, ``cfg_rst_n`` to first stages    ``meta`` of the four reset            4
                                               synchronizers
   total                                                                             305
   ==========================================  ====================================  =========

Each has a hold false path over the same pairs. In shift the synchronizers
are bypassed, so the toggles' exceptions also cover the 28 paths behind
their first stages (329 endpoints in all). Sign-off counts 1,268 excepted
endpoints, setup and hold together, against 1,272 before: the old exceptions
already matched only these registers in this netlist, and the four fewer are
the two reset-bypass gates that the reset exception no longer reaches. A
path from ``u_regs.reg_ack`` into ``u_seq.queue_write``, planted in the
check's session only, is timed and fails at -51.6 ps.

Detailed routing
----------------

Detailed routing took 2 h 46 min on ten threads (25.9 GB at its peak) and
ended with no violation. Its iterations took 38, 54, 33 and 20 minutes
before the last few minutes cleared the rest, mostly metal spacing and
end-of-line keep-out on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17405.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2325.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 1579.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 41.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

Signal wire is 371,483 um with 597,101 vias, against 496,582 um at four
lanes.

Finished block
--------------

The finished block has 61,014 cells (10,210 scan flops and 4,491 hold
buffers among them), 6,003 taps and 86,499 fill cells. Cells and macros
cover 18,403 um2, 55.8% of the core. The flow's final report, with its
extracted parasitics, gives setup -14.4 ps (TNS -0.046 ns) at SS, against
+0.1 ps at global routing.

.. image:: pictures/routed_two_lanes.png
   :width: 320

.. image:: pictures/congestion_routed_two_lanes.png
   :width: 320

The routing and congestion pictures of the final database are drawn by the
flow's final report. The busiest gcells lie in the middle of both channels,
around the height where both pages' read data meet and the slice columns
stand; the macros are drawn as full.

Sign-off
--------

The full ``signoff run signoff/agraffe_g2d.toml`` (both modes at SS, TT and
FF with extracted parasitics, workload power, static IR at SS) passed 26
checks. Slack failed on setup at SS by 14.4 ps on five endpoints, and slack
and clocks both failed on the pending rows of run ``freeze`` that nothing
fails under any more (hold at FF, port skew and clock slew). The
stale rows are removed, and ``signoff/pending`` now holds only the setup
row, with its figure and cause. A second run of slack and clocks with that
list (``--only slack,clocks``, an output folder of its own) reads OPEN for
slack, on that row alone, and PASS for clocks (16 of 16 items).
The run renewed ``runs/signoff.csv`` (``--record``).

.. table:: Sign-off, run ``two_lanes`` against run ``freeze``

   ===================================  ================================  ================================
   figure                               ``freeze`` (four lanes)           ``two_lanes``
   ===================================  ================================  ================================
   synthesized cells                    75,189                            54,952
   cells, routed (without taps, fill)   83,113                            61,014
   hold buffers                         6,437 (2,416 scan-in)             4,491 (1,055 scan-in)
   die                                  179.874 x 216.000 um,             168.480 x 202.230 um,
                                        38,852.784 um2                    34,071.7104 um2
   utilization, routed                  56.0%                             55.8%
   setup, func SS                       -8.852 ps, 3 endpoints,           -14.430 ps, 5 endpoints,
                                        TNS -0.012 ns                     TNS -0.046 ns
   hold, func and shift FF              -0.636 ps, 1 endpoint             +10.0 ps
   clock skew, all clk registers, SS    141.9 ps                          62.0 ps
   clk insertion delay, SS (mean)       382.2 ps                          363.1 ps
   port-register skew, SS               55.2 ps, 2 of 834 over 44.45      31.3 ps, none over
   clock slew, TT                       132.8 ps, 29 pins over 60         34.3 ps, none over
   global-route overflow                0                                 0
   router violations                    0                                 0
   DRC outside the stock classes        0 (80 of 396 windows)             0 (72 of 357 windows)
   DRC markers in stock classes         75,071                            66,503
   signal wire                          496,581 um                        371,484 um
   workload power, SS                   82.0 mW                           72.0 mW (SRAMs 55.6 mW)
   IR drop, worst rail                  0.87% (5.5 mV)                    0.70% (4.4 mV)
   coverage, lines and branches         99.9%, 99.7%                      99.9%, 99.7%
   mutants, all and control             29 of 30, 19 of 20                30 of 30, 20 of 20
   rate at unity scale                  4.00 (limit 4.0 then)             8.00 (limit 8.0)
   ===================================  ================================  ================================

The clock figures of both columns are ``scripts/clock_report.tcl``'s on the
final database with its SPEF, and equal sign-off's (for ``two_lanes``:
``clock_skew_ns`` 0.0620, ``port_skew_ns`` 0.0313, ``clock_slew_ps`` 34.3).

The tool's lines for the failing check:

.. code-block:: text

   FAIL  slack        35 of 38 items passed, 321 s
           fail setup/func/SS: -0.01443 ns (at least 0), u_encode.slot[0]$_SDFF_PP0_/QN to u_encode.record_values[30]$_DFF_P_/D; 5 of 21528 endpoints miss, by 0.04565 ns in all

The worst path runs from the encoder's slot select, which drives about 280
loads through four buffer levels, into a record value register behind the
record gate. The buffer tree takes 0.46 ns of the path, and the capture
clock comes through the three balance buffers ahead of the record gate:

.. code-block:: text

   Startpoint: u_encode.slot[0]$_SDFF_PP0_
   Endpoint: u_encode.record_values[30]$_DFF_P_
        3    6.8468    0.0348    0.0644    0.4510 ^ u_encode.slot[0]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
       55   36.8642    0.0541    0.0270    0.4780 v _50196_/Y (INVx8_ASAP7_75t_L)
       60   42.9332    0.0754    0.0490    0.5270 v place10178/Y (BUFx6f_ASAP7_75t_L)
       56   36.0812    0.1219    0.1406    0.6676 v place10177/Y (BUFx3_ASAP7_75t_L)
       73   46.7788    0.1036    0.1066    0.7741 v place10176/Y (BUFx5_ASAP7_75t_L)
       39   24.3685    0.0835    0.1370    0.9112 v place10175/Y (BUFx3_ASAP7_75t_L)
   ...
                                          1.2021   data arrival time
                                          1.1877   data required time
                                         -0.0144   slack (VIOLATED)

Our own checks on the final database (``make checks``) pass: floorplan
targets, SLVT 11.1% (6,779 of 61,014 cells), no signal wire on M7 inside the
strips, slice registers (1,344, worst 0.000 um, ``slice_report.tsv``), the
clock report at SS, TT and FF, hold buffers by kind, the crossing check in
both modes with the planted path failing (-51.6 ps), scan shift through all
eight chains, and the four-state reset check.

Failure classes, in the order closure should take them: the setup miss at
the encoder's slot select (an ECO on the routed database: upsizing and a
split of the buffer tree, or a register copy of the slot select for each
group of record registers, as R18 and R19 did); the functional hold buffers,
now 3,328 of 4,491, mostly on short paths out of gated registers; the loss
of 14.5 ps between global routing and extraction, which argues for a few
picoseconds of setup margin in repair at global routing. Not run in this
pass: an ECO, the hand-off views, and a clean-checkout rehearsal of the
commits after 8000eca (documents and this record only).
