Placement on the designed floorplan (run ``base``)
==================================================

The first run of the full design through placement on the designed
floorplan, with the scan swap, the stitched chains and the lane slice
columns. RTL of commit 578f51e, flow of commit f23722e (``make place``,
four threads).

.. image:: pictures/placed_base.png
   :width: 400

Cell density is grey, the nine macros blue, and the 2,432 scripted lane
slice registers red. Columns A, B and C hold the source even banks, the
source odd banks and the destination pages, page 1 above page 0. The header
RAMs sit at the west edge and at the north end of the east edge.

Results
-------

.. table:: Placed design (``3_place.odb``)

   ==========================  ===========================================
   item                        value
   ==========================  ===========================================
   die                         180.306 x 216.540 um (aspect 1.201)
   core                        178.146 x 214.380 um
   utilization                 53.6% (cells and macros over the core)
   cells                       77,235 (11,439 flops, 5,493 buffers), 6,629 taps
   cell area                   10,977 um2, macros 9,480 um2
   SLVT share                  11.6% of cells (limit 25%)
   slice report                2,432 registers, 0 beyond 2 um, worst 0.027 um
   scan chains                 8, 11,439 flops
   setup WNS / TNS (slow)      -74 ps / -4.4 ns after global placement,
                               -480 ps / -72.8 ns after detailed placement
   ==========================  ===========================================

Diagnosis
---------

Timing was -74 ps after timing-driven global placement and fell to -480 ps
once the slice script had fixed the lane registers in their columns and
placed the rest of the lanes incrementally around them. A run without the
slice columns (``flat4r``) stayed at -85 ps after repair. The worst path now
runs from ``u_lane[2].s_pixel_q`` to ``u_lane[2].d_product_q`` (stage D)::

   129.36  129.36 v u_lane[2].s_pixel_q[26]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    64.48  193.84 v place13438/Y (BUFx10_ASAP7_75t_L)
    72.58  266.42 v place13437/Y (BUFx2_ASAP7_75t_L)
   179.68  446.10 v _088540_/Y (AND2x2_ASAP7_75t_R)
   ...
    39.61 1284.03 ^ u_lane[2].d_product_q[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -479.58   slack (VIOLATED)

Of the failing endpoints nearly all are lane multiply stages: about 230 in
stage V, 150 in D, 130 in M and 100 in H, then 17 in the source unpacker's
header word and 7 in the encoder's width register. Two causes add up. The
incremental placement after the slice script is not timing driven, so the
multiplier cones are spread between columns with long wires, and the
multiply stages are written as chains of conditional shifted adds, which
map to deep ripple adders with a 20-level path in stage D.

The report also shows the ``scan_mode`` net unbuffered, with a slew of up to
1.25 ns at the clock gates' SE pins against the 320 ps limit, because its
case analysis keeps repair from buffering it.

Next
----

* The lane multiplies are rewritten as carry-save trees with one final adder,
  and a stage is added where one multiply still does not fit.
* The slice placement keeps the timing-driven placement of the rest.
* ``scan_mode`` gets its buffer tree.

Sign-off's early run on this database (``signoff run --early``, ideal clocks,
no parasitics) passed every check it makes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 179 s
   PASS  sdc          21 of 21 items passed, 180 s
   figures: timed_endpoints=48383 exceptions=16 excepted_endpoints=1272 max_delays_ns=10.889

The scan shift simulation (``flow/scan/scan_shift.sh``, Icarus, on the
netlist of ``3_place.odb``) shifted a pattern through all eight chains::

   SCAN PASS 1838 edges, chains 1581 1581 1581 1582 1581 1581 1582 370

Not run here: clock tree, routing, and the rest of the sign-off checks.
