Agraffe-G2D ECOs on the routed block
====================================

A change that comes after sign-off is made on the final routed database of
the release, after its timing ECO, rather than by a new run of the flow. A
metal-only change reconnects cells that are already placed: the revision tie
pairs of the ID register (``u_regs.u_revision.g_bit[i]``) and the spare cell
groups, whose gates have their inputs on the group's ``<group>_tielo`` net
and their outputs open. No cell moves and the fill stays, so only the masks
from the first via up change. A functional change adds cells, which go into
free sites beside the logic that they serve, and is computed from the
synthesis of the changed RTL.

Each ECO has a name and a folder of its own under ``eco/``, and its result
is a flow variant of its own, judged by its own sign-off configuration
``signoff/agraffe_g2d_<name>.toml``. The release's RTL, bench and flow stay
as they are.

.. table:: Tools

   ========================  ==============================================================
   file                      contents
   ========================  ==============================================================
   ``dump_netlist.tcl``      a database's cells, pins and ports as a table
   ``cone_patch.py``         the edit table of a functional change by cone copy, or the
                             check of a written table against the new netlist
   ``apply_patch.tcl``       the edits, placement, repair, routing and fill on the database
   ``route_nets.tcl``        detailed routing of listed nets alone, in a scratch session
   ``copy_wires.tcl``        wire shapes, patches and the copy of wires between databases
   ``check_routing.tcl``     the router's checker on boxes of a database
   ``write_def.tcl``         a database's DEF
   ``rerouted_nets.py``      the nets whose DEF entries differ between two databases
   ``picture_shapes.tcl``    cells and the wires of listed nets, for the picture
   ``region_picture.py``     the picture of the ECO's region
   ========================  ==============================================================

An ECO's folder holds the patches of the RTL and the bench (``*.patch``, for
``patch -p1`` on copies of ``rtl/`` and ``tb/``), a ``design.json`` that
reads those copies, and, for a metal-only change, its edit table
``patch.tsv``. The revision trial ``rev03`` is an example of all four.

The edit table
--------------

One edit a line, with tab-separated fields. Names are the database's, with
brackets escaped (``u_regs.u_revision.g_bit\[0\].u_low``).

.. table:: Edits

   ==============================  =======================================================
   edit                            effect
   ==============================  =======================================================
   ``net NAME``                    a new net
   ``inst NAME MASTER X Y``        a new cell, placed at X, Y (database units) and then
                                   legalized into free sites
   ``connect INST PIN NET``        the pin onto the net, off any net that it was on
   ``disconnect INST PIN``         the pin off its net, which leaves an output open
   ``remove INST``                 the cell taken out
   ==============================  =======================================================

A table without ``inst`` lines is taken for a metal-only change. Cells and
nets that the table names may be dont_touch, as the revision ties are: the
flag is cleared for the edit and set again after it. A net that the edits
leave with no pin at all is removed, as the open net of a TIEHI is when the
bit's net moves onto it.

Running
-------

The targets are driven by these variables:

.. table:: Variables

   ==================  ================================  ===============================================
   variable            default                           meaning
   ==================  ================================  ===============================================
   ``PATCH_NAME``      none                              the ECO, whose files are in ``eco/<name>``
   ``PATCH_START``     the timing ECO's ``6_final.odb``  the routed database that the ECO starts from
   ``PATCH_TABLE``     ``eco/<name>/patch.tsv``, or the  the edit table
                       cone copy's
   ``PATCH_VARIANT``   the name                          the flow variant of the result
   ``PATCH_CHAINS``    the chain table beside the        the scan chains of the start
                       start, or the release's
   ``PATCH_CHAIN``     7                                 chain of new registers (cone copy)
   ``PATCH_CLOCK``     ``cfg_clk``                       clock port of new registers (cone copy)
   ==================  ================================  ===============================================

::

   make patch-sources PATCH_NAME=rev03   # rtl/ and tb/ copied to build/eco/rev03 and patched
   make patch-synth PATCH_NAME=rev03     # the patched RTL synthesized as variant rev03_synth
   make patch-check PATCH_NAME=rev03     # a written table simulated against that netlist
   make patch-cones PATCH_NAME=...       # or, for a functional change, the table made by cone copy
   make patch-layout PATCH_NAME=rev03    # the table applied to the start, written as variant rev03
   make patch-gds PATCH_NAME=rev03       # its GDS
   make patch-picture PATCH_NAME=rev03   # the picture of the region
   make patch-checks PATCH_NAME=rev03    # make checks on the result, with its chains and RTL
   make patch-signoff PATCH_NAME=rev03   # GDS, synthesis, checks and the ECO's sign-off run

The work files (tables, DEFs, the picture) go to ``build/eco/<name>/work``
and the layout's reports to the variant's report folder, with
``6_<name>.rpt`` for the summary. The start is never built by these targets,
since it is the release's own database. The synthesis runs again when the
release's synthesis inputs, the patches or the ``design.json`` change, and
the layout every time that it is asked for.

A metal-only ECO
----------------

#. Write the patches and the ``design.json`` of the change, and the edit
   table. For a revision bit, the bit's net leaves one tie of its pair and
   goes onto the other, whose output has been open until then.
#. ``make patch-synth`` and ``make patch-check``. The check simulates the
   start with the table's edits against the new netlist, at every register
   and output, on 16,384 patterns. A table that misses the change fails
   here, before any layout.
#. ``make patch-layout`` and ``make patch-gds``. The summary must read 0
   cells added, removed and moved, with the fill kept.
#. Sign-off with a ``[frozen]`` table against the start that keeps
   ``base_layers``, and goals of ``cells_added`` 0 and a small
   ``nets_rerouted``.

A functional ECO
----------------

No tool computes a functional patch, so ``cone_patch.py`` does it the usual
way. The start database and the synthesized new netlist are simulated from
the same register states and input values (16,384 patterns, most of them
biased towards 0 or 1 so that wide decodes are exercised). A register whose
next state differs is a changed register, and one that only the new netlist
has is a new register. The spare flops (``spare_*``), which synthesis never
has, are left out.

The fan-in cone of each such register is then copied from the new netlist,
gate by gate, back to nets that the start database already carries. A net
of the new netlist whose values match a start net on two seeds is a
candidate cut, and it becomes a cut only once Yosys's SAT solver proves the
two equal. A refuted candidate is barred and the cones are copied again.
Synthesis buffers are not copied. The gates that the changed registers no
longer read are swept. Before the table is written, the edited start
netlist is simulated once more with a third seed against the new netlist.
Sign-off's ``equiv`` check then proves the final netlist against the
resynthesized one, register by register.

New flops get the clock leaf of the nearest register that ``PATCH_CLOCK``
clocks without a gate, so that no clock cell is added, and they are stitched
into chain ``PATCH_CHAIN`` after the chain's register nearest to them. The
chain table of the result lists them.

The layout
----------

``apply_patch.tcl`` works on the start database in one OpenROAD session:

#. Extraction of the start, for the slack before.
#. For a functional change, ``remove_fillers``. Then
   ``global_route -start_incremental``.
#. The edits, as odb calls, and the removal of nets left without pins.
#. For a functional change, ``detailed_placement`` with every start cell
   locked, so that only the new cells move, and hold repair
   (``PATCH_HOLD_MARGIN``) on the new paths only: every net that the patch
   left as it was is dont_touch. A metal-only change skips both.
#. ``global_route -end_incremental`` for the nets whose pins changed, after
   their wires are removed. Nets whose wires or patches on M1 and M2 run
   over a new cell lose theirs too, since SDFH has pins on M2.
#. Detailed routing of those nets alone (``route_nets.tcl``). A scratch
   session reads a DEF of the block, turns every other net's wires, vias and
   patches into routing obstructions, shape for shape, makes those nets
   special with no wiring, and routes the listed nets with their guides. The
   router holds corner spacing and end-of-line keep-out against
   obstructions, which it does not against special wiring, and on the whole
   database it would work through every tile of the die and move nets far
   from the change. The wires are copied back by the wire decoder and
   encoder (``copy_wires.tcl``).
#. The router's checker (``check_routing.tcl``, in a session of its own) on
   10 um boxes around the nets just copied back, on the patched block and on
   the start alike. What the first finds beyond the second is new. On the
   whole die the checker needs 37 GB, so it never runs there. The ECO's own
   nets that a new finding names are routed again in the next round, alone,
   around a routing obstruction over the finding grown by
   ``PATCH_ROUTE_KEEPOUT`` (0.03 um), with every other wire fixed as it then
   is. A finding that names none of the ECO's nets frees the nets that it
   names. A scratch route that leaves violations runs again in the same
   round with the nets near them added, and one that cannot keep a net clear
   of a keep-out drops that keep-out and frees both nets of the finding that
   made it. Clock nets are freed only where a finding names them. Six rounds
   at most.
#. Fill for a functional change, ``global_connect``, the database, and a
   second extraction for the slack after.

The summary lists the cells added and removed by kind, the nets removed and
routed again, the routing rounds and the slack before and after at both
corners. The run stops with an error if a start cell moved, a net is left
without wires or a finding is left.

History
-------

Release 1.2 was made this way by ECO 1 (STATUS.LAST_REJECT and ID revision
2), a functional ECO on the routed release 1.1, with the tools as they
stood at commit 010a354. Its run record, "ECO 1: STATUS.LAST_REJECT and ID
revision 2", tells how the routing came to its present form over ten
attempts.
