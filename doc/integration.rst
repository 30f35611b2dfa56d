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

``make views`` writes the views into ``build/views`` from the routed
database of the flow (``6_final.odb`` and ``6_final.gds``). Each view is
written in an OpenROAD session of its own by the scripts in ``flow/views``,
and the logs go to ``build/views/logs``.

.. table:: Views

   ===========================  ========================  ============================================
   file                         contents                  made by
   ===========================  ========================  ============================================
   ``agraffe_g2d.gds``          layout                    a copy of the flow's final GDS
   ``agraffe_g2d.lef``          abstract                  ``write_abstract_lef``, with its routing layer
                                                          obstructions rebuilt, then checked against
                                                          the database
   ``agraffe_g2d_ss.lib``       timing model at SS,       ``write_timing_model`` with only the SS
                                0.63 V, 100 C             libraries loaded
   ``agraffe_g2d_ff.lib``       timing model at FF,       ``write_timing_model`` with only the FF
                                0.77 V, 0 C               libraries loaded
   ``agraffe_g2d.v``            netlist                   ``write_verilog``, without taps, fill and
                                                          decaps
   ``agraffe_g2d.spef``         parasitics                ``extract_parasitics`` with the kit's rules
   ``agraffe_g2d.sdc``          functional constraints    the functional constraints, written out by
                                                          ``write_sdc``
   ``agraffe_g2d_shift.sdc``    shift constraints         the shift constraints, written out the same
                                                          way
   ===========================  ========================  ============================================

The timing models are written with the functional constraints, but without
their driving cells, because the model would otherwise count the driver of
the clock port into every arc. They read the SPEF of the routed block. The
kit has one set of extraction rules with a single model, so the same SPEF
serves both corners.

The block's own constraints measure the port budgets from the mean clock
arrival at the port registers, with a helper of our sign-off tool. The
written SDC files name the register that stands nearest that mean instead
(``-reference_pin``), so they can be read without the helper. They are meant
for timing the block from its netlist and SPEF, and they keep our
assumptions at the boundary: every input driven by a ``BUFx4_ASAP7_75t_L``
and 4 fF on every output (Agraffe-G2D specification, Ports and budgets).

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
