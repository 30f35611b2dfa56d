Revision trial: ID revision 3 by metal only (run ``rev03``)
============================================================

Release 1.3 takes ID bits 7:0 from eight tie pairs in ``g2d_revision``, a
TIEHI and a TIELO side by side in one row, with each bit's net on one of the
two and the other output open. A later revision should then cost a metal
change and no new cells. This trial tries it on a copy of the release's
routed database: bit 0 leaves ``u_regs.u_revision.g_bit[0].u_low`` (L) for
``g_bit[0].u_high`` (H), so ID reads 0x47324403. It is a trial, not a
release: ``rtl/`` and ``tb/`` stay at revision 2, and the trial's copies
under ``build/eco/rev03`` are patched by ``make patch-sources``.

The ECO tools
-------------

ECO 1's scripts were made into the general ECO tools described in
"Agraffe-G2D ECOs on the routed block". ``eco1.tcl`` is now
``apply_patch.tcl`` and ``eco1_picture.py`` is ``region_picture.py``, and
the Makefile's section "ECOs on the final database" drives them by
``PATCH_NAME``, ``PATCH_START``, ``PATCH_TABLE`` and ``PATCH_VARIANT``. A
metal-only change needed four things that ECO 1 never met:

* An edit table without new cells skips fill removal, placement and hold
  repair, so that the fill and every cell stay as they are.
* The revision ties are dont_touch (the synthesis hook sets it), and odb
  then refuses the edit (``ODB-0370 Attempt to disconnect term L of
  dont_touch instance``). The flag is now cleared on the cells and nets
  that the table names and set again after the edits.
* Only nets that the edits emptied are removed, not every net without pins.
* ``cone_patch.py --table`` simulates a written table against the new
  netlist before any layout, and ``--spares`` leaves the spare flops out,
  which the new netlist lacks and the cone copy would otherwise take for
  removed registers.

Development on release 1.2
--------------------------

Until the new database was built, the tools were tried on a copy of release
1.2's routed database with a table that swaps the nets of two TIELO cells
side by side, ``u_src_fetch.f_right_index_q[1]``'s and ``[2]``'s (``net16``
and ``net17``). The swap changes no function, and the table check passed on
the start against itself, while a table that moved one flop's D onto
``scan_en`` failed at that flop. The layout took 7 min 53 s:

::

   metal only: no cell placed or repaired, fill kept
   routing round 1: the checker read 2 boxes around the 2 nets copied back, which hold 18 findings of the start's own
   cells added: 0
   cells moved: 0
   nets with changed pins, routed again: 2 (net16, net17)
   detailed routing violations: 0

The scratch route held 63,061 nets as 2,455,936 obstructions and routed the
two nets with no violation in 10 s, at 4.8 GB. Sign-off's ``frozen`` check
on the result passed its six items with ``base_layers`` kept and counted 2
nets rerouted. A second table that puts a BUFx2 between a tie and its flop
took the functional path (placement with every start cell locked, hold
repair, fill again) and ended with 1 cell added, none moved and no
violation, in 8 min 23 s. Its first try stopped at the end with ``STA-0341
incomplete command at end of file``: ``apply_patch.tcl`` had been edited
while it ran, and OpenROAD reads a run script as it goes. Both tables were
run once more with the final script and gave the lines above.

The trial's sources and table
-----------------------------

The RTL patch sets ``ID_REVISION`` to 8'h03 in ``g2d_regs`` and the bench
patch expects ID 0x4732_4403. The synthesis of the patched RTL (variant
``rev03_synth``) differs from the release's synthesis in one pin and in no
other line, source paths aside: the input of the ID mux inverter
``_92859_`` is ``g_bit[0].high`` in place of ``g_bit[0].low``. The edit
table therefore moves the net that feeds it:

::

   disconnect  u_regs.u_revision.g_bit\[0\].u_high  H
   disconnect  u_regs.u_revision.g_bit\[0\].u_low   L
   connect     u_regs.u_revision.g_bit\[0\].u_high  H  u_regs.u_revision.g_bit\[0\].low

The net keeps its name ``g_bit[0].low`` with the TIEHI driving it, and the
TIEHI's open net ``g_bit[0].high`` is left without pins and removed, which
makes two nets for ``frozen`` to count. In the release's placed database
(``4_cts.odb`` of the current build) the pair sits at (58.32, 193.59) and
(58.48, 193.59) um, FIRM, with the bit's net on L and the INV.

.. table:: Checks made before the new routed database existed

   ===============================================  ========================================================
   check                                            result
   ===============================================  ========================================================
   table, on the release's synthesis against        the edited netlist matches the new one at every register
   ``rev03_synth`` (``make patch-check``, start     and output on a second seed
   given as ``base/1_synth.odb``)
   an empty table, the same two netlists            fails at ``u_regs.reg_rdata[0]``
   sign-off ``lock``, ``design``, ``bench`` on the  PASS, PASS, PASS (16 of 16 runs)
   patched sources
   patched bench against the release's RTL          ``regs`` fails: "ID: read 0x47324402 at 0x000, expected
                                                    0x47324403"; the other 15 runs pass
   ===============================================  ========================================================

The trial on release 1.3's database
-----------------------------------

The start is the development build of run ``spin`` (``base_eco/6_final.odb``,
SIGNOFF PASS, run record Spin). ``make patch-layout PATCH_NAME=rev03`` and
``make patch-gds PATCH_NAME=rev03`` ran on it:

::

   rev03: metal only: no cell placed or repaired, fill kept
   rev03: routing round 1: the checker read 1 boxes around the 1 nets copied back, which hold 0 findings of the start's own
   rev03: cells added: 0
   rev03: cells moved: 0
   rev03: nets emptied and removed: 1 (u_regs.u_revision.g_bit\[0\].high)
   rev03: nets with changed pins, routed again: 1 (u_regs.u_revision.g_bit\[0\].low)
   rev03: detailed routing violations: 0
   rev03: slack (ps)       before      after
   rev03: setup slow        29.20      29.20
   rev03: hold fast          3.24       3.24

The routing needed one net, routed again in the scratch session with every
other wire held, and one checker round on one box. ``make patch-picture
PATCH_NAME=rev03`` drew the region (``runs/pictures/rev03_region.png``,
4.8 x 4.3 um): the two cells of the pair with changed pins, outlined, and
the three wire shapes of the rerouted net, coloured by layer. Sign-off of the result
with its own configuration (``signoff/agraffe_g2d_rev03.toml``) was run in
two parts, each with an ``--out`` of its own:

.. table:: Sign-off of the revision trial

   ===================================================  ==========================================================
   run                                                  result
   ===================================================  ==========================================================
   ``--only lock,design,bench,frozen,goals,equiv,``     PASS lock, design, bench (16 of 16, ID 0x47324403),
   ``structure,slack,routing,antenna,drc,lvs``          frozen (6 of 6: ports, pins, pin order, outline, clock
                                                        tree and base layers unchanged), equiv (against the
                                                        synthesis of the patched RTL), structure, slack (setup
                                                        +29.2 ps at SS, hold +3.1 ps at FF), routing, drc, lvs;
                                                        antenna not applicable; goals failed, because the outline
                                                        goal's figure comes from ``placement``, which this run
                                                        left out
   ``--only bench,placement,frozen,goals``              PASS, goals 5 of 5: cells_added 0 (at most 0),
                                                        nets_rerouted 1 (at most 4), the outline and the rate
   ===================================================  ==========================================================

``frozen`` counted one cell removed (``cells_removed`` 1) while keeping the
base layers unchanged; the edit table removes no cell, and which object the
check counts there was not read. The checks left out of both runs
(coverage, mutants, gatesim, size, rtl, crossings, macros, grid, power, ir,
corners, parasitics, clocks, electrical, sdc, constrained, exceptions) were
not run on the trial. The trial is not a release, and its variant
(``rev03``) is not part of ``make signoff``.

