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

Detailed routing ran on ten threads, beside the development of the ECO
stage and the views. Its first iterations left 17,942 and 2,398 violations
(run ``two_lanes``: 17,405 and 2,325), after 52 and 57 minutes. It was
still running when this record was written.
