ECO 1: STATUS.LAST_REJECT and ID revision 2 (run ``eco1``)
==========================================================

Release 1.2 gives software the cause of a rejected command push in STATUS
bits 6:5 and reads ID 0x47324402 (interface document, Registers and Command
push). The change came after release 1.1 was signed off, so it is made as a
functional ECO on release 1.1's routed database: ``rtl/``, ``tb/`` and
``flow/`` stay as they are, ``make signoff`` still builds release 1.1 first,
and the ECO's own configuration (``signoff/agraffe_g2d_eco1.toml``) signs
off the result with the same limits, a ``[frozen]`` table and the ECO's
goals. The method is in ``eco/README.rst``.

The patch
---------

The RTL patch (``eco/last_reject_rtl.patch``) adds two flops to
``g2d_regs`` beside IRQ's pending bits. A rejected PUSH writes the code of
the first failing condition of rule 2 (1 for CMD_PENDING, 2 for SRC_SIZE, 3
for DX or DY), a write of 1 to IRQ.REJECT clears it, and ``cfg_rst`` resets
it. The flops run on the ungated ``cfg_clk`` with a hold term, so that the
ECO needs no clock gate. The STATUS read mux takes the field at bits 6:5,
and the ID constant changes in bits 1:0.

The testbench patch (``eco/last_reject_tb.patch``) expects the new ID,
checks bits 6:5 in every full STATUS compare, and adds the field's cases to
the runs ``regs``, ``reset_clk`` and ``reset_cfg``: each code, two
conditions at once, a PUSH in the transfer right after an accepted one
(code 1 with the queue empty), the clear and the writes that leave the
field, a clear right after a reject and a reject right after a clear,
``rst_n`` alone, ``cfg_rst_n`` alone mid-traffic, a PUSH held while
CLK_READY is low and then rejected with its code, and an access in the first
cycle after each reset. Two transfer tasks start in the cycle right after
``reg_ack``, so that "the next transfer" is exactly that. The runs' total
time went from 1.86 s to 1.94 s (Verilator wall time, one sample each).

.. table:: The released testbench against the patched RTL, and the patched testbench against the released RTL

   ===========================  ============================================================================
   bench and RTL                result
   ===========================  ============================================================================
   released tb, patched RTL     only ``regs`` fails, 13 checks: four ID reads (0x47324402 for 0x47324401),
                                eight STATUS reads after a rejected PUSH (0x70 or 0x50 for 0x10), and one
                                in the queue case (0x3d for 0x1d)
   patched tb, released RTL     ``regs`` (20 checks), ``reset_clk`` (4) and ``reset_cfg`` (1) fail, each on a
                                LAST_REJECT or ID check; the other nine runs pass
   patched tb, patched RTL      every run passes
   ===========================  ============================================================================

The checks that expect 0 (after a clear, after ``cfg_rst_n``) cannot fail on
the released RTL, whose field is always 0. Mutant draws with seeds 2 to 9
put mutants into the clear, the reset and the reject conditions, and the
patched bench caught each of them; those draws were made on the bench before
its last change, which only tightened the back-to-back clear.

The design review of the patch (doc, Agraffe-G2D design review, E1) found
one fault with a failing case: the ECO's bench was still the released one,
which the testbench patch above answers. The reviewer's own directed bench
on the patched RTL passed every case of the review, and the hold estimate of
the new paths at FF before any repair was 13.2 ps or more.

The cone copy
-------------

``eco/cone_patch.py`` compared release 1.1's final database with the
synthesis of the patched RTL (variant ``eco1_synth``, 56,219 cells against
the release's 56,336, with every gate renamed):

::

   15 Liberty files, 576 cells with functions, 16384 patterns
   registers: 4 changed, 2 added, 0 removed
     changed u_regs.reg_rdata\[0\]$_SDFF_PP0_
     changed u_regs.reg_rdata\[1\]$_SDFF_PP0_
     changed u_regs.reg_rdata\[5\]$_SDFF_PP0_
     changed u_regs.reg_rdata\[6\]$_SDFF_PP0_
     added u_regs.last_reject\[0\]$_SDFFE_PP0P_
     added u_regs.last_reject\[1\]$_SDFFE_PP0P_
   new registers clocked by clknet_1_1__leaf_cfg_clk_local_1_net, the leaf of u_regs.irq_pending\[1\]$_SDFF_PP0_
   attempt 1: 63 cuts, 4 refuted by the SAT solver
     _47858_ of the new netlist is not the inverse of net16
     _47861_ of the new netlist is not the inverse of net16
     _47646_ of the new netlist is not u_regs.u_rect_gate.enable
     _49930_ of the new netlist is not net16
   (attempts 2 to 10 alike, each with one more buffered copy of the decode refuted)
   attempt 11: 65 cuts, 0 refuted by the SAT solver
   cells added: 44 (2 registers), cells removed: 26
   chain 7: 2 registers after u_regs.y0\[21\]$_DFF_P_, now 372 long
   the edited netlist matches the new one at every register and output on a second seed

The 11 attempts are the SAT solver refuting cuts that 16,384 simulated
patterns on two seeds had taken as equal: a net of the new netlist that
carries ``cfg_rst`` matched ``u_regs.u_rect_gate.enable``, which differs
only on a write to RECT, and three nets matched a chain of buffered copies
of one decode, each tried in turn. The reset term is then copied and the
decode built from its gates.

The layout
----------

``eco/eco1.tcl`` placed the new cells with every start cell locked (44
cells, largest move from their start point 1.4 um, no start cell moved). The
new paths needed no hold buffer at the 10 ps margin: their worst hold at FF
on the extracted start with the new nets unextracted was 10.67 ps, and their
worst setup 350 ps. The report:

::

   new paths before repair: setup 350.45 ps, hold 10.67 ps (14 register pins)
   new paths after repair: setup 350.45 ps, hold 10.67 ps
   nets whose wires run over a new cell, routed again: 57 (_00460_ _00461_ _00464_ _00465_ _00635_ _00663_ _01079_ _01084_ _01090_ _01091_ _01098_ _09818_ _09822_ _09849_ _09869_ _09876_ _11005_ _11053_ _11056_ _11057_ _11060_ _11064_ _11067_ _11070_ _11074_ _11075_ _11077_ _11528_ clknet_1_1__leaf_u_regs.dy_clk clknet_2_0__leaf_u_regs.rdata_clk clknet_1_0__leaf_u_regs.rect_clk clknet_1_0__leaf_u_regs.src_size_clk clknet_1_1__leaf_u_regs.u_x0_gate.gated_clk clknet_1_1__leaf_u_regs.u_y0_gate.gated_clk net14800 net14856 net14857 net14792 _48122_ _48257_ _48271_ _48279_ _48288_ _48305_ _48307_ _48325_ _48326_ _48350_ _48373_ _48443_ _48450_ _50347_ _50440_ net224 u_regs.u_dy_gate.enable u_regs.u_rect_gate.enable u_regs.u_y0_gate.enable)
   new paths after routing: setup 317.86 ps, hold 11.88 ps (both corners)
   cells added: 44 (4 INVx1_ASAP7_75t_R, 4 OR3x1_ASAP7_75t_R, 1 OA21x2_ASAP7_75t_R, 1 NOR2x1_ASAP7_75t_R, 1 OR3x1_ASAP7_75t_SL, 2 OR2x2_ASAP7_75t_SL, 1 OR5x1_ASAP7_75t_SL, 1 AND4x1_ASAP7_75t_SL, 2 OAI21x1_ASAP7_75t_R, 2 AND3x1_ASAP7_75t_R, 4 AO21x1_ASAP7_75t_R, 4 OA222x2_ASAP7_75t_R, 2 AOI21x1_ASAP7_75t_R, 2 AND2x2_ASAP7_75t_R, 5 OA22x2_ASAP7_75t_R, 3 OA211x2_ASAP7_75t_R, 1 OR4x1_ASAP7_75t_SL, 1 AND5x1_ASAP7_75t_R, 1 INVx1_ASAP7_75t_L, 2 SDFHx1_ASAP7_75t_L)
   cells removed: 26 (1 AOI21x1_ASAP7_75t_R, 1 OA33x2_ASAP7_75t_R, 2 AND2x2_ASAP7_75t_R, 3 NOR2x1_ASAP7_75t_R, 3 OA21x2_ASAP7_75t_R, 3 OA22x2_ASAP7_75t_R, 4 OA211x2_ASAP7_75t_R, 3 OA222x2_ASAP7_75t_R, 4 AO21x1_ASAP7_75t_R, 1 OR3x1_ASAP7_75t_R, 1 INVx1_ASAP7_75t_R)
   nets emptied and removed: 26
   cells moved: 0
   nets with changed pins, routed again: 111
   nets beside them routed again: 57
   detailed routing violations: 0
   antenna violations: 0
   slack (ps)       before      after
   setup slow        16.66      16.66
   hold slow         24.10      24.10
   setup fast       201.88     201.87
   hold fast          7.85       7.86

Routing took ten attempts:

#. ``detailed_route`` on the whole database, after the incremental global
   route. The router works through every tile of the die: its first
   iteration took 16 min 49 s on eight threads at 24 GB and left 1,706
   violations across the die, 598 of them M1 spacing, and the second went
   no faster. It was stopped, since it was a first route in all but name
   and would have moved many nets.
#. The changed nets alone in a scratch session (``eco/route_nets.tcl``),
   from the DEF, with every other net made special and its wires copied as
   special wiring, so that the router sees them as fixed. The changed nets
   routed in seconds a round; where a violation against a fixed wire
   remained after 16 iterations, the fixed net that it named was routed
   again in the next round (two rounds). The wires were copied back by the
   wire decoder and encoder (``eco/copy_wires.tcl``), which gave every one
   of 649 sampled nets back shape for shape. Sign-off then failed two
   checks: ``lvs`` found two shorts, ``clknet_1_1__leaf_u_regs.dy_clk`` to
   ``scan_en`` and ``clknet_1_1__leaf_u_regs.u_y0_gate.gated_clk`` into
   ``u_regs.last_reject[1]``, and ``electrical`` found ``reg_wdata[1]``
   reading new logic without its input buffer. The shorts were start wires
   on M2 over the sites that the new flops took: SDFH has pins on M2, and
   the special copy had also left out the wires' patches, which the path
   iterator does not return. The port was a cut chosen on the port's own
   net rather than on its buffer's output.
#. The same with three fixes: nets whose M1 or M2 wires or patches run
   over a new cell are routed again from the first round (57 nets, six of
   them clock leaf nets of ``u_regs``), patches are copied into the special
   wiring, and a port's own net is never a cut. The scratch route then
   closed in its first round, and sign-off passed every check but two:
   ``routing`` found 22 corner-spacing violations (M2, M3, M4) and ``drc``
   11 (M2.S.6, M3.S.6), all between a routed net and a fixed one in the
   ECO's region, and ``scan_en``, which was routed again across the die.
   The router holds corner spacing between the nets that it routes but not
   against special wiring. Its own checker (``drt::check_drc``) on the
   whole block found those 22 beside 47 that the start has too, in 139 s.
#. The same, with the checker on the whole block after each copy-back, the
   start's findings set aside, and the nets that a new finding names routed
   again in the next round, with the rest of the list. Each round routed the
   whole list again from the start's DEF, so the findings moved rather than
   closed: 22, 15, 17.
#. The nets within 0.2 um of each finding freed as well: 22 from the
   checker, then 6 and 4 from the scratch route, then none. The checker
   after that round did not finish: it needs about 25 GB for the whole die,
   and it was killed for memory beside the release build's detailed route.
   Each round still routed the whole, growing list again.
#. The wires of a clean round kept, and only the nets near the checker's
   new findings routed again, alone, from a DEF written after the
   copy-back, still with the 0.2 um margin: 22 findings freed 195 nets,
   whose new wires brought 53 findings, which would have freed 406. The
   freed neighbours bring more findings than they clear.
#. The wires of a clean round kept, and only the nets that each new finding
   names routed again (margin 0, commit dedc509, on the first build of this
   session): 22, 26, 14 and 17 findings in rounds one to four, each round
   freeing 19 to 41 nets. A freed neighbour's new wires meet other fixed
   wires as the ECO's did, so the findings moved from net to net. The build
   was stopped after round four. The router's checker on the whole die had
   grown to 37 GB (resident, sampled in round four).
#. Keep-outs (commit 55dad46): a finding sends only the ECO's own nets that
   it names into the next round, and a routing obstruction over the
   finding's box, grown by 0.03 um on its layer, keeps them off the spot;
   the fixed neighbour stays as it is. The checker reads only 10 um boxes
   around the nets just copied back, on the start and on the patched block,
   so that a finding of the start's own, or one at a box's edge, is set
   aside: in round one it read 8 boxes, found the same 22 findings as the
   whole-die check, and 49 of the start's own, at 3.5 GB. Round two's
   scratch route left four violations: a short between an own net and a
   fixed one, and three where an own net's pin on M2 lay beside a keep-out.
   Its next step would have freed a clock trunk net near the short, so the
   run was stopped.
#. The same, where a scratch route that cannot keep a net clear of a
   keep-out drops that keep-out and frees both nets of the finding that made
   it, and where no clock net is freed unless a finding names it (commit
   ba362fc): the checker found 22, 18 and 6 in rounds one, three and five,
   with 39 keep-outs in place and 7 dropped; rounds two, four and six were
   scratch routes that left 4, 5 and 2 violations beside keep-outs. Each
   rerouted net still met a fixed wire at a corner about as often as the
   ECO's first nets had. It was stopped in round six, and the experiment
   below replaced it.
#. The held nets as routing obstructions in place of special wiring, shape
   for shape (vias as their cut and enclosure boxes, patches included), and
   the net made special with no wiring, so that the router ignores it. Tried
   first by hand on the DEF of round one: the 168 nets routed with no
   violation in six iterations (3 min 28 s on eight threads, 10.8 GB), and
   the checker on the copied-back block found 4 findings beyond the start's,
   all at one end of line of one net on M3, against 22 corner-spacing
   findings with special wiring. The router holds corner spacing and
   end-of-line keep-out against obstructions, but not against special
   wiring. This is the ECO of release 1.2 (commit 010a354), with the keep-out
   rounds of the two attempts before it for what the checker still finds:

::

   routing round 1: the checker read 8 boxes around the 168 nets copied back, which hold 49 findings of the start's own
   routing round 1: 4 keep-outs so far, 0 dropped
   routing round 1: 4 violations from the checker, 1 nets that they name and 0 more within 0 um of them routed again: net14857
   routing round 2: the checker read 2 boxes around the 1 nets copied back, which hold 21 findings of the start's own

The round-one findings were the same four as in the trial: the net's end of
line on M3 at (55.87, 190.54) um. Round two routed it again around a keep-out
and the checker found nothing new, so the loop ended; in all, 168 nets were
routed by the ECO, and sign-off counts 192 nets rerouted (``frozen``). The
DEFs of the start and of the ECO differ in 192 nets as well
(``eco/rerouted_nets.py``): 44 new, 26 removed with the swept gates and 122
whose entry changed. The development run and the release
build of commit 010a354 wrote the same ``6_final.odb``, byte for byte.

Before and after
----------------

The sign-off runs of both configurations on the release 1.2 build (commit
010a354), set side by side by ``scripts/compare_reports.py``. The ECO adds
18 cells net, 298 um of signal wire and 549 vias; the ECO's own slack is not
the block's worst at either corner (ECO report: 317.86 ps setup, 11.88 ps
hold), and the block's worst hold at FF moved by +0.20 ps; which endpoint
it is now was not read.

.. table:: Release 1.1 and ECO 1, sign-off figures

   =============================  ===========  =======
   figure                         release 1.1  ECO 1
   =============================  ===========  =======
   setup slack, func at SS (ps)   +16.66       +16.66
   setup slack, shift at SS (ns)  +5.308       +5.310
   hold slack at FF (ps)          +7.93        +8.13
   hold slack at SS (ps)          +24.10       +24.10
   timed endpoints                43,887       43,895
   excepted endpoints             1,274        1,278
   registers                      10,289       10,291
   synthesized cells              56,336       56,219
   placed cells                   61,791       61,809
   cell area (um2)                9,009.8      9,012.0
   utilisation (%)                56.09        56.10
   signal wire (um)               389,133      389,431
   vias                           622,356      622,905
   router checker markers         0            0
   DRC deck violations            0            0
   DRC stock markers              66,166       66,216
   power at the workload (mW)     71.610       71.611
   leakage (mW)                   2.002        2.002
   clock power (mW)               4.379        4.379
   static IR drop (%)             0.705        0.705
   mean clk latency at SS (ps)    299.5        299.5
   clk skew at SS (ps)            41.5         41.5
   port-register skew (ps)        19.0         19.0
   clock slew (ps)                33.4         33.4
   =============================  ===========  =======

What failed or went unchecked
-----------------------------

* Nine routing attempts failed or were stopped, as listed above. The
  method that closed has served this one ECO, whose nets lie in one region
  of the register file, and the two attempts before it left rounds that
  did not converge; an ECO elsewhere may need more rounds.
* The ECO's own checker rounds read only 10 um boxes around the nets routed
  in each round, set against the start's findings in the same boxes. The
  whole die is checked only by sign-off's ``routing`` check.
* Sign-off's DRC deck ran on 72 of the die's 357 windows (its note). The
  ECO's region is among them: the deck's markers there (x 45 to 70 um, y
  180 to 202 um) are all in rules that stock blocks break too. The other
  windows were not checked.
* The hold estimate before routing read the new nets without parasitics;
  the routed and extracted figure (11.88 ps at FF, ECO report) and
  sign-off's (+8.14 ps at FF, the block's worst, not on a new path) are
  the ones that count.
* ``scan_en`` and seven clock leaf nets (six that ran over new cells, and
  the leaf that gained the new flops) were routed again; sign-off's
  ``clocks`` check read the same latency and skew to 0.1 ps, and
  ``frozen`` found no clock-tree change.
* No spare cells: the 44 new cells took free sites, which a metal-only
  change could not.
