Clock trunk to sign-off (run ``trunk``)
=======================================

Run ``trunk`` builds the clock structure that the diagnosis of release 1.0's
tree led to (run record Clock tree of release 1.0) and takes it from
synthesis to sign-off. It is ``make signoff`` on a clean checkout of commit
3ea2900 with an empty build folder and the locked limits beside it, followed
by ``make views``, ``make clock-power`` and sign-off runs with ``--record``
and ``--release`` on the same build. Every flow stage ran at its pinned
thread count. The RTL, the testbench, the cases, the outline and the limits
are those of release 1.0. Synthesis and placement came out byte for byte
as release 1.0's (``1_synth.odb`` and ``3_place.odb``), so every difference
below starts at the clock tree.

The structure
-------------

The diagnosis found two thirds of the 372 ps mean latency in the trunk,
whose four buffered levels and 51 delay buffers reached the clock gates
between 182 and 399 ps. The builder pads branches by its own estimate of the
subtree below them, and our balance after the tree could only delay groups.
The CTS hooks (``flow/cts/before_tree.tcl``, ``after_tree.tcl``) now do this:

* A clock gate with more than 96 registers is copied, each copy driving at
  most 96 of the registers next to it, cut by location (51 copies of 34
  gates). The builder then gives every gated net a root buffer and one
  level of leaves, where the large gates had a third level.
* Every gate and copy sits at the centroid of its registers.
* The trunk of ``clk`` is our own H-tree of two buffered levels: a BUFx24 at
  the core's centre, a BUFx16f at the centre of each quarter and one BUFx16f
  for every 24 heads in each sixteenth, which drives them directly. All
  copies of one gate hang on one branch (design review, R21).
* The builder gets only the nets below the gates and local buffers and the
  whole ``cfg_clk`` tree (``-clk_nets``), without dummy loads.
* The balance after the tree delays the earliest groups, as before.
* The SRAM clock pins hang on the nearest trunk branch through a BUFx8.
* Hold is repaired to 5 ps after the tree and to the flow's 15 ps after
  global routing.

.. code-block:: text

   [INFO FLW-0950] 51 clock gate copies, 215 gates at the centroid of their registers.
   [INFO FLW-0953] clk trunk: 225 heads on 18 branch buffers.
   [INFO FLW-0954] The builder gets 241 clock nets below the heads and cfg_clk.
   [INFO FLW-0946] Balance round 0: mean latency 374.9 ps, 79 early groups delayed by one BUFx2_ASAP7_75t_L.
   [INFO RSZ-0032] Inserted 1762 hold buffers.

Global routing
--------------

The targets are set on the final database, and the global-route estimate
reads the clock later than extraction does. The global-route figure of each
target is release 1.0's ratio between its two stages applied to the target:
mean latency 300 ps at sign-off is 337 ps at global routing (418.4 against
372.3 ps), skew 60 ps is 62 ps (94.4 against 91.4 ps), port skew 35 ps is
34 ps (38.9 against 39.7 ps), and the hold buffers, which the ECO barely
changes, keep their 4,000. Three structures were taken to global routing on
release 1.0's placed database before detailed routing started. They are
judged by ``scripts/clock_report.tcl`` and ``scripts/hold_buffers.tcl`` on
``5_1_grt.odb``, with the flow's estimate, against release 1.0's figures at
the same stage (run record Clock tree sized against M5 wire).

.. table:: Global routing, SS unless stated

   ===============================  =========  ===========  ===========  ===========
   figure                           release    attempt 1    attempt 2    attempt 3
                                    1.0                                  (``trunk``)
   ===============================  =========  ===========  ===========  ===========
   clk mean latency                 418.4 ps   335.7 ps     332.5 ps     333.6 ps
   clk skew, all registers          94.4 ps    56.1 ps      43.2 ps      44.0 ps
   port-register skew               38.9 ps    28.3 ps      21.0 ps      20.3 ps
   clock slew, TT, worst register   34.0 ps    -            40.5 ps      39.3 ps
   clock buffers and dummy loads    2,465      1,666        1,698        1,698
   their area                       440.5 um2  346.4 um2    349.4 um2    349.4 um2
   clock gates and copies           164        215          215          215
   hold buffers                     4,999      4,029        4,294        3,588
   setup WNS at SS                  +14.0 ps   0, +14.2     0, +15.7     0, +14.5
   overflow                         0          0            0            0
   ===============================  =========  ===========  ===========  ===========

Attempt 1 had the copies of a gate on different branches and up to 39 gates
on one branch. The review of the structure found hold between copies of one
lane gate short by 7.8 ps before repair, with 11.8 ps of reconvergence
credit left where one gate had kept 33.2 ps, and 88 ps of slew at SS on the
crowded branch (design review, R21 and R24). Attempt 2 put all copies of a
gate on one branch and gave a sixteenth a branch for each 24 heads. Skew
fell to 43 ps, but the hold buffers rose to 4,294. ``make hold-pairs`` on
its global-route database (with the estimate in place of a SPEF) showed why:
2,865 of them served endpoints with 25 to 40 ps of hold at global routing,
1,527 of those on input ports, where the repair after the tree had worked to
15 ps on the placement estimate. Attempt 3 repairs hold to 5 ps after the
tree and to 15 ps after global routing, which takes 2,192 fewer buffers at
the tree and 1,826 at global routing instead of 341. An input-port path
now takes 4.3 hold buffers on average, against 5.1 in attempt 2. The
estimate after the tree still reads some port paths well short of what
global routing reads. ``src_tdata[72]`` into the source skid buffer lacks
42 ps of hold without its buffers at global routing, but took six buffers
(79 ps) after the tree and keeps 37 ps. In all, 1,218 of the 3,588 buffers
serve endpoints with more than 25 ps of hold at global routing.

.. table:: Hold buffers at global routing by class (``make hold-pairs`` with the estimate)

   ==============  =========  =========  =========
   class           attempt 1  attempt 2  attempt 3
   ==============  =========  =========  =========
   same leaf       323        341        101
   same group      350        344        285
   between groups  2,225      1,902      1,781
   from a port     1,131      1,707      1,421
   total           4,029      4,294      3,588
   ==============  =========  =========  =========

Attempt 3 met every global-route figure, so it went on to detailed routing
as run ``trunk``, whose ``4_cts.odb`` and ``5_1_grt.odb`` are attempt 3's
byte for byte.

Sign-off
--------

``make signoff`` ran from 21:37 to 23:29 UTC (1 h 52 min, against 2 h
45 min for release 1.0's build on this machine). Detailed routing took
59 min 51 s and went from 18,463 violations after the first pass to none
(release 1.0: 1 h 22 min). The ECO found setup at +16.66 ps and hold at
+5.06 ps, and three threshold-voltage swaps took hold to +7.85 ps without
new wires:

.. code-block:: text

   ECO: slack (ps)       before      after
   ECO: setup slow        16.66      16.66
   ECO: hold fast          5.06       7.85
   ECO:   resized input199: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R

Sign-off then passed every check but ``record``, whose table still held
release 1.0's figures (``excepted_endpoints`` 1,274 against 1,268; the
cloned gates of ``u_cmd_cdc`` add endpoints to the crossings' exceptions).
Run again with ``--record`` on the same build it read **SIGNOFF PASS
agraffe_g2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record**, and ``runs/signoff.csv`` carries its figures since commit
c8e1119. ``signoff run --release`` on the build, started before the record
was renewed, failed on ``record`` alone. ``make checks``, ``make views``
(every view checked, every negative run failing as written) and ``make
clock-power`` passed.

.. table:: Final database after the ECO, release 1.0 (run ``release``) against run ``trunk``

   ======================================  ==========================  ==========================  ===========
   figure                                  release 1.0                 run ``trunk``               target
   ======================================  ==========================  ==========================  ===========
   clk mean latency, SS / TT / FF          372.3 / 276.0 / 221.1 ps    299.5 / 229.8 / 190.9 ps    300 ps, met
   clk skew, all registers, SS             91.4 ps                     41.5 ps                     60 ps, met
   port-register skew, SS (limit 44.45)    39.7 ps                     19.0 ps                     35 ps, met
   SRAM clock pins, SS, mean (lead)        281.2 ps (91.1 ps)          238.1 ps (61.4 ps)
   clock slew, TT, worst register          32.5 ps                     33.4 ps
   clock buffers and dummy loads           2,465, 440.5 um2            1,698, 349.4 um2            440 um2, met
   clock gates and copies                  164, 43.0 um2               215, 56.4 um2
   clock power at the workload             5.054 mW                    4.379 mW                    5.05 mW, met
   hold buffers (scan-in / RAM / other)    4,999 (1,186 / 23 / 3,790)  3,588 (742 / 0 / 2,846)     4,000, met
   all repair buffers                      8,600                       7,188
   power, total                            72.35 mW                    71.61 mW                    not above
   macros / clock / registers / logic      55.54 / 5.05 / 5.22 / 6.54  55.56 / 4.38 / 5.21 / 6.46
   leakage                                 2.040 mW                    2.002 mW                    not above
   cells / cell area                       63,919 / 9,191.3 um2        61,791 / 9,009.8 um2        not above
   wire / vias                             391,407 um / 627,656        389,133 um / 622,356
   setup, SS (func / shift)                +20.64 ps / +5.31 ns        +16.66 ps / +5.31 ns
   hold, FF                                +11.48 ps                   +7.93 ps
   SLVT share                              9.1%                        8.9%                        25%
   slice registers, worst                  0.027 um                    0.000 um                    2 um
   IR drop / stock DRC markers             0.70% / 66,219              0.70% / 66,166
   CTS / global route / detailed route     3:55 / 23:33 / 1:22:21      3:03 / 9:50 / 59:51
   ======================================  ==========================  ==========================  ===========

Latency, skew, port skew and power are sign-off's. The clock cells, their
area and power by kind come from ``make clock-power`` (the clock report on
sign-off's parasitics and power table), and the hold buffers from ``make
checks``. Release 1.0's clock cells are the 1,645 buffers and 820 dummy
loads of run record Clock tree sized against M5 wire, and its stage times
are those of its own build on this machine.

.. table:: Clock cells by kind, run ``trunk`` (power at the workload, SS, mW)

   ===============  =====  ========  ========  =========  =======  =====
   kind             cells  area um2  internal  switching  leakage  total
   ===============  =====  ========  ========  =========  =======  =====
   trunk buffers    23     7.5       0.174     0.276      0.001    0.451
   tree buffers     1,436  322.9     1.977     1.124      0.089    3.190
   balance buffers  205    14.9      0.201     0.162      0.001    0.364
   local buffers    25     2.6       0.045     0.011      0.000    0.057
   SRAM buffers     9      1.6       0.031     0.101      0.000    0.133
   clock gates      215    56.4      0.149     0.030      0.006    0.184
   total            1,913  405.8     2.577     1.704      0.097    4.379
   ===============  =====  ========  ========  =========  =======  =====

Along the tree the mean latency at SS is now 200.3 ps of trunk, 16.8 ps of
balance buffers, 21.2 ps of gate and 61.1 ps of subtree, against 250.5,
22.1, 21.0 and 78.7 ps in release 1.0.

.. table:: Hold buffers by class at FF, ``make hold-pairs``

   ==============  ===========  ===========
   class           release 1.0  ``trunk``
   ==============  ===========  ===========
   same leaf       435          101
   same group      442          285
   between groups  2,427        1,781
   from a port     1,695        1,421
   total           4,999        3,588
   ==============  ===========  ===========

By the estimate of ``make hold-pairs``, skew alone now explains 143 of the
hold buffers, against 514 in release 1.0. The 23 RAM-input buffers of
release 1.0 are gone: the SRAMs are clocked from the trunk, 61 ps ahead of
their registers at SS. The scan-in buffers fell from 1,186 to 742, of which
619 sit between flops on different leaves and 334 between different gates.

The clock cells by latency at SS, release 1.0 (left) and run ``trunk``
(right), on one scale from 0 ps (blue) to 400 ps (red), drawn by
``scripts/clock_picture.py`` from the clock reports' maps. The registers
are grey, the SRAMs light blue; the early cluster at the top is
``cfg_clk``:

.. image:: pictures/clock_release.png
   :width: 300

.. image:: pictures/clock_trunk.png
   :width: 300

The routed block after the ECO, drawn by the flow's final report and
scaled to 480 pixels:

.. image:: pictures/routed_trunk.png
   :width: 300

What went worse, and what was not checked
-----------------------------------------

* Hold at FF ends at +7.93 ps, 3.55 ps below release 1.0's +11.48 ps, with
  one endpoint under 8 ps, 22 under 11.5 ps and 390 under the flow's
  15 ps margin (flow SPEF, FF). Repair worked to 15 ps on the global-route
  estimate, which extraction reads up to 10 ps lower, and the ECO puts no
  buffer in above the slack that the block came with. The worst path runs
  from ``scan_in[5]``, and the port reports give 7.6 ps of hold on
  ``scan_in`` and 14.3 ps on the register port, against 15.6 and 21.9 ps.
* Setup at SS ends at +16.66 ps, 4 ps below release 1.0, still above the
  14 ps that repair keeps for the estimate.
* The stream inputs keep 52.3 ps of setup at SS against 62.8 ps.
* The mean latency meets its target by 0.5 ps. The margin rests on the
  extraction, since the global-route estimate read 333.6 ps.
* The hold-buffer estimate of skew uses midway latencies and leaves out the
  on-chip variation of the parted clock paths.
* Timing through the SRAMs rests on their typical-only views, as before.

Release 1.1
-----------

Release 1.1 is commit c8e1119, which holds run ``trunk``'s flow with the
integration notes, the design review and the sign-off record brought to its
tree. ``make signoff`` ran on a clean checkout of that commit with an empty
build folder and the locked limits beside it (2026-12-21 23:49 to 2026-12-22
01:39 UTC, 1 h 50 min, eleven cores for the checks and sign-off, each flow
stage at its pinned thread count). Every stage database from ``1_synth.odb``
to the ECO's ``6_final.odb``, with its netlist and DEF, was run ``trunk``'s
byte for byte, and the detailed router went through the same rounds (18,463
violations to none). Sign-off read **SIGNOFF PASS agraffe_g2d: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults**, with every
figure of run ``trunk``'s sign-off but the RTL simulation's run time, and
``record`` found every main figure within 2% of ``runs/signoff.csv``. On the
same build, ``signoff run --release`` (01:40 to 01:52 UTC) passed every
release bar with ``release`` true, and ``make views`` and ``make
clock-power`` passed (01:40 to 01:47 UTC), with run ``trunk``'s port reports
and clock cells.
