Clock tree on run ``base``
==========================

The placed database of run ``base`` was taken through the clock tree stage
(``make cts``: ``clock_tree_synthesis``, then our hook, which sources the SDC
again with the tree built and repairs setup and hold). The stage ran for 44
minutes on four threads and stopped in its last detailed placement.

Repair after the tree
---------------------

Setup repair brought the slow corner from -157 ps to -79 ps, with 465
endpoints still failing, all in the lane stages. Hold repair (to a 15 ps
margin) left -114 ps on scan-in pins of the source fetch::

       iter | ... |    WNS   |    TNS     |  viol | worst endpoint
      final | ... |  -79.222 |  -21942.8  |   465 | u_lane\[2\].d_product_q\[63\]$_DFF_P_/D
      final | ... | -114.086 | -40980.035 |       | u_src_fetch.c_right_index_q[3]$_DFF_P_/SI

Failure
-------

::

   [WARNING DPL-0005] Overlap check failed (28).
    u_src_fetch.lane_dst\[120\]$_DFF_P_ (SDFHx4_ASAP7_75t_L) overlaps u_lane\[3\].s_pixel_q\[24\]$_DFF_P_ (SDFHx4_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

The slice registers are placed FIXED in their columns. Repair upsized 28 of
them (to ``SDFHx3`` and ``SDFHx4``), and a wider fixed cell then overlaps its
neighbour in the next column, which the detailed placer may not move. The
slice script must either leave a column pitch that holds the largest flop
that repair may choose, or keep the slice registers' sizes, or let repair
move them and snap them back afterwards. The scan hold misses come from
chains that are stitched by location and meet hold only with delay buffers,
which the hold repair did not finish on the SI pins.

Not run: routing and everything after it.
