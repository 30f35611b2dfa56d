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
