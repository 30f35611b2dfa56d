Agraffe-G2D post-route ECO
==========================

The ECO stage takes the finished database of a flow variant and mends its
timing in place, the way sign-off will judge it, without going back through
the flow. It extracts the layout itself, repairs setup at SS and then hold
at FF against that extraction, places only the cells that it added or
resized, routes only the nets that changed, and extracts again to report
the result. ``make eco`` runs it on every call, and it writes its outputs
and says so plainly when it changed nothing.

Running
-------

::

   make eco        # ECO of variant base, written as variant base_eco
   make eco-gds    # its GDS
   make eco ECO_INPUT=build/flow/results/asap7/agraffe_g2d/base_eco/6_final.odb \
       ECO_VARIANT=base_eco2       # a second round, on the first one's output

The script, ``eco.tcl``, writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` of
its own variant. The stock ``do-6_report`` and ``do-gds`` steps then make
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` from them, as the
finish stage does for the main run, whose ``6_1_fill`` step only copies the
routed database. The final report, its IR drop analysis and the GDS merge
are therefore the same for both. ``make signoff`` runs the ECO and its GDS
ahead of the checks. Sign-off (``[files]`` names ``${variant}_eco``),
``make checks`` and ``make views`` all read the ECO's variant.

.. table:: Outputs, in the ECO variant's folders under ``build/flow``

   ===================================================  ===========================================
   file                                                 contents
   ===================================================  ===========================================
   ``results/.../6_1_fill.odb``, ``6_1_fill.sdc``       the repaired database and its constraints
   ``results/.../6_final.*``                            final database, DEF, netlist, SPEF, GDS
   ``reports/.../6_eco.rpt``                            the changes by kind, slack before and after
   ``reports/.../6_eco_drc.rpt``                        the router's violations, when it routed
   ``reports/.../6_eco_antennas.log``                   the antenna check after the ECO
   ``objects/.../eco_before.spef``, ``eco_after.spef``  the stage's own extractions
   ``objects/.../eco_before.odb``                       the input with the platform's cut resistances
   ``logs/.../6_eco.log``                               the whole session
   ===================================================  ===========================================

A round
-------

The kit's rules (``rcx_patterns.rules``) hold a single model, so there is no
extraction for each corner. One SPEF is read for both the slow and the fast
corner, as sign-off does (its SS, TT and FF files are the same). The
database that the stage reads carries the cut resistances that
``flow/rc.tcl`` scales for the parasitic estimate, since ORFS sources that
file whenever it loads a stage. The stage therefore sets the platform's
values (``setRC.tcl``) and extracts a copy written after that. On release
1.0's routed database (run ``rcfix``) its first extraction gave sign-off's
slack, setup +20.64 ps at SS and hold +11.48 ps at FF; with the scaled
values it had read -7.74 ps and +9.02 ps and made ten setup swaps that were
not needed. The flow's SDC is read after the parasitics, with the clock tree
built, so the port budgets count from the routed tree as at sign-off.

The extraction runs in an OpenROAD session of its own (``extract.tcl``), on
that copy of the input database and then on the written one. The extractor reorders the
wires of the database that it works on, and a database written after that
lost some of the router's patches: sign-off's LVS then found 13 wires or
vias of the database missing from the GDS.

The repair then goes in this order:

#. Threshold voltage swaps for setup at SS, then for hold at FF (below).
#. Only if setup is still missed: ``repair_timing -setup`` with upsizing,
   and then with buffers.
#. Only if hold is below its floor: ``repair_timing -hold``, which inserts
   buffers.
#. ``detailed_placement`` with every unchanged cell locked, so only new and
   resized cells move. The slice registers are neither resized nor moved
   (they must stay within 2 um of their slots).
#. The nets whose pins changed, or whose cells moved or took another
   footprint, lose their wires, and ``global_route -end_incremental`` and
   ``detailed_route`` route them again (on ``NUM_CORES`` threads).
#. Fill, ``global_connect``, a second extraction and the report.

The stage fails after writing its database when the router leaves
violations, when the antenna check finds more than before, or when any net
is left without wires.

.. table:: Margins

   =======  ============  =================================================
   check    aim           reason
   =======  ============  =================================================
   setup    +5 ps at SS   nets of moved and new cells are only estimated
                          until they are routed and extracted again
   hold     +15 ps at FF  the flow's ``HOLD_SLACK_MARGIN``; buffers only go
                          in below the hold slack that the block came with
                          (+10.0 ps for ``two_lanes``), or below 15 ps if
                          the block missed hold
   =======  ============  =================================================

Threshold voltage first
-----------------------

Every ASAP7 cell that comes in L, R and SL has the same pins and metal in
all three (the 424 pairs were compared), so swapping its threshold voltage
needs no new wire and leaves the extraction valid. ``repair_timing`` does not
keep that: in this OpenROAD it takes the wires of every net on a cell that
it swaps, even for a change of threshold voltage. The stage therefore makes
these swaps in its own loop. For each endpoint below its aim, it tries every
combinational cell on the worst path into it, faster for setup and slower
for hold, keeps the one swap that helps that endpoint most, and repeats
until the endpoint meets its aim or no swap helps. A swap for setup must not
take hold below its floor, and a swap for hold must not take setup below
5 ps.

The reason for all this is routing time. On a routed block the detailed
router works through every tile of the die, whatever changed, and each of
its first passes costs about what it costs in the first route. With 380 hold
buffers on ``two_lanes`` it needed 20 minutes for pin access and then 10 to
12 minutes for each tenth of its first pass on four threads, at 14 to 21 GB,
where the first route took 2 h 46 min on ten threads. Taking the guides away
from the nets that were to stay kept their wires as they were, but did not
make the pass any faster. New wires are worth that only to fix what
sign-off would fail, which is why hold buffers stop at the hold slack that
the block came with. On ``two_lanes``, raising hold at FF to 15 ps
everywhere would have taken those 380 buffers, for the 368 endpoints
between +10.0 and +15 ps.

Routing again
-------------

A net is routed again when its pins changed, or when one of its cells moved
or took another footprint, and also when it lost its wires in repair. The
router can stop with DRT-1231 (a pin without an access point) on a net that
was not touched; the stage then removes that net's wires too and routes
again, three times at most.

Example
-------

The first round on run ``two_lanes`` printed::

   ECO: setup: 5 threshold voltage swaps, setup at slow now 8.16 ps
   ECO: hold: 13 threshold voltage swaps, hold at fast now 10.03 ps
   ECO: cells resized: 18 (0 to another footprint, 18 to another threshold voltage only)
   ECO: buffers inserted: 0
   ECO: cells removed: 0
   ECO: cells moved: 0, the farthest by 0.000 um
   ECO: nets rerouted: 0 (0 of them after DRT-1231)
   ECO: detailed routing violations: 0
   ECO: antenna violations: 0 before, 0 after
   ECO: slack (ps)       before      after
   ECO: setup slow       -14.43       8.16
   ECO: hold slow         30.30      30.30
   ECO: setup fast       215.07     215.07
   ECO: hold fast         10.03      10.03
