Release 1.3 spin: spare cells and revision bits (run ``spin``)
==============================================================

Release 1.3 is the block's next base-layer spin. ECO 1 (STATUS.LAST_REJECT
and ID 0x47324402) is now part of the RTL and the testbench, and the block
is built again from synthesis with spare cell groups and an ID revision
that can be changed in metal (Agraffe-G2D specification, sections Spare
cells and Revision bits). Function and ID are those of release 1.2. The
outline, pins, macro places and orientations and the three M7 strips are
release 1.2's, and the floorplan, clock structure and repair scripts are the
same apart from the changes below.

What changed in the flow
------------------------

The RTL change of the spin is ``g2d_revision``: eight pairs of a TIEHI and a
TIELO with the keep attribute, whose outputs give ID bits 7:0. Synthesis
kept all 16 cells, and ``flow/hooks/synth.tcl`` sets them dont_touch before
the floorplan step's tie repair, which would otherwise have replaced them by
one tie per load::

   [INFO FLW-0902] Swapped 10291 flops for scan flops.
   [INFO FLW-0904] Revision ties: 16 cells set dont_touch.

The floorplan script derives the column widths from the netlist as before,
but holds the three macro columns at their published places::

   Floorplan: column A at   20.243 um, derived from the netlist   20.193 um
   Floorplan: column B at   86.962 um, derived from the netlist   87.022 um
   Floorplan: column C at  128.800 um, derived from the netlist  128.888 um

Without the hold, column C would have moved by 88 nm, more than one M7
track (64 nm), and with it the strip over it.

``flow/place/spares.tcl`` runs after global placement, between the slice
placement and the scan stitch. It places the revision pairs in one row next
to the ID read mux and the spare groups on the plan's grid::

   [INFO FLW-0944] Revision ties: 16 cells at (58.320, 193.590), next to 8 read-mux loads
   [INFO FLW-0949] Spare cells: 77 groups (regs 10, seq 12, core 55) of 17 cells, 175.1 um2, worst sampled distance 18.0 um

(The build of the commit that lands this record numbers these two messages
FLW-0964 and FLW-0969, since FLW-0944 and FLW-0949 were taken by the clock
scripts. The placement is the same.)

Four faults showed on the way, each fixed at its cause before the build
that this record reports:

* The hook's procedures could not see the script's variables (``can't read
  "segments"``), because ORFS sources a hook inside a procedure. The script
  now keeps its state in a namespace of its own.
* Global placement stopped on 2,072 supply pins on no net (FLW-0935): the
  spare gates, the ties and the 16 revision cells. ``global_connect`` skips
  dont_touch cells, and the grid's rules only know the masters that the
  block used when they were made. The script now lifts dont_touch for the
  connection and adds rules for the spare cells. The revision pairs had gone
  without supplies since the floorplan step for the same reason.
* Detailed placement stopped on three overlaps (DPL-0033), because repair
  had sized three spare flops up to ``SDFHx2`` (one site wider) for their
  scan-out nets while they were held in place. The flops are now left
  movable, and the spare report accepts another drive strength of a listed
  cell in the same threshold.
* The review of the plan (design review, P1 to P10) found that the register
  file would have had only 4 spare flops on ``cfg_clk``, that RVT spares
  cost a lane fix about 45 ps, and that the cell names did not follow the
  spare report's convention. The extents of the register file and the
  sequencer are now grown by 8 um, the spares are LVT, and the names follow
  the report.

Timing ECO
----------

The routed block came to the timing ECO with +29.2 ps of setup at SS and
-0.31 ps of hold at FF (the ECO's own extraction). Release 1.2's block had
come with +5.06 ps. Twelve threshold voltage swaps, all on input port
buffers, took hold to +3.24 ps. The ECO then inserted 366 hold buffers to
reach the flow's margin of 15 ps, and detailed routing of the changed nets
stopped three times on a pin without access point, each time on another
flop (the last two)::

   [ERROR DRT-1231] Pin u_dst_unpack.u_write.held_pixels\[220\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_cmd_cdc.clk_cmd_data\[6\]$_DFF_P_/D does not have access point

Each attempt removes the named net's wires and starts over, and the three
took about 100 minutes with 2,079, 3,905 and 5,730 violations after their
first iteration. The ECO now inserts buffers only below zero when the block
comes in with negative hold (``flow/eco/eco.tcl``, section Margins), and the
swaps alone wrote the final database with no wire changed::

   ECO: hold: 12 threshold voltage swaps, hold at fast now 3.24 ps
   ECO: buffers inserted: 0
   ECO: nets rerouted: 0 (0 of them after DRT-1231)
   ECO: hold fast          -0.31       3.24

Sign-off reads +3.08 ps at FF in both modes, above the limit and under the
spin's own bound of +5 ps. The run was made with a copy of the ECO script
whose floor was set to zero, which for this block does what the committed
rule does. We did not try routing the buffers with the other nets' wires
held (``eco/route_nets.tcl``), which kept ECO 1 clear of this fault.

Sign-off
--------

``signoff run signoff/agraffe_g2d.toml -j 12 --record`` on the development
database read SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels
and faults not applicable, record written), and renewed ``runs/signoff.csv``.
The spare report, the revision check and ``make checks`` passed on the same
database. Figures against release 1.2 (``scripts/compare_reports.py`` on
the two sign-off reports):

.. table:: Release 1.2 (run eco1) and release 1.3 (run spin)

   =============================  ===========  ===========
   figure                         release 1.2  release 1.3
   =============================  ===========  ===========
   setup slack, func at SS (ps)   +16.66       +29.20
   setup slack, shift at SS (ns)  +5.310       +5.263
   hold slack at FF (ps)          +8.13        +3.08
   hold slack at SS (ps)          +24.10       +27.44
   timed endpoints                43,895       44,203
   excepted endpoints             1,278        1,278
   registers                      10,291       10,291
   synthesized cells              56,219       56,516
   placed cells                   61,809       63,375
   cell area (um2)                9,012.0      9,223.7
   utilisation (%)                56.10        56.74
   signal wire (um)               389,431      395,686
   vias                           622,905      633,481
   router checker markers         0            0
   DRC deck violations            0            0
   DRC stock markers              66,216       67,012
   power at the workload (mW)     71.611       72.774
   leakage (mW)                   2.002        2.025
   clock power (mW)               4.379        5.354
   static IR drop (%)             0.705        0.706
   mean clk latency at SS (ps)    299.5        297.1
   clk skew at SS (ps)            41.5         42.4
   port-register skew (ps)        19.0         17.0
   clock slew (ps)                33.4         33.3
   =============================  ===========  ===========

Setup gained 12.5 ps on release 1.2, because the block was placed and
routed again from a placement that the spare groups barely touch. Clock
power rose by 0.98 mW. The spare flops are free-running sinks, and the clock
scripts give free-running sinks local buffers of up to 12 within 20 um, so
the tree got 63 local buffers on ``clk`` where release 1.2 had 23, and 5 on
``cfg_clk`` where it had 2, and the balance step delayed 234 early groups
by a buffer against 205::

   [INFO FLW-0945] 63 local buffers for the free-running registers of clk.
   [INFO FLW-0945] 5 local buffers for the free-running registers of cfg_clk.
   [INFO FLW-0946] Balance round 2: mean latency 382.5 ps, 51 early groups delayed by one BUFx2_ASAP7_75t_L.

Spares by kind and region
-------------------------

From the spare report on the database before the timing ECO, which only
swapped port buffers (``build/checks/base/spares.tsv``). Leakage is the
libraries' state-independent figure at TT.

.. table:: Spare cells of run spin

   =========  ====  ===  ====  =====  ==========  =============
   kind       regs  seq  core  all    area (um2)  leakage (nW)
   =========  ====  ===  ====  =====  ==========  =============
   flop       20    24   110   154    56.16       396.7
   other      150   180  825   1,155  119.00       1,172.9
   all        170   204  935   1,309  175.16       1,569.6
   =========  ====  ===  ====  =====  ==========  =============

Two spare flops were sized up by repair to ``SDFHx2_ASAP7_75t_R`` for their
scan-out nets, and detailed placement moved them to free sites. The 154
spare flops lengthen the chains to 1,436 or 1,437 flops (chains 0 to 6) and
392 (chain 7), and the scan shift simulation passed through all of them::

   SCAN PASS 1693 edges, chains 1436 1436 1436 1436 1436 1436 1437 392

Bounds of the spin
------------------

.. table:: The spin's own bounds against release 1.2

   ==========================================  ==================  ======
   bound                                       run spin            state
   ==========================================  ==================  ======
   setup at SS at least +10 ps                 +29.2 ps            met
   hold at FF at least +5 ps, func and shift   +3.1 ps             missed
   mean clk latency at most 300 ps at SS       297.1 ps            met
   clk skew at most 60 ps                      42.4 ps             met
   port-register skew at most 35 ps            17.0 ps             met
   at most 4,000 hold buffers                  3,706               met
   power within 2% of 71.61 mW                 72.77 mW (+1.6%)    met
   ==========================================  ==================  ======

Hold had one attempt with buffers (stopped by DRT-1231) and one with swaps
alone. A third, routing the buffers with every other wire held, was not
made.

What failed or went unchecked
-----------------------------

* The development build was made in steps, and ``make eco`` restarted
  global placement once, because ``flow/place/spares.tcl`` had been edited
  (message numbers only) while the build ran. That run was stopped, and the
  timing ECO was run on the routed database by hand with the same
  arguments. The release build (run record Releases, Release 1.3) later
  wrote the same final database byte for byte with the committed ECO rule,
  so the figures here are release 1.3's.
* The release build started at af4ed69 and went on at 108f3b2 from
  detailed routing in the same folder, so it is not one uninterrupted run
  of one commit.
* The spare flops' clock cost was estimated in the design review before the
  run (P5) and measured after it, but hanging the flops on existing leaves
  after the tree was not tried.
* ``make views`` on the development database passed every view check and
  every bad input failed (abstract, pins, constraints, timing models, and
  the comparison with release 1.2's pins and M7 strips, with a moved pin
  and a moved strip that fail). It ran in two parts, ``views`` and then
  ``views-change``, each with ``-o`` on the ECO's database, because make
  would otherwise have rebuilt the flow from placement after the change of
  ``flow/eco/eco.tcl`` (one such start was stopped at global routing). The
  port report reads -5.0 ps of hold at the scan inputs at FF, against
  sign-off's worst of +3.1 ps on the block, and this difference was not
  traced.
