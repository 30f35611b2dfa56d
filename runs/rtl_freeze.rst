Full pass on the frozen RTL (run ``freeze``)
============================================

This run takes the RTL of commit 5a730d6, which is the frozen RTL, through the
whole flow (commits da5ab77 to 21c734d) in the flow variant ``base``. It is
the first run to reach detailed routing and the full sign-off run.

Placement
---------

With each lane holding its own copy of the vertical phase (``first_pass.rst``),
the V stage is no longer ahead of the rest, and the placed design misses
setup by 15.5 ps, 1.7% of the period.

.. table:: Placed timing at the slow corner, flow reports

   ===========================  ===================  ===================
   point                        run ``first``        run ``freeze``
   ===========================  ===================  ===================
   after global placement       -58.1 ps / -0.56 ns  -8.9 ps / -0.02 ns
   after placement repair       -54.5 ps / -0.81 ns  -11.2 ps / -0.03 ns
   after detailed placement     -58.5 ps / -0.92 ns  -15.5 ps / -0.07 ns
   after the tree and repair    -14.3 ps             +0.09 ps
   after global routing         -22.7 ps / -0.09 ns  -1.6 ps / -0.002 ns
   ===========================  ===================  ===================

The worst placed path still runs from a lane's phase copy into the V stage,
now through one buffer level (fan-out 50) instead of three:

.. code-block:: text

   Startpoint: u_lane[1].t_py_q[3]$_DFF_P_
   Endpoint: u_lane[1].v_right_q[14]$_DFF_P_
        9   15.2  111.5  104.6  104.6 ^ u_lane[1].t_py_q[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       18   17.7   79.6   66.7  171.3 v _073663_/Y (INVx3_ASAP7_75t_L)
       50   54.9   64.3   52.1  223.4 v place13659/Y (BUFx10_ASAP7_75t_L)
   ...
                             -15.5   slack (VIOLATED)

Paths between registers and the RAMs, placed, ideal clocks: the worst into a
RAM has +86.9 ps (``u_src_buf[0]`` address), the worst out of a RAM +465.9 ps
(source buffer data into the fetch registers), and hold at the RAM inputs
needs up to 12.1 ps before the tree (header RAM write data).

.. table:: Placed design (``3_place.odb``)

   ===================  ===========================================
   item                 value
   ===================  ===========================================
   die                  179.874 x 216.000 um (38,852.8 um2, aspect 1.2008)
   core                 177.714 x 213.840 um
   utilization          52.96% at the floorplan, 53.47% placed
   cells                74,074 (11,457 scan flops), 6,616 taps
   SLVT share           15.5% of cells (14.3% after global routing)
   M7 reservation       939 of 2,811 tracks (33.4%), three strips of
                        20.032 um against a ninth of the die, 19.986 um
   ===================  ===========================================

Clock tree
----------

The tree hooks (``flow/cts``) size the tree against M5 wires with BUFx12,
BUFx8 and BUFx4 and hang the nine SRAM clock pins on the nearest leaf of the
register tree. Setup repair after the tree went from 159 failing endpoints to
+0.09 ps. Hold repair to the 15 ps margin inserted 6,121 buffers for 4,889
endpoints, nearly all of them scan-in pins of neighbouring flops in a chain
whose clocks come from different leaves. That is 7.4% more cells, and the
largest single addition to the cell count after synthesis.

Global routing
--------------

Global routing finished with no overflow, and repair with its parasitics
ended at -1.6 ps setup (two endpoints) after 6,437 hold buffers in all.

.. image:: pictures/congestion_freeze.png
   :width: 320

.. code-block:: text

   M2: 14.6 tracks an edge, router's derated mean 6.34, busiest edge 9 wires (62%), 0 edges full
   M3: 15.8 tracks an edge, router's derated mean 8.16, busiest edge 12 wires (76%), 0 edges full
   M4: 11.9 tracks an edge, router's derated mean 6.42, busiest edge 9 wires (76%), 0 edges full
   M5: 11.9 tracks an edge, router's derated mean 6.65, busiest edge 9 wires (76%), 0 edges full
   M6: 8.9 tracks an edge, router's derated mean 5.31, busiest edge 5 wires (56%), 0 edges full
   M7: 8.9 tracks an edge, router's derated mean 3.37, busiest edge 6 wires (67%), 0 edges full

The busiest gcells lie in the two logic channels between the macro columns,
where the 128-bit buffer buses meet the lanes, and on M7 beside the reserved
strips. No layer comes near its tracks.

Detailed routing and finishing
------------------------------

Detailed routing took 2 h 36 min on twelve threads (34.6 GB at its peak) and
ended with no violation. The first iterations left many, and the last ten
were metal spacing and end-of-line keep-out on M3, which the router's
stubborn-tile passes cleared:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23954.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 3100.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 2097.      (iteration 2)
   ...
   Viol/Layer          M3
   Metal Spacing        8
   eolKeepOut           2
   [INFO DRT-0199]   Number of violations = 0.

Signal wire is 496,582 um, most of it on M3 (205,983 um) and M2 (93,039 um),
with 20,675 um on M7. The finished block has 83,113 cells (11,457 scan flops,
9,999 repair and 6,437 hold buffers among them, 2,056 clock buffers and 162
clock gates), 6,616 taps and 108,713 fill cells. Cells and macros cover
21,282 um2, 56.0% of the core.

.. image:: pictures/congestion_routed.png
   :width: 320

The routing congestion of the final database, drawn by the flow's final
report, shows the same picture as global routing: the busiest gcells lie in
the two channels where the lanes meet the buffer buses, and none overflows.

The flow's own final report, with its extracted parasitics, gives setup
-8.85 ps (TNS -0.012 ns) and hold -2.19 ps, and an IR drop of 3.30% on VDD
and 3.80% on VSS at 252 mW, which is the flow's default activity and not the
workload. Sign-off's figures follow.

Sign-off
--------

The full ``signoff run signoff/agraffe_g2d.toml`` on this run (both modes at
SS and FF, extracted parasitics, workload power, static IR at SS) passed 26
checks and failed two, slack and clocks. Its figures are in
``runs/signoff.csv``.

.. table:: Sign-off, run ``freeze``

   ===========  =====================================================================
   check        result
   ===========  =====================================================================
   slack        setup func SS -8.852 ps, 3 of 24,022 endpoints (TNS -0.012 ns);
                hold func and shift FF -0.636 ps, 1 endpoint; every other mode and
                corner met
   clocks       clock slew 132.8 ps against 60 ps at TT on 29 of 11,457 pins (both
                modes); skew 55.2 ps against 44.5 ps at 2 of 834 port registers
   power        82.0 mW at SS on the workload (SRAMs 55.7 mW, clock 7.4 mW,
                leakage 2.5 mW)
   ir           0.66% VDD, 0.87% VSS (5.5 mV), fed over the M9 straps
   drc          no marker outside the 16 rules that stock blocks break too
                (75,071 there), on 80 of 396 windows drawn by the command
   lvs          passes (metal and vias traced to the cells' pins; the kit has no
                device deck)
   routing      no router marker, open or short; 496,581 um of signal wire
   gatesim      24 of 24 items on the synthesized and the final netlist
   equiv, rtl   pass; 383 of 35,569 compare points rest on 20,000 random cycles
   mutants      29 of 30 and 19 of 20 caught (the two survivors as before)
   coverage     99.9% of lines, 99.7% of branches
   ===========  =====================================================================

The tool's lines for the two failing classes:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 321 s
           fail setup/func/SS: -0.008852 ns (at least 0), u_lane[0].s_pixel_q[30]$_DFF_P_/QN to u_lane[0].d_product_q[46]$_DFF_P_/D; 3 of 24022 endpoints miss, by 0.01183 ns in all
           fail hold/func/FF: -0.000636 ns (at least 0), u_encode.u_window.g_beat[0].g_word[3].stored[6]$_DFF_P_/QN to u_out_skid.spare_data[102]$_DFF_P_/D; 1 of 23715 endpoints miss, by 0.000636 ns in all
           fail hold/shift/FF: -0.000636 ns (at least 0), u_encode.u_window.g_beat[0].g_word[3].stored[6]$_DFF_P_/QN to u_out_skid.spare_data[102]$_DFF_P_/D; 1 of 23712 endpoints miss, by 0.000636 ns in all
   FAIL  clocks       13 of 16 items passed, 1050 s
           fail port_skew/func/SS/clk: 0.05523 ns (at most 0.04445), u_lane[0].out_pixel[0]$_SDFF_PP1_/CLK at 0.327, mean 0.3822; 2 of 834 port registers over
           fail slew/func/TT: 132.81 ps (at most 60), u_dst_unpack.u_decode.record_valid$_SDFFE_PP0P_/CLK; 29 of 11457 pins over
           fail slew/shift/TT: 132.81 ps (at most 60), u_dst_unpack.u_decode.record_valid$_SDFFE_PP0P_/CLK; 29 of 11457 pins over

Our own checks on the final database (``make checks``) pass: floorplan
targets, SLVT 14.3% (11,872 of 83,113 cells), no signal wire on M7 inside the
strips, slice registers (2,432, worst 0.162 um, ``slice_report.tsv``), scan
shift through all eight chains, the four-state reset check, and the clock
report:

.. table:: Clock arrival, ``scripts/clock_report.tcl`` (late rising edge, no derate)

   ======  ======================  ======  =====================  ========
   corner  clock, group            pins    min / mean / max (ps)  skew (ps)
   ======  ======================  ======  =====================  ========
   SS      clk, port registers     834     334 / 376 / 435        101
   SS      clk, SRAM clock pins    9       268 / 332 / 406        139
   SS      clk, all registers      11,087  311 / 389 / 453        142
   SS      cfg_clk, all registers  370     177 / 201 / 210        33
   FF      clk, all registers      11,087  185 / 234 / 279        94
   FF      clk, SRAM clock pins    9       162 / 201 / 246        84
   ======  ======================  ======  =====================  ========

Failure classes, in the order closure should take them: the setup and hold
misses by an ECO on the routed database (upsizing on the S-to-D path, one
delay cell for the hold); the clock slew behind ICGx1 gates that drive their
registers directly (a larger gate or a buffer in the tree hook); the two early
port registers of lane 0. Not run in this pass: an ECO, and the hand-off views
from ``make views`` were built in a scratch folder only.
