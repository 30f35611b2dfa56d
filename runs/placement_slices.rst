Placement with timing-driven placement around the slice columns (run ``fp``)
============================================================================

Run ``base`` lost about 400 ps when the slice script fixed the lane
registers and placed the rest of the lanes incrementally, without timing
(``placement_base.rst``), and its clock tree stage stopped on upsized slice
flops overlapping the next column (``cts_base.rst``). This run takes the RTL
of commit 6a18b49 (rounding folded into the lane products) with two changes
to the slice script:

* after the slice registers are fixed, the whole global placement runs again
  around them, timing driven (about 5 minutes more);
* every slot reserves room for the largest scan flop (``SDFHx4``, 1.674 um),
  so the columns stand at a 1.728 um pitch and repair can upsize a slice flop
  without an overlap.

.. image:: pictures/placed_fp.png
   :width: 400

The logic now gathers in the two channels around the slice columns (red).

.. table:: Before and after, slow corner, flow reports

   ==============================  ===================  ====================
   point                           ``base``             ``fp``
   ==============================  ===================  ====================
   after global placement          -74 ps               -35 ps / -0.42 ns
   after placement repair          -484 ps / -73.4 ns   -43 ps / -0.37 ns
   after detailed placement        -480 ps / -72.8 ns   -50 ps / -0.45 ns
   after the tree, setup repair    -79 ps, 465 paths    +0.14 ps, 0 paths
   after the tree, hold repair     -114 ps              -35 ps (scan SI pins)
   CTS stage                       DPL-0033             completed
   ==============================  ===================  ====================

.. table:: Placed design (``3_place.odb``)

   ===================  ===========================================
   item                 value
   ===================  ===========================================
   die                  179.658 x 215.730 um (aspect 1.201)
   core                 177.498 x 213.570 um
   utilization          53.2%
   cells                74,770 (11,439 flops, 4,730 buffers), 6,613 taps
   SLVT share           15.7% of cells
   slice report         2,432 registers within 2 um after global and
                        detailed placement and after the tree (worst
                        0.027 um)
   M7 reservation       936 of 2,807 tracks (33.3%), three strips of
                        19.968 um against a ninth of the die, 19.962 um
   IR drop estimate     1.35% VDD, 1.67% VSS (``analyze_power_grid`` at
                        135 mW, 20% input activity; not sign-off's figure)
   ===================  ===========================================

Placed setup timing is 50 ps short at the slow corner, 5.6% of the period,
and the tree's repair closes setup. The hold misses left are on scan-in pins
between chained flops, which the location-ordered chains reach with short
wires and few delay cells.

Not run: routing, and every sign-off check after placement.
