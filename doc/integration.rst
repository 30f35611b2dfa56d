Agraffe-G2D integration
=======================

Agraffe-G2D is delivered as one flat ASAP7 hard macro, ``agraffe_g2d``, with
nine SRAM macros inside. This document is for the owner of the top level. It
says what the hand-off views are, how they are made, and what the top level
must provide around the block. The ports and registers are given in the
interface document (Agraffe-G2D interface), and the layout of the block in
the floorplan document (Agraffe-G2D floorplan).

Views
-----

``make views`` writes the views into ``build/views`` from the final
database after the post-route ECO (``6_final.odb`` and ``6_final.gds`` of
variant ``base_eco``), which the Makefile names in ``VIEW_DATABASE`` and
``VIEW_GDS``. Each view is written in an OpenROAD session of its own by the
scripts in ``flow/views`` and is kept only when its check passes. The logs of
every step and check go to ``build/views/logs``. The views are build products
and are not kept in the repository, so they must be made again from the
database that is handed off.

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
   =========================  ==============  ====================  ==============================================

The kit's extraction rules hold a single model, so there is no slow or fast
interconnect corner, and the two SPEF files come from one extraction and are
the same. ``flow/views/parasitics.tcl`` stops if the rules ever hold more
than one model, because each corner would then need an extraction of its
own.

Each timing model is written in a session that loads the libraries of its
corner alone and reads the SPEF of that corner. It uses the functional
constraints without their driving cells, because the model would otherwise
count the driver of the clock port into every arc. Inputs have setup and
hold arcs to the clock pins, outputs one clock-to-output arc each, and each
clock pin has its insertion delay as clock tree path arcs. The following
points matter at the top level.

* The arcs carry no on-chip variation. ``write_timing_model`` leaves the
  block's derates out (5% on cells and nets, 10% on the SRAMs), so the top
  level must derate the block's arcs as it derates its own cells, the setup
  and hold arcs of the inputs included.
* The clock-to-output arc is the latest arrival at the pin. On the two_lanes
  database an output can change up to 26.4 ps earlier at SS and 13.5 ps
  earlier at FF, which the hold checks on paths from the block's outputs
  must allow for.
* The tables of ``write_timing_model`` missed the block's own clock-to-output
  arrival by up to 12.7 ps at SS, early or late depending on what the session
  had timed before. ``flow/views/timing_model.tcl`` moves each output table
  to the block's arrival at the 4 fF load of the constraints, and the
  rest of the table follows the output driver of the block.
* The area of the model is the outline of the block, 34,071.7104 um2.
  ``VDD`` and ``VSS`` appear as input pins without arcs.

The constraint files are written by ``write_sdc`` after the block's own
constraints have been read, so they name the reference register of the port
budgets instead of calling the helper of our sign-off tool (``-reference_pin``).
They source no file and name no path, and they can be read with the netlist
and SPEF to time the block alone. They keep our assumptions at the boundary:
every input driven by a ``BUFx4_ASAP7_75t_L`` and 4 fF on every output
(Agraffe-G2D specification, Ports and budgets).

Each view has a check, which runs in ``make views`` on the views and once
more on a bad input that must fail.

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
   ============================  ==========================================  ==============================

The timing models of the two_lanes database agree with the block to
0.001 ps. The tolerance of 1 ps is far below the smallest figure the top
level budgets with (8 ps of hold uncertainty), while a wrong corner, SPEF
or constraint file moves the arcs by tens of ps (the SS model checked at FF
is off by up to 253 ps).

The SRAMs have only a typical timing view. No path from a port or to a port
starts or ends at an SRAM, so no data arc of the models rests on that view.
The earliest insertion delay of ``clk`` is at an SRAM clock pin
(``u_dst_buf[0].u_macro/clk``), whose load comes from the typical view, so
the ``min_clock_tree_path`` arcs of ``clk`` are estimates.

Outline and pins
----------------

The size of the block is the ``SIZE`` of the abstract, and the die is a
rectangle 1.2 times as tall as it is wide (Agraffe-G2D floorplan, Outline).
Each group of ports is spread evenly over its part of an edge, with the bits
of a bus in order, and every pin is on a track of its layer.

.. table:: Pin sides

   =====  =====  ============================================================
   edge   layer  ports, west and east edge from south to north
   =====  =====  ============================================================
   west   M4     ``dst_``, ``dsth_``, ``srch_``, ``src_``
   east   M4     ``out_``, ``outh_``
   north  M5     register port and ``cfg_clk`` over the west 45%, ``rst_n``
                 and ``clk`` at the middle, scan over the east 45%
   =====  =====  ============================================================

No pin is on the south edge.

Routing over the block
----------------------

Our signals route on M2 to M7, and M8 and M9 carry only the supply grid. A
third of the M7 tracks over the block belong to the top level's display
bus. They form three vertical strips over the full height of the block, one
centred on each macro column (A, B and C, from west to east). Each strip is
at least a ninth of the die width and the three hold at least a third of the
M7 tracks. The floorplan document derives their width (Agraffe-G2D
floorplan, M7 reservation). Inside the block no wire, supply strap or via
touches M7 in a strip.

The abstract shows this as follows:

* M1 to M6 and M8 are obstructed over the whole block.
* M7 is obstructed everywhere except the three strips. The gaps in the M7
  obstruction are the strips, and their edges are the outer edges of the
  outermost reserved wires, so the top level's wires on those tracks and
  ours on the next track both keep their spacing.
* M9 holds the supply pins and nothing else.

The strips are laid out on the block's M7 track grid (pitch 0.064 um). The
block must therefore be placed so that this grid falls on the top level's M7
tracks.

Supplies
--------

``VDD`` and ``VSS`` are pins on the grid's vertical M9 straps, 1.6 um wide
and 10.8 um apart for each net, over the core height. There is no ring, and
the top level connects its grid to the straps from above. The static drop
inside the block is budgeted at 3% of the supply on each rail (Agraffe-G2D
floorplan, Power grid), and a drop in the top level adds to it.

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
insertion delay of each tree is in the timing models, as the clock tree path
arcs of the clock pins (``min_clock_tree_path`` and ``max_clock_tree_path``),
and the arcs of the data ports count from the clock pins. The top level
should read the latency from the model of each corner rather than from a
figure here.

Inputs that the block does not read have no arcs. These are ``tlast`` of
the four input streams, since the unpackers find the end of a tile from its
headers, ``reg_addr[1:0]``, and ``reg_wdata[31:29]``, where no register has
a field (Agraffe-G2D interface, Registers).

Reset
-----

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port. Both
are active low and asynchronous, and they are synchronized inside the block.
Each reset pin must be held low for at least four ``cfg_clk`` periods
(16 ns), with both clocks running (Agraffe-G2D interface, Ports). The
constraints bound each reset input at one ``clk`` period and check no hold
on it, so in the timing models each reset pin has setup arcs to both clocks
and no hold arc. The effect of one reset alone is given in the specification
(Agraffe-G2D specification, Reset of one domain alone).

Scan
----

Every flop is a scan flop, in eight chains: chains 0 to 6 on ``clk`` and
chain 7 on ``cfg_clk`` (Agraffe-G2D specification, Scan). Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``.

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
outside the block (``agraffe_g2d_shift.sdc``). The timing models are
written in the functional mode, with ``scan_mode`` and ``scan_en`` held low,
so these two pins have no arcs and the top level must hold both low in
functional operation. The models still carry setup and hold arcs on
``scan_in``, since the scan flops check their scan inputs whatever
``scan_en`` is, but they are functional figures. Shift is timed against the
shift constraints.

Estimates
---------

The SRAMs have only a typical timing view, which the constraints derate by
10% either way, so the block's internal timing through them is an estimate
(Agraffe-G2D specification, Clocking). No path runs between a port and an
SRAM, so the data arcs of the timing models do not rest on that view. The
SPEF comes from the kit's one extraction model, which has no slow or fast
interconnect corner, so both timing models see the same wire parasitics.
Views written from a database without detailed routing estimate their wires
from the placement, and the timing model's log says so. The abstract carries
no antenna data.
