Agraffe-G2D integration
=======================

Agraffe-G2D is delivered as one flat ASAP7 hard macro, ``agraffe_g2d``, with
nine SRAM macros inside. This document is for the owner of the top level. It
says what the hand-off views are, how they are made, and what the top level
must provide around the block. The ports and registers are given in the
interface document (Agraffe-G2D interface), and the layout of the block in
the floorplan document (Agraffe-G2D floorplan).

The figures are those of release 1.3 (commit fa51092), from run ``spin``:
its sign-off, ``make checks`` and ``make spares`` on the final database,
which the release build gave again byte for byte, and ``make views`` on the
release build (run record Releases). Each table names its source. Where a top level closed
against release 1.2 must change, release 1.2's figure stands beside the new
one, from its sign-off and ``make views`` on run ``eco1`` (commit 010a354),
and section Changes from release 1.2 lists what moved.

Views
-----

``make views`` writes the views into ``build/views`` from the final database
of the flow (``6_final.odb`` and ``6_final.gds`` of variant ``base_eco``,
named in the Makefile's ``VIEW_DATABASE`` and ``VIEW_GDS``). Each view is
written in an OpenROAD session of its own by the scripts in ``flow/views``
and is kept only when its check passes. The logs of every step and check go
to ``build/views/logs``. The views are build products and are not kept in
the repository, so they must be made again from the database that is
handed off.

.. table:: Views

   =========================  ==============  ====================  ==============================================
   file                       contents        corner and mode       made by
   =========================  ==============  ====================  ==============================================
   ``agraffe_g2d.gds``        layout          all                   a copy of the flow's final GDS
   ``agraffe_g2d.lef``        abstract        all                   ``write_abstract_lef``, with the obstructions
                                                                    of the routing layers rebuilt
   ``agraffe_g2d.v``          netlist         all                   ``write_verilog``, without taps, fill and
                                                                    decaps
   ``agraffe_g2d_ss.spef``    parasitics      SS                    ``extract_parasitics`` with the kit's rules
   ``agraffe_g2d_ff.spef``    parasitics      FF                    a copy of ``agraffe_g2d_ss.spef``
   ``agraffe_g2d_ss.lib``     timing model    SS (0.63 V, 100 C),   ``write_timing_model`` with only the SS
                                              func                  libraries loaded, output tables corrected
   ``agraffe_g2d_ff.lib``     timing model    FF (0.77 V, 0 C),     the same with only the FF libraries
                                              func
   ``agraffe_g2d_func.sdc``   constraints     func                  ``write_sdc`` of the functional constraints
   ``agraffe_g2d_shift.sdc``  constraints     shift                 ``write_sdc`` of the shift constraints
   ``port_timing_ss.tsv``     port report     SS, func              ``flow/views/port_report.tcl``
   ``port_timing_ff.tsv``     port report     FF, func              the same at FF
   =========================  ==============  ====================  ==============================================

The flow's parasitic estimate scales the resistance of each cut layer
(``flow/rc.tcl``), and the database keeps the scaled values, which the
extractor would read too. ``flow/views/parasitics.tcl`` therefore sets the
platform's cut resistances again before it extracts, so that the SPEF view
gives each net the resistance of sign-off's own extraction.

The kit's extraction rules hold a single model, so there is no slow or fast
interconnect corner, and the two SPEF files come from one extraction and are
the same. ``flow/views/parasitics.tcl`` stops if the rules ever hold more
than one model, because each corner would then need an extraction of its
own.

Each timing model is written in a session that loads the libraries of its
corner alone and reads the SPEF of that corner, since with several corners
loaded the fast model would get the slow arcs and hide hold misses at the
top level. It uses the functional constraints without their driving cells,
because the model would otherwise count the driver of the clock port into
every arc. Inputs have setup and hold arcs to the clock pins, outputs one
clock-to-output arc each, and each clock pin has its insertion delay as
clock tree path arcs. The following points matter at the top level.

* The arcs carry no on-chip variation. ``write_timing_model`` leaves the
  block's derates out (5% on cells and nets, 10% on the SRAMs), so the top
  level must derate the block's arcs as it derates its own cells, the setup
  and hold arcs of the inputs included.
* The clock-to-output arc is the latest arrival at the pin. An output can
  change up to 25.9 ps earlier at SS and 15.2 ps earlier at FF (timing
  model check of ``make views``), which the hold checks on paths from the
  block's outputs must allow for. Table Port timing gives the hold margins
  of the outputs themselves.
* The tables of ``write_timing_model`` missed the block's own clock-to-output
  arrival by up to 12.7 ps at SS on run ``two_lanes``, early or late
  depending on what the session had timed before. ``flow/views/timing_model.tcl``
  moves each output table to the block's arrival at the 4 fF load of the
  constraints, and the rest of the table follows the output driver of the
  block.
* The area of the model is the outline of the block, 34,071.7104 um2.
  ``VDD`` and ``VSS`` appear as input pins without arcs.

The constraint files are written by ``write_sdc`` after the block's own
constraints have been read, so they name the reference register of the port
budgets instead of calling the helper of our sign-off tool (``-reference_pin``).
They source no file and name no path, and they can be read with the netlist
and SPEF to time the block alone. They keep our assumptions at the boundary:
every input driven by a ``BUFx4_ASAP7_75t_L`` and 4 fF on every output
(Agraffe-G2D specification, Ports and budgets).

The port reports are not views but the block's own timing at its ports,
with the full constraints of the functional mode, derates included, as
sign-off times it. They give table Port timing below. The port reports and
the constraint files are made with the SPEF read before the constraints,
because the constraints' helper picks the reference register of the port
budgets by its clock arrival when they are read.

Each view has a check, which runs in ``make views`` on the views and once
more on a bad input that must fail. ``make views`` then compares the
abstract with release 1.2's pins and M7 strips, from the reference tables
in ``runs/reference`` that ``scripts/abstract_reference.py`` wrote from
release 1.2's views. A copy of the abstract with one pin moved and one with
strip A moved by one M7 track must fail that comparison.

.. table:: Checks of the views

   ============================  ==========================================  ==============================
   check                         compares                                    bad input that must fail
   ============================  ==========================================  ==============================
   ``check_abstract.tcl``        the LEF against the database: outline,      the LEF with a die one row
                                 every pin shape with its layer and          taller (202.500 um)
                                 direction, pins on their edges (M4 west
                                 and east, M5 north), the M9 supply pins
                                 against the M9 straps of the grid, the M8
                                 straps under the M8 obstruction, M1 to M6
                                 and M8 obstructed, M7 open exactly over
                                 the three reserved strips
   ``check_pins.py``             the LEF against the GDS (size, outline,     the same LEF
                                 pin shapes and labels) and against the
                                 netlist's ports (names, directions, bus
                                 widths)
   ``check_timing_model.tcl``    every arc of a timing model against the     the SS model checked at FF
                                 block at the model's corner, without the
                                 derates, within 1 ps, with no arc missing
                                 on either side
   ``check_constraints.tcl``     each SDC file: clocks defined, no file      ``flow/sdc/func.sdc``, which
                                 read, no path, no Tcl variable or command   sources the helper
   ``compare_abstract.py``       the pins and M7 strips of the LEF against   one pin moved, strip A moved
                                 release 1.2's                               by one track
   ============================  ==========================================  ==============================

On the release build's final database all 1,936 arcs of each model agree
with the block to within 0.001 ps, at SS and at FF, and each bad input
fails as the table says (``build/views/logs``). The tolerance of 1 ps is far below the smallest figure the top
level budgets with (8 ps of hold uncertainty), while a wrong corner, SPEF
or constraint file moves the arcs by tens of ps (the SS model checked at
FF is off by up to 247 ps).

The SRAMs have only a typical timing view. No path from a port or to a port
starts or ends at an SRAM, so no data arc of the models rests on that view.
The earliest insertion delay of ``clk`` is at an SRAM clock pin, whose load
comes from the typical view, so the ``min_clock_tree_path`` arcs of ``clk``
are estimates.

Outline and pins
----------------

The block is 168.480 x 202.230 um, the ``SIZE`` of the abstract, a
rectangle 1.2 times as tall as it is wide (Agraffe-G2D floorplan, Outline).
Each group of ports is spread evenly over its part of an edge, with the
bits of a bus in order, and every pin is on a track of its layer. Release
1.3's pins and their shapes are release 1.2's (section Views).

.. figure:: ../runs/pictures/abstract_closure.png
   :width: 360

   The abstract of run closure, whose pins and M7 strips release 1.3
   keeps. M7 is obstructed (hatched) except over the three reserved strips,
   the M9 straps (orange) are the supply pins, and the signal pins lie on
   the west and east edges (M4, red) and on the north edge (M5, blue).

.. table:: Pin sides (abstract check)

   =====  =====  ====  ============================================================
   edge   layer  pins  ports, west and east edge from south to north
   =====  =====  ====  ============================================================
   west   M4     332   ``dst_``, ``dsth_``, ``srch_``, ``src_``
   east   M4     166   ``out_``, ``outh_``
   north  M5     102   register port and ``cfg_clk`` over the west 45%, ``rst_n``
                       and ``clk`` at the middle, scan over the east 45%
   =====  =====  ====  ============================================================

No pin is on the south edge.

Routing over the block
----------------------

Our signals route on M2 to M7, and M8 and M9 carry only the supply grid. A
third of the M7 tracks over the block belong to the top level's display
bus. They form three vertical strips over the full height of the block, one
centred on each macro column (A, B and C, from west to east). The floorplan
document derives their width (Agraffe-G2D floorplan, M7 reservation).
Inside the block no wire, supply strap or via touches M7 in a strip. The
macro columns are held at their published places, so the strips stay on
the same tracks from release to release.

.. table:: M7 strips (abstract check and make checks)

   =====  =====================  ======  ====================
   strip  open in the abstract   tracks  over
   =====  =====================  ======  ====================
   A      19.264 to 37.984 um    293     SRAM column A
   B      85.952 to 104.672 um   293     SRAM column B
   C      127.808 to 146.528 um  293     SRAM column C
   =====  =====================  ======  ====================

The three strips hold 879 of the 2,633 M7 tracks over the block (33.4%).
The abstract shows the routing layers as follows:

* M1 to M6 and M8 are obstructed over the whole block.
* M7 is obstructed everywhere except the three strips. The edges of each
  gap are the outer edges of the outermost reserved wires, so the top
  level's wires on those tracks and ours on the next track both keep their
  spacing.
* M9 holds the supply pins and nothing else.

The strips are laid out on the block's M7 track grid (pitch 0.064 um), so
the block must be placed where this grid falls on the top level's M7
tracks.

Supplies
--------

``VDD`` and ``VSS`` are pins on the grid's vertical M9 straps: 15 for
``VDD`` and 16 for ``VSS``, each 1.6 um wide over the core height, with a
pair every 10.8 um. Horizontal M8 straps of the same width and pitch join
them to the grid below and are covered by the M8 obstruction. There is no
ring. The top level connects to the M9 pins from above, or continues its
own M9 straps onto them at the north and south edges on the same pitch.

The static drop inside the block is budgeted at 3% of the supply on each
rail (Agraffe-G2D floorplan, Power grid). Sign-off read 0.71% (4.4 mV) at
72.8 mW, the workload's power at SS with the SRAMs at the powers that the
limits state, with every M9 strap held at the supply along its full length.
That leaves 2.3% of the supply (14.4 mV at the SS supply of 0.63 V) for the
top level's grid up to the M9 pins. The drop with the top level's actual
feed points has not been analysed, and a sparse feed adds to the block's
share.

Clocks
------

.. table:: Clocks

   ===========  ===========  ========================================
   port         period       domain
   ===========  ===========  ========================================
   ``clk``      889 ps       streams, pipeline and SRAMs
   ``cfg_clk``  4 ns         register port
   ===========  ===========  ========================================

The two clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. Each clock drives its own tree. The
port budgets count from the mean clock arrival at the registers behind the
ports, so that latency is what the top level must balance its own clock to
at the registers that talk to the block. The tree was built again in
release 1.3, so a top level closed against release 1.2 must move its clock
by the difference.

.. table:: Clock latency at the port registers (sign-off clocks)

   ===========  ======  ===========  ===========
   clock        corner  release 1.2  release 1.3
   ===========  ======  ===========  ===========
   ``clk``      SS      299 ps       297 ps
   ``clk``      TT      230 ps       228 ps
   ``clk``      FF      191 ps       190 ps
   ``cfg_clk``  SS      157 ps       156 ps
   ``cfg_clk``  TT      116 ps       115 ps
   ``cfg_clk``  FF      92 ps        91 ps
   ===========  ======  ===========  ===========

The port registers of ``clk`` arrive within 17.0 ps of one another at SS
(sign-off ``clocks``, limit 44.45 ps). The timing models carry the
insertion delay over all registers as the clock tree path arcs of the clock
pins, and the data arcs count from the clock pins. These arcs span 204 to
303 ps for ``clk`` at SS (138 to 206 ps at FF), where the earliest pin is
an SRAM clock pin, and 124 to 149 ps for ``cfg_clk`` at SS (76 to 91 ps at
FF), rising edges, from the timing model check of ``make views``. The
earliest ``clk`` arcs rest on the SRAMs' typical view and are estimates.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees
4 fF. The budgets are given in the specification (Agraffe-G2D
specification, Ports and budgets). An input budget is the latest arrival at
the pin after the clock edge at the port registers that the block accepts,
and the earliest is the edge itself. An output budget is the part of the
period that the top level may use after the pin, and the top level's hold
requirement on an output is zero. A stream's budget holds in both
directions, so the input row of group ``output`` is ``out_tready`` and
``outh_tready``, and the output row of group ``streams`` is ``src_tready``
and ``dst_tready``. The scan ports are timed in func at 40% of the clock
period (356 ps for ``clk``, 1.6 ns for ``scan_in[7]`` and ``scan_out[7]``
on ``cfg_clk``), and shift has its own constraints. The two resets are
bounded at one ``clk`` period into their synchronizers, with no hold check.

The slack is the margin beyond each budget, with 5% on-chip variation and
the clock uncertainty (27 ps for setup, 8 ps for hold) included:

.. table:: Port timing in func, worst slack by port group (ps, port reports of make views)

   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========
   group     direction  ports  SS setup 1.2  SS setup 1.3  SS hold 1.2  SS hold 1.3  FF setup 1.2  FF setup 1.3  FF hold 1.2  FF hold 1.3
   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========
   streams   input      260    52.3          64.1          53.1         53.6         243.8         253.2         18.1         14.7
   streams   output     2      242.9         319.1         125.8        107.0        362.5         392.1         57.3         52.0
   headers   input      68     154.7         143.5         49.8         53.1         311.4         310.7         16.7         14.9
   headers   output     2      358.9         364.7         115.5        98.5         434.5         434.8         49.0         46.4
   output    input      2      56.1          41.8          58.9         58.3         203.6         218.9         23.5         19.2
   output    output     164    201.0         162.7         82.4         73.5         315.2         306.9         35.5         34.7
   register  input      46     1311.9        1262.8        40.2         42.7         1624.5        1597.3        14.5         16.4
   register  output     34     1816.0        1819.8        82.8         84.1         1892.8        1897.0        38.7         38.5
   scan      input      8      283.4         262.8         35.3         27.4         389.3         381.1         7.6          3.1
   scan      output     8      219.6         254.3         117.3        119.5        351.2         371.4         50.5         57.5
   resets    input      2      798.4         798.1         -            -            841.7         841.5         -            -
   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========

Release 1.3's figures come from ``make views`` at commit fa51092 on the
release build's database. Release 1.2's were written by scripts that read
the constraints before the parasitics, so their reference register was
picked by its arrival without wires. On release 1.3's database that
reading moves the margins by up to 13 ps, so the two columns of a group
can differ by a few ps more than the layout alone explains.

Hold at the top level
---------------------

With its inputs arriving exactly at the clock edge at the port registers,
the block keeps the hold margins of table Port timing at FF, uncertainty
and variation included, and its outputs change no earlier than their
output hold margins after the edge. Inside the block the worst hold slack
is +3.1 ps at FF in both modes (sign-off, run ``spin``), on the scan-in path
from ``scan_in[2]`` to the first flop of chain 2, which is also the scan
inputs' margin in the table. A top level that times the block flat should
expect hold inside it to read a few ps worse than the block alone, since
the top level's own variation and parasitics come on top, and the block
keeps only those 3.1 ps for it. The timing models carry no derates, so the
top level must apply its own to the block's arcs.

Reset
-----

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port. Both
are active low and asynchronous. Each goes to two synchronizers of two
flops, one in each clock domain, as the table shows.

.. table:: Reset synchronizers

   ===========================  =============  ===============
   instance                     reset          clock
   ===========================  =============  ===============
   ``u_clk_reset_sync``         ``rst_n``      ``clk``
   ``u_clk_reset_cfg_sync``     ``rst_n``      ``cfg_clk``
   ``u_cfg_reset_sync``         ``cfg_rst_n``  ``cfg_clk``
   ``u_cfg_reset_clk_sync``     ``cfg_rst_n``  ``clk``
   ===========================  =============  ===============

The shortest reset pulse, and what it needs of the two clocks, is given in
the interface document (Agraffe-G2D interface, Ports). The constraints
bound each reset input at one ``clk`` period and check no hold on it, so in
the timing models each reset pin has setup arcs to both clocks and no hold
arc. The effect of one reset alone is given in the specification
(Agraffe-G2D specification, Reset of one domain alone).

Scan
----

Every flop is a scan flop, the spare flops included, in eight chains.
Chains 0 to 6 run on ``clk`` and chain 7 on ``cfg_clk``. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``. The scan flops have only an
inverted output, which feeds the next flop's scan input, so the data is
inverted at every flop of a chain and the test patterns must allow for it.
The spare flops of the groups over the register file run on ``cfg_clk`` and
join chain 7, and the others join chains 0 to 6 by location. Their D inputs
are tied low, so each captures 0 in the functional mode.

.. table:: Scan chain lengths in flops (scan shift simulation of make checks)

   =====  ===========  ======================  ======================
   chain  clock        release 1.2 (``eco1``)  release 1.3 (``spin``)
   =====  ===========  ======================  ======================
   0      ``clk``      1,417                   1,436
   1      ``clk``      1,417                   1,436
   2      ``clk``      1,417                   1,436
   3      ``clk``      1,417                   1,436
   4      ``clk``      1,417                   1,436
   5      ``clk``      1,417                   1,436
   6      ``clk``      1,417                   1,437
   7      ``cfg_clk``  372                     392
   all                 10,291                  10,445
   =====  ===========  ======================  ======================

A load takes 1,437 shift cycles.

.. table:: Test ports

   ==========================  ==========================  ==================================
   port                        functional mode             shift
   ==========================  ==========================  ==================================
   ``scan_mode``               low                         high: clock gates pass the clock,
                                                           reset and data synchronizers are
                                                           bypassed
   ``scan_en``                 low                         high: every scan flop takes its
                                                           scan input
   ``scan_in[7:0]``            ignored                     chain inputs
   ``scan_out[7:0]``           follow the last flop of     chain outputs
                               each chain
   ``rst_n``, ``cfg_rst_n``    resets                      high, since a reset would clear
                                                           the chains
   ==========================  ==========================  ==================================

In shift both clocks run at 100 MHz, and every port gets 40% of the period
outside the block (``agraffe_g2d_shift.sdc``). Sign-off read a setup slack
of 5.26 ns at SS and a hold slack of 3.1 ps at FF in shift. The timing
models are written in the functional mode, with ``scan_mode`` and
``scan_en`` held low, so these two pins have no arcs and the top level must
hold both low in functional operation. The models still carry setup and
hold arcs on ``scan_in``, since the scan flops check their scan inputs
whatever ``scan_en`` is, but they are functional figures.

Spare cells and revision bits
-----------------------------

The block carries 77 groups of spare cells and 16 revision ties
(Agraffe-G2D specification, Spare cells and Revision bits), so that a
change of function after tape-out can be made in metal alone. The spare
groups stand over the whole core, no site further than 20 um from one, and
closer together over the register file and the command sequencer. Each
group's cells are named after it, ``spare_<region>_x<X>_y<Y>`` with the
region (``regs``, ``seq`` or ``core``) and its lower-left corner in um, and
then the kind and an index (``_flop0`` and ``_flop1`` for the two flops,
for example). The revision ties stand in one row beside the ID read mux of
the register file, under ``u_regs.u_revision``. Neither is seen in the
abstract, and the netlist view holds both, with every spare gate's output
open. The spare gates never switch, since every input is tied, but the
spare flops hang on the clock tree and add to the clock power. A
metal-only change made later keeps the base layers, pins and outline of
release 1.3, and may connect spares and set other revision bits.

Changes from release 1.2
------------------------

Release 1.3 keeps release 1.2's function, ports, pins, outline, macro
places and M7 strips, and ID still reads 0x47324402. It is built again from
synthesis with the spare cells and the revision bits, so the standard cells
are placed, the clock tree built and the nets routed anew. A top level
closed against release 1.2 sees these changes:

* The clock latency at the port registers moves by 1 to 2 ps (table Clock
  latency at the port registers), and every arc of the timing models moves
  with the new tree and placement (table Port timing). The top level must
  read the new models.
* The hold margins of the stream, header, ``tready`` and scan inputs at FF
  are 1.8 to 4.5 ps smaller, the register port's 1.9 ps larger, and the
  scan inputs keep 3.1 ps (table Port timing and section Hold at the top
  level).
* The chains are longer by the spare flops (table Scan chain lengths).
* Cells, area and power grow by the spares and the new tree:

.. table:: Cells, area and power (sign-off, and for the spares ``make spares``)

   ===================================  ===========  ==================
   figure                               release 1.2  release 1.3
   ===================================  ===========  ==================
   placed cells                         61,809       63,375
   standard-cell area (um2)             9,012.0      9,223.7
   spare cells                          none         1,309 in 77 groups
   spare area (um2)                     none         175.2
   utilisation of the core (%)          56.10        56.74
   power at the workload, SS (mW)       71.61        72.77
   leakage at SS (mW)                   2.00         2.03
   clock power (mW)                     4.38         5.35
   static IR drop (%)                   0.70         0.71
   ===================================  ===========  ==================

Estimates
---------

The SRAMs have only a typical timing view, which the constraints derate by
10% either way, so the block's internal timing through them is an estimate
(Agraffe-G2D specification, Clocking). No path runs between a port and an
SRAM, so the data arcs of the timing models and the port reports do not
rest on that view. The SPEF comes from the kit's one extraction model, which
has no slow or fast interconnect corner, so both timing models see the same
wire parasitics. Views written from a database without detailed routing
estimate their wires from the placement, and the timing model's log says
so. The abstract carries no antenna data, and the kit has no antenna rules.
