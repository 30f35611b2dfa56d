Clock tree sized against M5 wire (run ``m5tree``)
=================================================

Run ``closure`` builds its clock tree with the measured clock wire RC of
``flow/rc.tcl`` (35.0 Ohm/um, 0.134 fF/um), where run ``two_lanes`` had the
tree builder size it against M5. Closure's tree came out worse at global
routing: 94.4 ps of skew over the clk registers at SS against 60.5 ps,
38.9 ps of port-register skew against 27.6 ps and 4,999 hold buffers
against 4,491 (run record Closure run on the re-frozen RTL, section Global
routing). This run checks whether the builder's wire model is the cause.

Variant ``m5tree`` starts from closure's placed database (``3_place.odb``
and the files before it, copied from variant ``base``), builds the tree
against M5's wire (19.3 Ohm/um, 0.172 fF/um), sets the measured RC again
before anything is timed, and goes on through global routing. Everything
else is closure's flow. Both stages ran on four threads, where closure had
eight, so variant ``base4`` runs closure's own settings on four threads as
the control. Its ``4_cts.odb`` is closure's bit for bit, and at global
routing it gives every figure of closure's reports and checks again, so the
differences below come from the builder's wire alone.

Set-up
------

``CLOCK_BUILDER_RC=M5`` on the make command line names the layer. The
Makefile then wraps the stage's hooks in two of ``flow/hooks``:
``clock_builder_before.tcl`` sets the layer's clock RC and sources
``flow/cts/before_tree.tcl``, and ``clock_builder_after.tcl`` sources
``flow/rc.tcl`` again, then ``flow/cts/after_tree.tcl``. The setting and
the two hooks enter the CTS stage's hash only when the setting is given, so
the default flow keeps its stamps (cts ``6389f4d5...`` before and after the
change). A variant built this way needs the setting on every make from cts
on, or CTS runs again.

Between the two hooks ORFS's ``cts.tcl`` sets no wire RC. It does estimate
parasitics and write its ``cts final`` metrics after the tree, so those
still use M5's wire. Nothing is repaired there (``SKIP_CTS_REPAIR_TIMING``),
but ``4_cts_final.rpt`` and the stage's metrics of ``m5tree`` cannot be
compared with closure's. The log of ``m5tree`` shows both values:

.. code-block:: text

   [INFO FLW-0947] Clock wire for the tree builder: M5, 19.3 Ohm/um, 0.172 fF/um.
   [INFO FLW-0948] Clock wire for timing: 35.0 Ohm/um, 0.134 fF/um, from rc.tcl.

The tree
--------

The trunk did not change. The clk net gets the same H-tree in both runs
(175 sinks, four levels with segments of 32, 30, 16 and 14 um, path depth 4,
average sink wire 231.48 um), and 180 of the 186 clock nets come out with
the same buffers, depth and sink wire. The six nets of several hundred sinks,
which the builder clusters by the buffers' load limit, changed. Their clusters
got smaller, so there are more of them, and the six nets took 20 more buffers:

.. table:: Clustered clock nets, ``4_1_cts.log`` (clusters, cluster size, average sink wire)

   ====================================  =====  ======================  ======================
   net                                   sinks  ``closure``             ``m5tree``
   ====================================  =====  ======================  ======================
   ``u_src_unpack.u_write.pixel_clk``    512    37, 10, 33.56 um        40, 30, 33.91 um
   ``u_dst_unpack.u_write.pixel_clk``    512    36, 10, 28.19 um        40, 20, 28.21 um
   ``u_encode.block_clk``                528    35, 10, 38.89 um        38, 30, 38.19 um
   ``u_lane[0].lane_clk``                380    28, 10, 62.82 um        32, 10, 56.23 um
   ``u_lane[1].lane_clk``                380    32, 20, 46.64 um        34, 10, 65.02 um
   ``u_src_fetch.t_clk``                 277    18, 10, 29.85 um        20, 10, 30.17 um
   ====================================  =====  ======================  ======================

The builder also balanced its own subtrees against M5's wire, with 47 delay
buffers in place of 51, and our balance after the tree then took different
groups in its three rounds:

.. code-block:: text

   closure  [INFO CTS-0037] Total number of delay buffers: 51
            [INFO FLW-0946] Balance round 0: mean latency 402.1 ps, 26 early groups delayed by one BUFx2_ASAP7_75t_L.
            [INFO FLW-0946] Balance round 1: mean latency 409.1 ps, 28 early groups delayed by one BUFx2_ASAP7_75t_L.
            [INFO FLW-0946] Balance round 2: mean latency 414.7 ps, 48 early groups delayed by one BUFx2_ASAP7_75t_L.
   m5tree   [INFO CTS-0037] Total number of delay buffers: 47
            [INFO FLW-0946] Balance round 0: mean latency 406.9 ps, 26 early groups delayed by one BUFx2_ASAP7_75t_L.
            [INFO FLW-0946] Balance round 1: mean latency 414.3 ps, 34 early groups delayed by one BUFx2_ASAP7_75t_L.
            [INFO FLW-0946] Balance round 2: mean latency 421.3 ps, 42 early groups delayed by one BUFx2_ASAP7_75t_L.

Results
-------

The clock figures come from ``scripts/clock_report.tcl`` and the hold
buffers from ``scripts/hold_buffers.tcl``, run the same way on the
``5_1_grt.odb`` of each variant (``4_cts.odb`` for the repair after the
tree). With no SPEF at global routing the clock report sources
``flow/rc.tcl`` and times with the global-route estimate. Setup and hold
are the flow's ``5_global_route.rpt``.

.. table:: Global routing, ``5_1_grt.odb`` of each variant

   =====================================  ==========================  ==========================  ==========================
   figure                                 ``closure``                 ``base4``                   ``m5tree``
   =====================================  ==========================  ==========================  ==========================
   clk insertion delay, SS, mean (range)  418.4 ps (386.0 to 480.5)   418.4 ps (386.0 to 480.5)   414.2 ps (384.4 to 476.4)
   clk skew, all registers, SS / TT / FF  94.4 / 67.2 / 55.4 ps       94.4 / 67.2 / 55.4 ps       92.0 / 68.1 / 55.1 ps
   SRAM clock pins, SS, mean (range)      324.6 ps (258.2 to 367.7)   324.6 ps (258.2 to 367.7)   339.8 ps (284.1 to 368.3)
   port-register skew, SS / TT / FF       38.9 / 30.4 / 26.0 ps       38.9 / 30.4 / 26.0 ps       43.8 / 33.4 / 27.9 ps
   clock slew, TT, worst                  34.0 ps                     34.0 ps                     33.9 ps
   clock buffers, clk and cfg_clk         1,645 (337.1 um2)           1,645 (337.1 um2)           1,661 (340.8 um2)
   dummy loads                            820 (103.4 um2)             820 (103.4 um2)             836 (105.1 um2)
   hold buffers after the tree            4,628 (1,096 / 23 / 3,509)  4,628 (1,096 / 23 / 3,509)  4,843 (1,246 / 26 / 3,571)
   hold buffers after global routing      4,999 (1,186 / 23 / 3,790)  4,999 (1,186 / 23 / 3,790)  5,028 (1,288 / 26 / 3,714)
   inserted at global routing             371, from -4.4 ps           371, from -4.4 ps           185, from +6.7 ps
   setup WNS / TNS, SS                    +14.0 ps / 0                +14.0 ps / 0                +14.3 ps / 0
   hold WNS, FF                           +15.0 ps                    +15.0 ps                    +15.0 ps
   overflow (usage)                       0 (18.72%)                  0 (18.72%)                  0 (18.76%)
   CTS stage                              10 min 22 s, 8 threads      9 min 23 s, 4 threads       11 min 0 s, 4 threads
   global routing stage                   47 min 58 s, 8 threads      51 min 26 s, 4 threads      29 min 37 s, 4 threads
   =====================================  ==========================  ==========================  ==========================

Hold buffers are given as total (scan-in / RAM input / functional). The
clock buffers are every buffer from the clock ports down to the sinks (the
builder's, its delay buffers, the local, SRAM and balance buffers), and the
dummy loads are the inverters with no output net that the builder adds to
even out its leaves. Neither count is
made by a project script. Peak memory was 1.8 GB for CTS and 2.6 GB for
global routing in every run.

Why it is no better
-------------------

The spread over all registers is set by groups that our balance leaves
alone, since it only delays early groups. The destination side (the slot
gates of ``u_dst_unpack.u_window`` and the main gate of ``u_dst_skid``, 454
to 459 ps mean at SS) and a few small groups at 476 to 480 ps stay late in
both runs, and the earliest registers sit at 384 to 386 ps in both, so the
skew moves by 2.4 ps only. The mean falls by 4.2 ps, though, while the port
register farthest from it (``u_dst_skid.m_data[23]`` on that main gate,
458.0 ps against 457.4 ps) stays put. The port-register skew therefore rises
by 4.9 ps to 43.8 ps, 0.65 ps under its limit of 44.45 ps, where closure
kept 5.5 ps. Closure's own port skew rose by 0.8 ps from global routing to
sign-off.

Inside the tree the groups moved a good deal. Against closure, the clock
gates' mean latencies at SS shifted by -34 to +11 ps (for example the source
decoder's channel gates from 445 to 411 ps and the source placer's gates
from 410 to 420 ps), and the two lanes' spreads changed with their clusters
(lane 1 now spans 398 to 434 ps, against 396 to 425 ps). The hold buffers
followed the latencies rather than going away. A one-off count that follows
each hold buffer of ``5_1_grt.odb`` to the first register or RAM that it
reaches puts 437 fewer on the destination unpacker's data and 146 fewer on
the source fetch, and 185 more on the source unpacker, 101 more on the
source skid buffer, 77 more on the destination skid buffer and 60 more on
the lanes' data. Global routing needed fewer of them (185 for 176 endpoints,
where closure needed 371 for 368), and its repair took 237 s against 1,790 s
in ``base4`` on the same four threads.

So sizing the tree against M5 does not bring back the tree of run
``two_lanes`` on this placement, and the measured RC stays the default. Run
``two_lanes`` also differed in its RTL and placement, and its balance after
the tree was timed with M5's wire, since nothing set the clock RC back at
the time. Either may account for its lower skew, and neither was tried here.

Not run and not checked
-----------------------

* Detailed routing, extraction, the ECO and sign-off of ``m5tree``, so its
  port skew at sign-off is not known.
* ``signoff run --early`` on ``m5tree``'s ``5_1_grt.odb`` passed lock,
  placement, sdc, constrained and exceptions (PARTIAL verdict, 43,785 timed
  endpoints), as the early run on closure's did. The early run uses ideal
  clocks, so it gives no clock figures, and no new early run was made on
  closure's database.
* A balance timed with M5's wire as well, and M5 for the builder together
  with a balance that also delays late groups. Neither was run.
* The count of hold buffers by unit is a one-off script on both databases,
  not a project check, and its classification differs from
  ``scripts/hold_buffers.tcl`` (it looks through logic gates to the first
  register).
