Flow extraction with the platform's cut resistances (run ``rcfix``)
===================================================================

ORFS sources ``flow/rc.tcl`` whenever it loads a stage, and the database
keeps the cut resistances that the file scales for the parasitic estimate.
The flow's final report and the ECO's first extraction read them, so their
SPEF had 44% more resistance per net than sign-off's extraction (run record
Closure run on the re-frozen RTL, section Correlation with sign-off). Run
``closure`` and release 1.0 read -7.74 ps after routing where sign-off
gives +20.64 ps, and their ECO made ten setup swaps that were not needed.
``make checks`` reads the ECO's final SPEF for its clock reports, so those
too were off.

Change
------

* ``flow/finish/final_report.tcl`` (``PRE_FINAL_REPORT_TCL``) sources the
  platform's ``setRC.tcl`` before it sets the M8 and M9 resistance, so that
  the final report extracts with the platform's cut resistances.
* ``flow/eco/eco.tcl`` writes the database that it read, after the
  platform's values are set, to ``eco_before.odb`` in the objects folder,
  and its first extraction reads that copy, as its last one reads
  ``6_1_fill.odb``.

The change alters the inputs of the finish and ECO stages only.

Run
---

Variant ``rcfix`` is a work tree of commit 6135df6 with the change. Its
build folder started from a copy of release 1.0's build up to detailed
routing, whose stages have the same input hashes, so ``make eco-gds`` ran
the final report, the ECO, the ECO's report and its GDS again (finish on
twelve threads, the ECO on twelve). ``make checks`` and a full sign-off run
(``--out build/signoff/rcfix``, eleven jobs) followed on 2026-12-21.

.. table:: Release 1.0 against run ``rcfix``

   ==========================================  ==============  ==============
   figure                                      release 1.0     ``rcfix``
   ==========================================  ==============  ==============
   final report, setup at SS (before ECO)      -7.74 ps        +20.64 ps
   final report, hold (before ECO)             +4.99 ps        +7.20 ps (1)
   ECO's first extraction, setup at SS         -7.74 ps        +20.64 ps
   ECO's first extraction, hold at FF          +9.02 ps        +11.48 ps
   ECO swaps for setup                         10              0
   ECO swaps for hold                          10              3
   ECO's last extraction, setup at SS         +20.64 ps       +20.64 ps
   ECO's last extraction, hold at FF          +11.48 ps       +11.48 ps
   ECO's final report, setup at SS             +5.95 ps        +20.64 ps
   ECO's final report, hold                    +9.14 ps        +10.41 ps (1)
   make checks, clk port skew at SS            41.7 ps         39.7 ps
   make checks, clk mean insertion at SS       378.8 ps        372.3 ps
   make checks, clk port skew at FF            23.4 ps         21.3 ps
   make checks, clk mean insertion at FF       227.8 ps        221.1 ps
   make checks, SLVT cells                     5,835           5,828
   sign-off                                    PASS            PASS
   ==========================================  ==============  ==============

(1) With the SPEF read once and the carried SDC, as below. With both
changes below, +11.48 ps before and after the ECO.

Sign-off's clock figures are 39.7 ps of port skew and 372.3 ps of mean
insertion at SS, and 221.1 ps at FF (release 1.0), so ``make checks`` now
reads sign-off's values. The three hold swaps (``scan_in_1_buffer`` and
``scan_in_2_buffer`` from L to R, ``_97070_`` from SL to R) raise
endpoints below the ECO's hold margin; the worst hold slack stays at
11.48 ps.

Sign-off of ``rcfix`` read **SIGNOFF PASS agraffe_g2d: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults**. The lock
check was not applicable because the work tree had no locked limits beside
it; the limits file that it read is the repository's. Against release 1.0
every figure of its report is the same except power, which fell from
72.350 to 72.349 mW (leakage 2.0404 to 2.0399 mW) with seven fewer SLVT
cells: setup +20.641 ps (func, SS), hold +11.478 ps (FF), clock skew
91.4 ps, port skew 39.7 ps, 63,919 cells, 391,407 um of wire, IR drop
0.70%, and ``record`` passed 17 of 17 items.

The change is in the flow from the commit that adds this record. A clean
``make signoff`` of that commit runs every stage up to detailed routing as
release 1.0 did (same input hashes) and the finish and ECO stages as run
``rcfix`` did; that clean build was not run.

Per-corner SPEF in the final report
-----------------------------------

The final report's hold slack after the ECO (+10.41 ps) was below the ECO's
and sign-off's +11.48 ps at FF on the same database. ORFS's final report
reads its SPEF once, with no corner. Loaded in OpenROAD with both corners,
run ``rcfix``'s final database read +10.405 ps of hold at FF with the SPEF
read that way, and +11.478 ps with the same SPEF read with ``-corner`` for
each corner (setup +20.641 ps either way). ``flow/finish/final_report.tcl``
therefore wraps ``read_spef`` so that a call without ``-corner`` reads the
file once for each corner of ``CORNERS``; this changes the finish stage's
inputs again.

With the wrapper, ``make eco-gds`` ran the finish stage, the ECO, its
report and its GDS once more on the same build (second pass of ``rcfix``,
work tree of commit c49f8df with the change):

* The ECO's final report reads setup +20.64 ps and hold +11.48 ps, sign-off's
  figures.
* The final report before the ECO reads hold +7.08 ps (against +7.20 ps
  with one read), on the path from ``scan_in[1]`` through
  ``scan_in_1_buffer`` to ``u_src_unpack.u_decode.record_words[91]``
  (``SI``). The ECO's session, on the same database and SPEF, reads +11.48
  ps at FF, as sign-off does. The SDC that ORFS carries to the report holds
  port budgets whose reference registers were chosen on the clock tree
  before routing (``scan_in[1]`` against
  ``u_encode.g_assembly[7].stored[42]``), while the ECO sources the flow's
  SDC again after reading the parasitics and so takes them from the routed
  tree (``scan_in[1]`` against a register of ``u_dst_unpack.u_decode``).
* The ECO made the same three swaps. ``6_final.odb``, ``6_final.v`` and
  ``6_final.def`` of both variants are the same byte for byte, their SPEF
  differ only in the ``*DATE`` line, and their GDS only in its dates (KLayout's
  ``LayoutDiff`` finds the same geometry). Sign-off reads these files, so
  the first pass's sign-off stands for the second and was not run again.

Port budgets from the routed tree in the final report
-----------------------------------------------------

The wrapper of ``read_spef`` in ``flow/finish/final_report.tcl`` therefore
also sources the flow's SDC again, with the clock tree built, once the
parasitics are read, as the ECO does. A third pass of ``make eco-gds`` on
the same build (work tree of commit b2598b0 with the change):

* The final report before the ECO reads setup +20.64 ps and hold +11.48 ps,
  sign-off's figures, where it read +7.08 ps of hold.
* The ECO made the same three swaps, and its final report reads +20.64 ps
  and +11.48 ps as before.
* ``6_final.odb``, ``6_final.v`` and ``6_final.def`` of the finish stage
  and of the ECO are the same byte for byte as the first pass's, the SPEF
  differs only in its ``*DATE`` line and the GDS only in its dates. The
  first pass's sign-off stands for this one too and was not run again.

Other figures of the flow's reports
-----------------------------------

The final report's own drop analysis uses the flow's default activity
(178 mW at 0.63 V) and reads 3.94% on VDD and 3.49% on VSS after the ECO
(4.59% and 4.34% in release 1.0, with the scaled cut resistances).
Sign-off's ``ir`` check, at the workload's 72.3 mW, reads 0.70%. No figure
of the README or the integration notes comes from the flow's analysis, and
the gap between the two was not traced beyond the power.
