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
   final report, hold (before ECO)             +4.99 ps        +7.20 ps
   ECO's first extraction, setup at SS         -7.74 ps        +20.64 ps
   ECO's first extraction, hold at FF          +9.02 ps        +11.48 ps
   ECO swaps for setup                         10              0
   ECO swaps for hold                          10              3
   ECO's last extraction, setup at SS         +20.64 ps       +20.64 ps
   ECO's last extraction, hold at FF          +11.48 ps       +11.48 ps
   ECO's final report, setup at SS             +5.95 ps        +20.64 ps
   ECO's final report, hold                    +9.14 ps        +10.41 ps
   make checks, clk port skew at SS            41.7 ps         39.7 ps
   make checks, clk mean insertion at SS       378.8 ps        372.3 ps
   make checks, clk port skew at FF            23.4 ps         21.3 ps
   make checks, clk mean insertion at FF       227.8 ps        221.1 ps
   make checks, SLVT cells                     5,835           5,828
   sign-off                                    PASS            PASS
   ==========================================  ==============  ==============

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

What is still off
-----------------

The final report's hold slack (+7.20 ps before the ECO, +10.41 ps after)
is below the ECO's and sign-off's +11.48 ps at FF on the same database. The
cause was not traced. The sign-off command's guide to closing (``signoff help closing``) names the
stock final report reading its SPEF for one corner only as a cause of such
a gap at the fast corner.
