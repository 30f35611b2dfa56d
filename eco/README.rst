Agraffe-G2D ECO 1
=================

ECO 1 gives release 1.2 its STATUS.LAST_REJECT field and ID 0x47324402
(interface document, Registers). Release 1.1's RTL, flow and database stay
as they are: ``make signoff`` still builds release 1.1 first, and the ECO
then edits that routed database in place. Its own sign-off configuration,
``signoff/agraffe_g2d_eco1.toml``, judges the result with the same limits,
a ``[frozen]`` table against release 1.1's final database and the ECO's
goals.

.. table:: Files

   ============================  ==========================================================
   file                          contents
   ============================  ==========================================================
   ``last_reject_rtl.patch``     the RTL change, for ``patch -p1`` on a copy of ``rtl/``
   ``last_reject_tb.patch``      the testbench change, for ``patch -p1`` on a copy of ``tb/``
   ``design.json``               the ECO's design description, which reads the copies
   ``dump_netlist.tcl``          a database's cells, pins and ports as a table
   ``cone_patch.py``             the edits that turn the start netlist into the new one
   ``eco1.tcl``                  the edits, placement, repair and routing on the database
   ``route_nets.tcl``            detailed routing of listed nets alone, in a scratch session
   ``copy_wires.tcl``            wire shapes, patches and the copy of wires between databases
   ``picture_shapes.tcl``        cells and rerouted wires for ``eco1_picture.py``
   ``eco1_picture.py``           the picture of the ECO's region
   ============================  ==========================================================

Running
-------

::

   make eco1-sources     # rtl/ and tb/ copied to build/eco1 and patched
   make eco1-synth       # the patched RTL synthesized as variant eco1_synth
   make eco1             # the ECO on base_eco/6_final.odb, written as variant eco1
   make eco1-gds         # its GDS
   make checks-eco1      # make checks on the ECO's database
   make signoff-eco1     # the three above and the ECO's sign-off run

``make signoff`` runs release 1.1's sign-off and then ``make signoff-eco1``.
The synthesis follows the content of the release's synthesis inputs and of
the patches, and the ECO that of its scripts and its start.

The patch
---------

No tool computes a functional patch, so ``cone_patch.py`` does it the usual
way. The start database and the synthesized new netlist are simulated from
the same register states and input values (16,384 patterns, most of them
biased towards 0 or 1 so that wide decodes are exercised). A register whose
next state differs is a changed register, and one that only the new netlist
has is a new register. For ECO 1 these are ``reg_rdata`` bits 0, 1, 5 and 6
and the two ``last_reject`` flops, and nothing else.

The fan-in cone of each such register is then copied from the new netlist,
gate by gate, back to nets that the start database already carries. A net
of the new netlist whose values match a start net on two seeds is a
candidate cut, and it becomes a cut only once Yosys's SAT solver proves the
two equal. A refuted candidate is barred and the cones are copied again.
Synthesis buffers are not copied. The gates that the changed registers no
longer read are swept. Before the edits are written, the edited start
netlist is simulated once more with a third seed against the new netlist.
Sign-off's ``equiv`` check then proves the final netlist against the
resynthesized one, register by register.

The new flops get the clock leaf of the nearest register that ``cfg_clk``
clocks without a gate (``u_regs.irq_pending[1]``), so that no clock cell is
added, and they are stitched into chain 7 after the chain's register
nearest to them. The chain table of variant ``eco1`` lists them.

The layout
----------

``eco1.tcl`` works on release 1.1's final database after its timing ECO:

#. Extraction of the start, for the timing of the unchanged nets.
#. ``remove_fillers`` and ``global_route -start_incremental``.
#. The edits, as odb calls, and the removal of nets left without pins.
#. ``detailed_placement`` with every start cell locked, so that only the new
   cells move, from the middle of what they connect to into free sites.
#. Hold repair on the new paths only: every net that the patch left as it
   was is ``dont_touch``.
#. ``global_route -end_incremental`` for the nets whose pins changed, after
   their wires are removed. Nets whose wires or patches on M1 and M2 run
   over a new cell lose theirs too, since SDFH has pins on M2.
#. Detailed routing of those nets alone (``route_nets.tcl``): a scratch
   session reads the DEF, turns every other net's wires, vias and patches
   into routing obstructions, shape for shape, makes those nets special with
   no wiring, and routes the listed nets with their guides. The router holds
   corner spacing and end-of-line keep-out against obstructions, which it
   does not against special wiring. On the whole database the router works
   through every tile of the die and moves nets far from the change. The
   wires are copied back by the wire decoder and encoder
   (``copy_wires.tcl``).
#. The router's checker (``check_routing.tcl``, in a session of its own) on
   10 um boxes around the nets just copied back, on the patched block and on
   the start alike; what the first finds beyond the second is new. On the
   whole die the checker needs 37 GB. The ECO's own nets that a new finding
   names are routed again in the next round, alone, around a routing
   obstruction over the finding grown by 0.03 um, with every other wire
   fixed as it then is. A finding that names none of the ECO's nets frees
   the nets that it names. A scratch route that leaves violations runs again
   in the same round with the nets near them added, and one that cannot
   keep a net clear of a keep-out drops that keep-out and frees both nets of
   the finding that made it. Clock nets are freed only where a finding
   names them. Six rounds at most.
#. Fill, ``global_connect``, the database, and a second extraction for the
   report.

The report, ``reports/.../eco1/6_eco1.rpt``, lists the cells added and
removed by kind, the nets routed again and the slack before and after.
