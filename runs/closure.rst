Closure run on the re-frozen RTL (run ``closure``)
==================================================

This run takes the RTL frozen at commit 35759a9 (R20: register copies of
the encoder's slot, the unpack windows' read position and the source
writer's rotation and half) through the flow in the variant ``base``, with
the frozen outline set by the floorplan script and the parasitic estimates
of ``flow/rc.tcl`` in every stage. Run ``two_lanes`` (run record Two lanes
to sign-off) is the comparison throughout.

Synthesis and outline
---------------------

Synthesis gives 56,345 instances (56,336 cells and the nine macros, 10,289
scan flops). All 88 copy registers of R20 survive, and none drives more
than 8 loads in the synthesized netlist. The cells take 8,278 um2 against
8,141 um2 at commit 63e0f34. The floorplan script now sets the frozen die
and core, so the outline stays and the core is 53.37% full at the
floorplan:

.. code-block:: text

   Floorplan: cells 8278 um2, macros 9480 um2, core 166.320 x 200.070 um, die 168.480 x 202.230 um, 34071.710 um2
   Floorplan: utilization 53.37%, aspect 1.2003

Estimates against extraction
----------------------------

Run ``two_lanes`` had +0.1 ps of setup at global routing and -14.4 ps at
sign-off. ``scripts/correlation.tcl`` (``make correlation``) reads that
run's global-route database with the global-route estimate and again with
the extracted SPEF, whose body equals sign-off's ``SS.spef``, and compares
the 20 worst endpoints of mode func at SS. The netlists of the two
databases are the same apart from fill.

The gap comes from the pin access. The estimate draws each pin's connection
as M2 wire, while the router climbs V1 and V2 at every pin and jogs between
M3 and M4 along the trunks of high-fan-out nets. On the slot select's net
``net10177`` the router placed 117 V2 and 39 V3 cuts where the estimate
counts 54 and none, and the driver saw 1.36 kOhm of series resistance in
extraction against 0.96 kOhm estimated, although the net's total R and C
were 6 to 10% lower. The per-layer wire resistance of the estimate is the
extraction rules' own on M4 to M7 (M2 and M3 are 56% and 16% above), and
fitting the layer values to the extracted net totals made the gap larger
(median -45 ps), so the layer values stay. ``flow/rc.tcl`` scales each cut
layer's resistance by the router's cut count over the estimate's, and gives
the placement estimate the extracted R and C per um of Steiner tree.

.. table:: Global-route estimate against extraction, run ``two_lanes``, 20 worst endpoints at SS (extracted minus estimated slack)

   ==================================  =========  =================  =================
   endpoint                            extracted  platform RC        ``flow/rc.tcl``
   ==================================  =========  =================  =================
   ``u_encode.record_values[30]``      -14.43     +9.84 (-24.27)     -4.99 (-9.44)
   ``u_src_buf[1]`` ``wd_in[50]``      -12.07     +13.25 (-25.32)    -2.98 (-9.09)
   ``u_src_buf[1]`` ``wd_in[34]``      -8.88      +12.58 (-21.46)    -3.90 (-4.97)
   ``u_src_buf[1]`` ``wd_in[66]``      -7.43      +9.71 (-17.14)     -7.11 (-0.32)
   ``u_encode.record_values[31]``      -2.85      +15.01 (-17.86)    +0.15 (-3.00)
   20 endpoints, worst / median gap               -25.3 / -14.9      -9.4 / -0.3
   200 endpoints, worst / mean gap                -26.2 / +2.2       -13.4 / +12.4
   ==================================  =========  =================  =================

Slack is in ps. The worst optimistic gap left over 200 endpoints, 13.4 ps,
sets the 14 ps setup margin that the repair after the tree and after global
routing now keeps. The clock part of the gap (2 to 8 ps) remains: the
tree's root nets carry a double-spacing rule, and their extracted
capacitance is 0.64 of the estimate's, which no layer value can express.

Placement
---------

Global placement took 18 min 32 s, against 15 min 17 s with the platform's
estimate. The flow's placement report gives -13.6 ps after detailed
placement, with the platform's estimate, which that step still sources
(run ``two_lanes``: +18.0 ps).

.. image:: pictures/placed_closure.png
   :width: 320

Clock tree
----------

The tree is now sized with the measured clock wire RC in place of M5's.
Repair after the tree took setup to +14.2 ps, the margin, with 129 cells
resized, and inserted 4,628 hold buffers from -62.2 ps, against 4,261 from
-58.4 ps in run ``two_lanes``. The scan re-order cut leaf changes between
neighbours from 3,271 to 1,395.

Global routing
--------------

Global routing finished with no overflow (18.7% of the derated resources),
and repair with its parasitics ended at +14.0 ps setup and +15.0 ps hold
(flow SDC). The hold repair inserted 371 buffers for 368 endpoints, each
followed by an incremental route, and took most of the stage's 48 minutes.

.. image:: pictures/congestion_closure.png
   :width: 320

.. code-block:: text

   M2: 14.6 tracks an edge, router's derated mean 6.00, busiest edge 10 wires (68%), 0 edges full
   M3: 15.8 tracks an edge, router's derated mean 7.76, busiest edge 13 wires (82%), 0 edges full
   M4: 11.9 tracks an edge, router's derated mean 6.11, busiest edge 9 wires (76%), 0 edges full
   M5: 11.9 tracks an edge, router's derated mean 6.49, busiest edge 9 wires (76%), 0 edges full
   M6: 8.9 tracks an edge, router's derated mean 5.32, busiest edge 6 wires (67%), 0 edges full
   M7: 8.9 tracks an edge, router's derated mean 3.36, busiest edge 5 wires (56%), 0 edges full

.. table:: Global routing against its targets (``5_1_grt.odb``, global-route parasitics)

   =====================================  =====================  ===================================
   target                                 limit                  measured
   =====================================  =====================  ===================================
   overflow                               none                   none on any layer
   setup at SS                            at least +14 ps        +14.0 ps, TNS 0 (hold +15.0 ps)
   clock slew at TT                       60 ps on every pin     34.0 ps worst, 0 of 10,289 pins over
   port-register skew                     44.45 ps               30.4 ps at TT, 38.9 ps at SS
   slice registers                        2 um                   1,344, worst 0.027 um
   ``signoff run --early``                pass                   lock, placement, sdc, constrained,
                                                                 exceptions pass (PARTIAL verdict)
   crossing check                         pass, planted fails    func and shift pass, planted fails
   floorplan check, scan shift, xcheck    pass                   pass, wrong die fails (scan: 8
                                                                 chains, 1,673 edges)
   =====================================  =====================  ===================================

The clock tree came out worse than in run ``two_lanes``, and that is the
cost of sizing it with the measured clock RC:

.. table:: Clock tree and hold buffers at global routing (``scripts/clock_report.tcl``, ``scripts/hold_buffers.tcl``)

   ========================================  ========================  ========================
   figure                                    ``two_lanes``             ``closure``
   ========================================  ========================  ========================
   clk skew, all registers, SS               60.5 ps (381 to 442)      94.4 ps (386 to 481)
   clk mean insertion delay, SS              404.2 ps                  418.4 ps
   SRAM clock pins, mean at SS                                         324.6 ps (258 to 368)
   port-register skew, SS                    27.6 ps                   38.9 ps
   clock slew, TT                            33.3 ps                   34.0 ps
   hold buffers, scan-in                     1,055 (234 mixed)         1,186 (297 mixed)
   hold buffers, RAM input                   108                       23
   hold buffers, functional                  3,328                     3,790
   hold buffers, total                       4,491                     4,999
   ========================================  ========================  ========================

The only change to the tree hooks is the wire model that the builder sizes
against: 35 Ohm/um and 0.134 fF/um measured over run ``two_lanes``' clock
nets, where M5's values had been used before. The latest registers now sit
40 ps further out, and the short paths out of the early groups took 462
more functional hold buffers. Whether the builder is better served by the
upper-layer values, with the measured ones kept for timing, has not been
tried.

Detailed routing
----------------

Detailed routing took 3 h 30 min on ten threads (25.6 GB at its peak),
beside the development of the ECO stage and the views and a CI rehearsal,
and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17942.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2398.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 1615.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 41.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Signal wire is 391,406 um with 627,656 vias (run ``two_lanes``: 371,484 um
and 597,101). The flow's final report, with its own extraction, gives setup
-7.74 ps (TNS -0.028 ns) at SS, against +14.0 ps estimated at global
routing. The worst paths now run from the destination writer's row select
(``u_dst_unpack.u_write.g_destination.held_row``) into the write data of
``u_dst_buf[1]``, whose clock pin is 168 ps earlier than the launching
register's (239 ps against 407 ps at SS). A BUFx2 with 31 loads and a 139 ps
slew on that path cost the next gate 175 ps:

.. code-block:: text

   Startpoint: u_dst_unpack.u_write.g_destination.held_row[1]$_SDFF_PP0_
   Endpoint: u_dst_buf[1].u_macro (rising edge-triggered flip-flop clocked by clk)
       27   32.9  118.5   90.3  497.5 ^ u_dst_unpack.u_write.g_destination.held_row[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
       31   27.6  139.2   47.8  592.9 v place13721/Y (BUFx2_ASAP7_75t_L)
        1    0.7   30.9  174.7  767.6 v _83064_/Y (OA211x2_ASAP7_75t_SL)
   ...
                         239.3 1128.3   clock network delay (propagated)
                                 -7.7   slack (VIOLATED)

So the estimate at global routing was still 21.7 ps above extraction at the
worst endpoint, against the 13.4 ps that ``flow/rc.tcl`` left on run
``two_lanes``' 200 worst endpoints.

Correlation of this run, measured after it, changes that reading. ``make
correlation`` on this run's global-route database with the routed
database's ``6_final.spef`` first found -5.6 to -39.5 ps on the 20 worst
endpoints, 16 of them write data of ``u_dst_buf[1]``. That SPEF is not what
sign-off extracts. ORFS sources ``flow/rc.tcl`` when it loads a stage, its
cut resistances (scaled for the estimate, up to 3.8 times the platform's)
are kept in the database, and the final report's extraction reads them. Net
for net, that SPEF has 44% more resistance (median) than sign-off's. With
the platform's cut resistances set again before extraction, as sign-off
sets them, the routed database before the ECO had +20.64 ps of setup at SS,
and the estimate lies within -14.3 to +12.7 ps of extraction on the 20
worst endpoints (median +7.6 ps):

.. code-block:: text

   Setup slack at SS (ps), global_routing estimate with flow/rc.tcl
   endpoint                                                          estimated  extracted difference
   u_encode.record_values[4]$_DFF_P_/D                                   20.15      20.64       0.49
   u_lane[1].d_product_q[47]$_DFF_P_/D                                   14.26      22.01       7.75
   u_dst_buf[1].u_macro/wd_in[28]                                        19.92      22.81       2.88
   u_dst_buf[1].u_macro/wd_in[74]                                        40.12      25.79     -14.33
   Difference over 20 endpoints: worst -14.33, median 7.64, mean 4.45, best 12.66
   Worst setup slack of the design: estimated 14.00, extracted 20.64

So the -7.74 ps of the routed database, the ECO's "before" figures and its
ten setup swaps all rest on the scaled extraction. The ECO's "after"
figures do not, because the ECO session sets the platform's values before
it writes its database, and they match sign-off. The views now set the
platform's values before they extract (integration document,
section Views). The flow's final report and the ECO's first
extraction still read the scaled values.

ECO
---

``make eco`` ran on the routed database in about seven minutes. It swapped
the threshold voltage of 20 cells (10 on setup paths, mostly AO21x2 from RVT
to SLVT on the destination write data, and 10 towards slower cells on hold
paths), inserted no buffer, moved no cell and routed no net, so the wires
and their extraction stay as routed:

.. code-block:: text

   ECO: slack (ps)       before      after
   ECO: setup slow        -7.74      20.64
   ECO: hold slow         24.80      22.31
   ECO: setup fast       196.83     206.36
   ECO: hold fast          9.02      11.48

Sign-off gives the same figures (+20.6 ps setup at SS, +11.5 ps hold at FF).
The flow's final report of the ECO variant reads +5.95 ps, as the ECO's own
line after its setup swaps does. The cause was found after the run: both
extract with the cut resistances that ``flow/rc.tcl`` scales for the
estimate. The ECO database timed at SS alone with ``func.sdc`` reads
+5.95 ps with the final report's SPEF and +20.64 ps with sign-off's (section
Estimates against extraction).

The GDS of the ECO variant was written by the ORFS step itself (``do-gds``
with ``FLOW_VARIANT=base_eco``). The repair hook of run ``trees`` was
committed while ``make eco-gds`` was queued, and make then started the
placement stage again, since its inputs had changed. That step was stopped
before it wrote anything, ``3_place.odb`` (a copy of ``3_5_place_dp.odb``)
was copied back, and no later database was touched.

.. image:: pictures/routed_closure.png
   :width: 320

.. image:: pictures/congestion_routed_closure.png
   :width: 320

Layout checks
-------------

``make checks`` passed on the ECO's final database: floorplan (SLVT 9.1%,
the wrong die fails), slices (1,344 registers, worst 0.027 um), crossings
(func and shift, the planted path fails), scan shift (8 chains, 1,673
edges) and the reset check. The clock figures with the final SPEF:

.. table:: Clock tree, final database (``scripts/clock_report.tcl``)

   ========================================  ========================  ========================
   figure                                    ``two_lanes``             ``closure``
   ========================================  ========================  ========================
   clk skew, all registers, SS               62.0 ps                   93.4 ps (337 to 430)
   clk mean insertion delay, SS              363.1 ps                  378.8 ps
   SRAM clock pins, SS                                                 227 to 329 ps, mean 286
   port-register skew, SS / TT / FF          31.3 ps (sign-off's)      41.7 / 30.3 / 23.4 ps
   clock slew, TT                            34.3 ps                   41.5 ps
   ========================================  ========================  ========================

Sign-off's own figures are a little lower (port-register skew 39.7 ps at SS
and 28.2 ps at TT, slew 32.5 ps at TT, skew 91.4 ps, mean latency 372 ps),
so the clock report no longer reproduces sign-off exactly on this database.
It reads the final report's SPEF, which carries the scaled cut resistances.
The port-register skew at SS is 4.8 ps under its limit of 44.45 ps.

Sign-off
--------

The full ``signoff run signoff/agraffe_g2d.toml`` (``--record``, both modes
at SS, TT and FF with extracted parasitics, workload power, static IR at SS)
passed 27 checks. Slack failed on one item only: the pending row of run
``two_lanes`` for setup at SS, under which nothing fails any more. The row
is removed, so ``signoff/pending`` is empty, and slack run again with the
empty list (``--only slack``, an output folder of its own) passed 36 of 36
items, with setup +20.6 ps at SS and hold +11.5 ps at FF.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 266 s
           fail pending/setup/func/SS: nothing fails under the pending row agraffe_g2d:slack:setup/func/SS: remove the row
   SIGNOFF FAIL agraffe_g2d (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   PASS  slack        36 of 36 items passed, 431 s
   figures: period_ns=0.889 setup_slack_ns=0.020641 hold_slack_ns=0.011478

A second full run with the empty list (``--record``, which renewed
``runs/signoff.csv``) then signed the block off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  clocks       16 of 16 items passed, 934 s
   SIGNOFF PASS agraffe_g2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off, run ``closure`` against run ``two_lanes``

   ===================================  ================================  ================================
   figure                               ``two_lanes``                     ``closure``
   ===================================  ================================  ================================
   synthesized cells                    54,952                            56,336
   cells, routed (without taps, fill)   61,014                            63,919
   hold buffers                         4,491 (1,055 scan-in)             4,999 (1,186 scan-in)
   setup at GRT, estimate               +0.1 ps                           +14.0 ps
   setup, routed, flow report           -14.4 ps, TNS -0.046 ns           -7.7 ps, TNS -0.028 ns
   setup, func SS, sign-off             -14.430 ps, 5 endpoints           +20.641 ps (after the ECO)
   hold, func and shift FF              +10.0 ps                          +11.5 ps
   clock skew, all clk registers, SS    62.0 ps                           91.4 ps
   clk insertion delay, SS (mean)       363.1 ps                          372.3 ps
   port-register skew, SS               31.3 ps                           39.7 ps (limit 44.45)
   clock slew, TT                       34.3 ps                           32.5 ps
   router violations                    0                                 0
   DRC outside the stock classes        0 (72 of 357 windows)             0 (72 of 357 windows)
   DRC markers in stock classes         66,503                            66,219
   signal wire                          371,484 um                        391,407 um
   detailed routing                     2 h 46 min, 10 threads            3 h 30 min, 10 threads
   workload power, SS                   72.0 mW                           72.3 mW
   IR drop, worst rail                  0.70%                             0.70% (4.4 mV)
   coverage, lines and branches         99.9%, 99.7%                      99.9%, 99.8%
   mutants, all and control             30 of 30, 20 of 20                30 of 30, 20 of 20
   rate at unity scale                  8.00                              8.00
   ===================================  ================================  ================================

What failed or went unchecked
-----------------------------

* The flow's final report and the ECO's first extraction read the cut
  resistances that ``flow/rc.tcl`` scales for the estimate, so the routed
  database read -7.74 ps where sign-off's extraction gives +20.64 ps
  (measured after the run). The ECO's ten setup swaps were not needed.
* The clock tree is worse than run ``two_lanes``'s (skew, port skew, 508
  more hold buffers) after the builder was given the measured clock RC.
* The flow's final report of the ECO variant reads +5.95 ps, where the ECO's
  own "after" line and sign-off read +20.6 ps: it extracts with the scaled
  cut resistances (found after the run).
