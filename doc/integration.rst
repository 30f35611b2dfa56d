Agraffe-G2D integration
=======================

Agraffe-G2D is delivered as one flat ASAP7 hard macro, ``agraffe_g2d``, with
nine SRAM macros inside. This document is for the owner of the top level. It
says what the hand-off views are, how they are made, and what the top level
must provide around the block. The ports and registers are given in the
interface document (Agraffe-G2D interface), and the layout of the block in
the floorplan document (Agraffe-G2D floorplan).

The clock, port and hold figures come from run ``trunk`` (commit 3ea2900,
RTL 35759a9), a clean build with the clock tree that follows release 1.0
(run record Clock trunk to sign-off): its views and port reports (``make
views`` on the final database after the ECO), its sign-off run and its
``make checks``. The rest come from run ``closure``, whose layout release
1.0 (commit 04439f1, run ``release``) reproduced to the last digit, and
which run ``trunk`` keeps up to the clock tree. Each table names its
source. Release 1.0's clock and port figures are given beside the new ones
where a top level closed against them must change. Release 1.2 changes only
what section Release 1.2 lists, and the other figures stand for it.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1 (run record ECO 1), which a top level
sees in these ways:

* ID reads 0x47324402, and STATUS bits 6:5 carry LAST_REJECT (interface
  document, Registers). Software that masked STATUS with 0x1F is not
  affected.
* Scan chain 7 holds 372 flops, two more than before. The new ones sit
  after ``u_regs.y0[21]`` and before ``u_regs.y0[0]``, and the inversion at
  every flop leaves the chain's parity as it was.
* The pins and their shapes are those of release 1.1: ``make views``
  compares the new abstract with release 1.1's, pin by pin and shape by
  shape, and fails on a copy with one pin moved. The outline, the M7
  strips and the clock tree are unchanged (sign-off ``frozen``).
* The port timing moves by 2.4 ps at most: in the register port, whose
  read data the ECO changed, in the resets (``cfg_rst_n`` reaches the new
  flops), and by 0.2 ps in scan input hold at SS (chain 7 passes through the
  new flops). Every other group is unchanged to 0.1 ps. The port reports of
  both releases, from ``make views`` on run ``eco1`` (commit 010a354):

.. table:: Port timing of release 1.1 and release 1.2 (ps)

   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========
   group     direction  ports  SS setup 1.1  SS setup 1.2  SS hold 1.1  SS hold 1.2  FF setup 1.1  FF setup 1.2  FF hold 1.1  FF hold 1.2
   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========
   streams   input      260    52.3          52.3          53.1         53.1         243.8         243.8         18.1         18.1
   streams   output     2      242.9         242.9         125.8        125.8        362.5         362.5         57.3         57.3
   headers   input      68     154.7         154.7         49.8         49.8         311.4         311.4         16.7         16.7
   headers   output     2      358.9         358.9         115.5        115.5        434.5         434.5         49.0         49.0
   output    input      2      56.1          56.1          58.9         58.9         203.6         203.6         23.5         23.5
   output    output     164    201.0         201.0         82.4         82.4         315.2         315.2         35.5         35.5
   register  input      46     1309.8        1311.9        40.3         40.2         1623.8        1624.5        14.3         14.5
   register  output     34     1818.4        1816.0        82.8         82.8         1894.1        1892.8        38.7         38.7
   scan      input      8      283.4         283.4         35.5         35.3         389.3         389.3         7.6          7.6
   scan      output     8      219.6         219.6         117.3        117.3        351.2         351.2         50.5         50.5
   resets    input      2      800.4         798.4         -            -            842.7         841.7         -            -
   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========

Views
-----

``make views`` writes the views of release 1.2 into ``build/views`` from
ECO 1's final database (``6_final.odb`` and ``6_final.gds`` of variant
``eco1``), which the Makefile names in ``VIEW_DATABASE`` and
``VIEW_GDS``. It then writes release 1.1's abstract and port reports into
``build/views_1.1`` from the database of variant ``base_eco``, for the
comparison above. Each view is written in an OpenROAD session of its own by the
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
   ``port_timing_ss.tsv``     port report     SS, func              ``flow/views/port_report.tcl``
   ``port_timing_ff.tsv``     port report     FF, func              the same at FF
   =========================  ==============  ====================  ==============================================

The flow's parasitic estimate scales the resistance of each cut layer
(``flow/rc.tcl``), and the database keeps the scaled values, which the
extractor would read too. ``flow/views/parasitics.tcl`` therefore sets the
platform's cut resistances again before it extracts. On run closure the
SPEF view then gives each of the 64,308 routed nets the resistance of
sign-off's own extraction, where the scaled values had given 44% more.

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
* The clock-to-output arc is the latest arrival at the pin. On run
  closure's final database an output can change up to 25.1 ps earlier at SS
  and 13.5 ps earlier at FF, which the hold checks on paths from the block's
  outputs must allow for. The port report below gives the hold slack of the
  outputs themselves.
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

The port reports are not views but the block's own timing at its ports,
with the full constraints of the functional mode, derates included, as
sign-off times it. They give the figures of the port budgets below.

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

On the final databases of runs closure and trunk all 1,936 arcs of each
model agree with the block to within 0.001 ps, at SS and at FF, and each bad
input fails as the table says (``build/views/logs``). The tolerance of 1 ps is far below the smallest figure the top
level budgets with (8 ps of hold uncertainty), while a wrong corner, SPEF
or constraint file moves the arcs by tens of ps (the SS model checked at FF
is off by up to 237 ps on run closure and 239 ps on run trunk).

The SRAMs have only a typical timing view. No path from a port or to a port
starts or ends at an SRAM, so no data arc of the models rests on that view.
The earliest insertion delay of ``clk`` is at an SRAM clock pin
(``u_dst_buf[0].u_macro/clk``), whose load comes from the typical view, so
the ``min_clock_tree_path`` arcs of ``clk`` are estimates.

Outline and pins
----------------

The block is 168.480 x 202.230 um, the ``SIZE`` of the abstract, a
rectangle 1.2 times as tall as it is wide (Agraffe-G2D floorplan, Outline).
Each group of ports is spread evenly over its part of an edge, with the
bits of a bus in order, and every pin is on a track of its layer.

.. figure:: ../runs/pictures/abstract_closure.png
   :width: 360

   The abstract of run closure. M7 is obstructed (hatched) except over the
   three reserved strips, the M9 straps (orange) are the supply pins, and
   the signal pins lie on the west and east edges (M4, red) and on the north
   edge (M5, blue).

.. table:: Pin sides (abstract check, run closure)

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
Inside the block no wire, supply strap or via touches M7 in a strip.

.. table:: M7 strips (abstract check and make checks, run closure)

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
rail (Agraffe-G2D floorplan, Power grid). Sign-off read 0.70% (4.4 mV) at
72.3 mW, the workload's power at SS with the SRAMs at the powers that the
limits state, with every M9 strap held at the supply along its full length.
That leaves 2.3% of the supply (14.5 mV at the SS supply of 0.63 V) for the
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
at the registers that talk to the block.

.. table:: Clock latency at the port registers (sign-off clocks, run trunk)

   ===========  ======  ======  ======  ==========================
   clock        SS      TT      FF      spread at SS (limit)
   ===========  ======  ======  ======  ==========================
   ``clk``      299 ps  230 ps  191 ps  19.0 ps (44.45 ps)
   ``cfg_clk``  155 ps  114 ps   91 ps  10.7 ps (200 ps)
   ===========  ======  ======  ======  ==========================

Release 1.0's tree put ``clk`` at 372, 276 and 221 ps at SS, TT and FF (run
closure). A top level closed against those must balance its clock to the
new latency, 73 ps earlier at SS and 30 ps earlier at FF, or every port
budget moves by the difference. ``cfg_clk`` moved by 4 ps at SS.

The timing models carry the insertion delay over all registers as the
clock tree path arcs of the clock pins, and the data arcs count from the
clock pins. On run trunk these arcs span 194 to 298 ps for ``clk`` at SS
(132 to 206 ps at FF), where the earliest pin is an SRAM clock pin, and 123
to 150 ps for ``cfg_clk`` at SS (75 to 92 ps at FF). The earliest ``clk``
arcs rest on the SRAMs' typical view and are estimates.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees
4 fF (Agraffe-G2D specification, Ports and budgets). An input budget is the
latest arrival at the pin after the clock edge at the port registers that
the block accepts, and the earliest is the edge itself. An output budget is
the part of the period that the top level may use after the pin, and the
top level's hold requirement on an output is zero. The slack is the margin
beyond each budget, with 5% on-chip variation and the clock uncertainty
(27 ps for setup, 8 ps for hold) included.

.. table:: Port budgets and margins in func (port reports, run trunk)

   ===========================  ========  ==========  ==========  ==========  ==========
   ports                        budget    input       input       output      output
                                          setup, SS   hold, FF    setup, SS   hold, FF
   ===========================  ========  ==========  ==========  ==========  ==========
   ``src_*``, ``dst_*``         400 ps    52.3 ps     18.1 ps     242.9 ps    57.3 ps
   ``srch_*``, ``dsth_*``       360 ps    154.7 ps    16.7 ps     358.9 ps    49.0 ps
   ``out_*``, ``outh_*``        445 ps    56.1 ps     23.5 ps     201.0 ps    35.5 ps
   ``reg_*``                    2.0 ns    1309.8 ps   14.3 ps     1818.4 ps   38.7 ps
   ``scan_in*``, ``scan_out*``  356 ps,   283.4 ps    7.6 ps      219.6 ps    50.5 ps
                                1.6 ns
   ``rst_n``, ``cfg_rst_n``     889 ps    800.4 ps    none        none        none
   ===========================  ========  ==========  ==========  ==========  ==========

A stream's budget holds in both directions, so the input column of
``out_*`` is ``out_tready`` and ``outh_tready``, and the output column of
``src_*`` is ``src_tready`` and ``dst_tready``. The scan ports are timed in
func at 40% of the clock period (356 ps for ``clk``, 1.6 ns for
``scan_in[7]`` and ``scan_out[7]`` on ``cfg_clk``), and shift has its own
constraints. The two resets are bounded at one ``clk`` period into their
synchronizers, with no hold check.

Hold at the top level
---------------------

With its inputs arriving exactly at the clock edge at the port registers,
the block still has 14.3 ps of hold at FF on every functional input and
7.6 ps on ``scan_in``, and its outputs change no earlier than 35.5 ps
after the edge, uncertainty and variation included. Inside the block the
worst hold slack is 7.9 ps at FF (sign-off, run trunk), on a scan-in path
from ``scan_in[5]``. Release 1.0 kept 16.1 ps on the functional inputs,
15.6 ps on ``scan_in`` and 11.5 ps inside. A top level that
times the block flat should expect hold inside it to read a few ps worse
than the block alone, since the top level's own variation and parasitics
come on top, and the block's margin was kept for that. The timing models
carry no derates, so the top level must apply its own to the block's
arcs.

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

Each reset pin must be held low for at least four ``cfg_clk`` periods
(16 ns), with both clocks running (Agraffe-G2D interface, Ports). The
constraints bound each reset input at one ``clk`` period and check no hold
on it, so in the timing models each reset pin has setup arcs to both clocks
and no hold arc. The effect of one reset alone is given in the specification
(Agraffe-G2D specification, Reset of one domain alone).

Scan
----

Every flop is a scan flop, in eight chains: chains 0 to 6 on ``clk`` with
1,417 flops each and chain 7 on ``cfg_clk`` with 372 in release 1.2 (370
before ECO 1; floorplan check, run closure, and the ECO's chain table). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan
flops have only an inverted output, which feeds the next flop's scan input,
so the data is inverted at every flop of a chain and the test patterns must
allow for it.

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
of 5.31 ns at SS and a hold slack of 7.9 ps at FF in shift (run trunk).
The timing models are written in the functional mode, with ``scan_mode``
and ``scan_en`` held low, so these two pins have no arcs and the top level
must hold both low in functional operation. The models still carry setup
and hold arcs on ``scan_in``, since the scan flops check their scan inputs
whatever ``scan_en`` is, but they are functional figures.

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

Release 1.3
-----------

Release 1.3 keeps release 1.2's function, ports, pins, outline, macro
places and M7 strips, and ID still reads 0x47324402. It is built again from
synthesis with spare cells and revision bits (Agraffe-G2D specification,
Floorplan), so the standard cells are placed, the clock tree built and the
nets routed anew. The sections above hold for it, and a top level sees the
changes below. Release 1.2's figures come from its sign-off and ``make
views`` on run ``eco1`` (commit 010a354), and release 1.3's from run
``spin``.

The spares add cells, area and leakage. Their gates never switch, since
every input is tied, but the spare flops hang on the clock tree and add to
the clock power. The counts include the spares, and the power figures are
the workload's at SS.

.. table:: Cells, area and power (sign-off, and for the spares the log of global placement)

   ===================================  ===========  ================
   figure                               release 1.2  release 1.3
   ===================================  ===========  ================
   placed cells                         61,809       63,375
   standard-cell area (um2)             9,012.0      9,223.7
   spare cells                          none         1,309 in 77 groups
   spare area (um2)                     none         175.2
   utilisation of the core (%)          56.10        56.74
   power at the workload (mW)           71.61        72.77
   leakage at SS (mW)                   2.00         2.03
   clock power (mW)                     4.38         5.35
   static IR drop (%)                   0.70         0.71
   ===================================  ===========  ================

The new clock tree moves the latency that the top level balances its clock
to, and with it every arc of the timing models. A top level closed against
release 1.2 must read the new models and move its clock by the difference
in the table.

.. table:: Clock latency at the port registers (sign-off clocks)

   ===========  ======  ===========  ================
   clock        corner  release 1.2  release 1.3
   ===========  ======  ===========  ================
   ``clk``      SS      299 ps       297 ps
   ``clk``      TT      230 ps       228 ps
   ``clk``      FF      191 ps       190 ps
   ``cfg_clk``  SS      157 ps       156 ps
   ``cfg_clk``  TT      116 ps       115 ps
   ``cfg_clk``  FF      92 ps        91 ps
   ===========  ======  ===========  ================

The spread of the port registers' arrival at SS was 19.0 ps for ``clk``
(limit 44.45 ps) and 10.7 ps for ``cfg_clk`` (limit 200 ps) in release 1.2.
The clock tree path arcs of the models spanned 194 to 298 ps for ``clk`` at
SS (132 to 206 ps at FF) and 123 to 150 ps for ``cfg_clk`` at SS (75 to 92
ps at FF) on run ``trunk``, whose tree release 1.2 keeps.

The port reports give the margins of the setup and hold arcs by port group.
Release 1.3's come from ``make views`` on the development database of run
``spin``, whose views checks all passed, with the abstract's pins and M7
strips equal to release 1.2's. The scan inputs' hold at FF reads -5.0 ps
in the timing model, where sign-off's worst hold on the block is +3.1 ps,
so a top level must time its scan-in paths against these models before
release 1.3 is taken:

.. table:: Port timing of release 1.2 and release 1.3 (ps)

   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========
   group     direction  ports  SS setup 1.2  SS setup 1.3  SS hold 1.2  SS hold 1.3  FF setup 1.2  FF setup 1.3  FF hold 1.2  FF hold 1.3
   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========
   streams   input      260    52.3          77.0          53.1         43.9         243.8         264.7         18.1         6.6
   streams   output     2      242.9         306.2         125.8        116.7        362.5         380.6         57.3         60.1
   headers   input      68     154.7         156.4         49.8         43.5         311.4         322.2         16.7         6.8
   headers   output     2      358.9         351.8         115.5        108.1        434.5         423.3         49.0         54.5
   output    input      2      56.1          54.7          58.9         48.7         203.6         230.4         23.5         11.1
   output    output     164    201.0         149.9         82.4         83.2         315.2         295.4         35.5         42.8
   register  input      46     1311.9        1257.7        40.2         44.3         1624.5        1594.5        14.5         17.4
   register  output     34     1816.0        1824.9        82.8         82.5         1892.8        1899.8        38.7         37.5
   scan      input      8      283.4         275.6         35.3         17.8         389.3         392.6         7.6          -5.0
   scan      output     8      219.6         241.4         117.3        129.1        351.2         360.0         50.5         65.6
   resets    input      2      798.4         798.1         -            -            841.7         841.5         -            -
   ========  =========  =====  ============  ============  ===========  ===========  ============  ============  ===========  ===========

The spare flops are scan flops in the chains, so the chains grow. The
flops of the spare groups over the register file run on ``cfg_clk`` and join
chain 7, and the others join chains 0 to 6 by location. Their D inputs are
tied low, so each captures 0 in the functional mode, and in shift they pass
the data on, inverted, like every other flop of a chain.

.. table:: Scan chain lengths (flops)

   =====  ===========  ===========  ================
   chain  clock        release 1.2  release 1.3
   =====  ===========  ===========  ================
   0      ``clk``      1,417        1,436
   1      ``clk``      1,417        1,436
   2      ``clk``      1,417        1,436
   3      ``clk``      1,417        1,436
   4      ``clk``      1,417        1,436
   5      ``clk``      1,417        1,436
   6      ``clk``      1,417        1,437
   7      ``cfg_clk``  372          372 (1.2)
   all                 10,291       10,445
   =====  ===========  ===========  ================

The spare groups stand over the whole core, no site further than 20 um from
one, and closer together over the register file and the command sequencer.
Each group's cells are named after it, ``spare_<region>_x<X>_y<Y>`` with the
region (``regs``, ``seq`` or ``core``) and its lower-left corner in um, and
then the kind and an index (``_flop0`` and ``_flop1`` for the two flops, for
example). The 16 revision ties
stand in one row beside the ID read mux of the register file, under
``u_regs.u_revision``. Neither is seen in the abstract, and the netlist view
holds both, with every spare gate's output open. A metal-only change made
later keeps the base layers, pins and outline of release 1.3, and may
connect spares and set other revision bits.
