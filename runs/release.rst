Releases
========

A release is ``make signoff`` on a clean checkout of one commit, with an
empty build folder, followed by ``make views`` and ``signoff run
--release`` on that build. Each flow stage runs at the thread count of its
``THREADS_<stage>`` line in the Makefile, so that the placer, the resizer and
the router give the same result again. A release has to give the sign-off
verdict and the figures of the run that it repeats, within the limits'
``record_percent``. Every build below ran on a clone of the repository in a
folder of its own, with the locked limits beside it and ``build`` linked to
an empty folder.

.. table:: Releases

   =======  =======  ===============  ==================================================  ==========
   release  commit   run              what it brought                                     build
   =======  =======  ===============  ==================================================  ==========
   1.0      04439f1  ``release``      RTL frozen at 35759a9, flow of run ``closure``      2 h 45 min
   1.1      c8e1119  ``trunk``        the clock tree of run record Clock trunk to         1 h 50 min
                                      sign-off
   1.2      010a354  ``eco1``         STATUS.LAST_REJECT and ID 0x47324402 by ECO 1 on    2 h 37 min
                                      release 1.1's database
   1.3      fa51092  ``spin``         ECO 1 in the RTL, spare cells and revision bits,    4 h 47 min
                                      built again from synthesis
   =======  =======  ===============  ==================================================  ==========

Release 1.0
-----------

Release 1.0 is commit 04439f1. It holds the RTL frozen at commit 35759a9
(two pixel lanes, nine SRAM macros, full scan in eight chains), the flow of
run ``closure`` with each stage pinned to closure's thread count, the
post-route ECO, the checks of ``make checks``, the hand-off views of ``make
views`` with their checks, and the integration notes.

Both builds of release 1.0 ran ``make signoff NUM_CORES=11`` (``NUM_CORES``
serves the checks and sign-off; the stages keep their own counts).

First build: commit f2c4026, stopped with the machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 05:41 UTC on 2026-12-21. The machine was stopped at about 10:43
UTC, during the build's sign-off run, which ended with it; its logs and
databases went with the machine. What follows was read from the build while
it ran.

.. table:: First build, stage times

   =====================================  ========
   stage                                  time
   =====================================  ========
   synthesis (Yosys)                      3:38
   floorplan                              about 4:30
   global placement                       20:31
   resizer after placement                3:54
   detailed placement                     4:33
   clock tree                             9:02
   global routing                         46:03
   detailed routing (27.4 GB at peak)     2:47:55
   final report                           7:22
   =====================================  ========

Against run ``closure``'s build folder, compared with ``cmp``:

* The same, byte for byte: the synthesized netlist ``1_2_yosys.v``,
  ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``, the scan chain and
  slice slot reports, ``5_route.odb``, ``6_final.odb`` and ``6_final.v``.
* At global routing, ``5_1_grt.odb`` differs, but its route guides and
  segments are the same, and its SDC differs only in the order of two
  derate lines.
* ``1_synth.odb`` and ``2_floorplan.odb`` differ; how was not examined.
  Their successors are the same.

Detailed routing went through the same rounds of violations as closure's
(17,942 at the first, none at the end). The ECO made the same 20 swaps, and
its figures were closure's: setup at SS from -7.74 ps to +20.64 ps, hold at
FF from +9.02 ps to +11.48 ps. ``make checks`` passed, with each of its
negative runs failing as written. The sign-off verdict was not obtained.

Second build: commit 04439f1, the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commits between f2c4026 and 04439f1 change documents, run records and
the scripts of ``make views``, ``make correlation`` and ``make rudy-map``;
every flow stage from synthesis to the ECO has the same input hash at both,
as the stamps that ``make -n eco`` writes on a clean clone of each show.
This build ran on a new machine of the same kind (15 cores, 48 GB, the
tools as installed on it).

``make signoff`` started at 10:44:53 UTC on 2026-12-21 and ended at
13:30:07 UTC: 2 hours 45 minutes (9,914 s). Stage ends are the files'
times; the times in brackets are the tools' own.

.. table:: Release build, stage times

   ==============================  ========  =====================================
   stage                           ended     time
   ==============================  ========  =====================================
   synthesis                       10:47:23  2:30 (Yosys 2:07)
   floorplan                       10:49:07  1:44
   global placement                10:58:04  8:57 (the placer 8:24)
   resizer, detailed placement     11:01:52  3:48
   clock tree                      11:05:47  3:55
   global routing                  11:29:20  23:33
   detailed routing                12:51:41  1:22:21 (26.9 GB at peak)
   fill, final report              12:57:19  5:38
   ECO and its report              13:05:15  7:56, with its GDS
   make checks                     13:13:56  8:41
   sign-off                        13:30:07  16:11 (slowest check 963 s)
   ==============================  ========  =====================================

The machine was about twice as fast as the first build's: global
placement 8:24 against 20:31, detailed routing 1:22:21 against 2:47:55.

Result
~~~~~~

* Detailed routing went through the same rounds as run ``closure``
  (17,942, 2,398, 1,615, 41, 4, 4, 0 violations). Global routing gave
  closure's +14.0 ps at SS and 63,919 cells without taps.
* The ECO made closure's 20 threshold-voltage swaps (ten for setup, ten
  for hold), with closure's figures: setup at SS -7.74 to +20.64 ps, hold
  at FF +9.02 to +11.48 ps.
* ``make checks`` passed, each negative run failing as written.
* Sign-off: **SIGNOFF PASS agraffe_g2d: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.** The ``record`` check passed 17 of 17
  items: every main figure lies within 2% of ``runs/signoff.csv``. The
  figures are closure's to the last digit: setup +20.641 ps (func, SS),
  +5.3135 ns (shift, SS), hold +11.478 ps (FF), clock skew 91.4 ps, port
  skew 39.7 ps, clock slew 32.5 ps, mean insertion 372 ps at SS, 63,919
  cells, 9,191.3 um2 of cells, 56.6% utilization, 391,407 um of wire with
  627,656 vias, 72.35 mW, IR drop 0.70% (4.44 mV), 66,219 stock DRC
  markers and no other.
* ``make views`` (four threads) passed every check on the ECO's database
  and failed each negative run as written. Its port timing equals the
  figures of the integration document: streams inputs 62.8 ps setup at SS
  and 25.2 ps hold at FF, outputs 253.9 and 48.3 ps; register port 1300.8
  and 21.9 ps, 1833.8 and 31.9 ps. The timing model check read every arc
  within 0.000 ps of the block (420 clock-to-output arcs, 8 clock tree
  arcs).
* ``signoff run --release`` on the same build (eight jobs, beside
  ``make views``), 13:30 to 13:50 UTC: **SIGNOFF PASS agraffe_g2d: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults**, with
  every release bar met (``release`` true in its report) and nothing not
  run. Its notes say what the checks left out or estimated, as in the
  sign-off run: timing, power and IR drop through the SRAMs rest on their
  typical-only views; the equivalence of the final netlist with the RTL is
  not a full proof (153 of 32,098 compare points rest on 20,000 random
  cycles, and the scan outputs are compared with ``scan_en`` low only); the
  DRC deck ran on 72 of the die's 357 windows; LVS traced metal and vias to
  the cells' pins, since the kit has no device deck; IR drop is static.

The routed block, drawn by the ECO's final report:

.. image:: pictures/routed_release.png
   :width: 300

After release 1.0 the flow changed in the finish and ECO stages only. The
final report and the ECO's first extraction now read the platform's cut
resistances, where they had read those that ``flow/rc.tcl`` scales for the
parasitic estimate (44% more resistance per net than sign-off's
extraction). On release 1.0's routed database (run ``rcfix``) the final
report then read +20.64 ps at SS, sign-off's figure, against -7.74 ps, and
the ECO made 3 swaps, all for hold, in place of 20. The final report also
reads its SPEF for each corner and sources the flow's SDC again, so that its
port budgets follow the routed tree: it gives sign-off's hold, +11.48 ps at
FF, where it gave +4.99 and +9.14 ps. Run ``trunk`` and release 1.1 are clean
builds with these changes.

Release 1.1
-----------

Release 1.1 is commit c8e1119. It keeps release 1.0's RTL, placement and
outline and brings the clock tree of run ``trunk`` (run records Clock tree
of release 1.0 and Clock trunk to sign-off): an H-tree trunk of two buffered
levels of our own, clock gates with more than 96 registers copied next to
their registers, the builder only below the gates and without dummy loads,
and hold repaired to 5 ps after the tree and to 15 ps after global routing.

``make signoff NUM_CORES=11`` on a clean checkout of commit c8e1119 ran from
23:49 UTC on 2026-12-21 to 01:39 UTC on 2026-12-22 (1 hour 50 minutes).
Every stage database through the ECO's ``6_final.odb`` was byte-identical
with run ``trunk``'s, a clean build of commit 3ea2900 that took 1 hour 52
minutes, and every sign-off figure was equal but the RTL simulation time.

* Sign-off: **SIGNOFF PASS agraffe_g2d, 29 passed** (``record`` 17 of 17;
  not applicable: frozen, antenna, rebuilt, levels, faults). On run
  ``trunk`` the ``record`` check had failed alone, on release 1.0's
  figures, until ``runs/signoff.csv`` was renewed with ``--record``.
* ``signoff run --release`` on the same build, 01:40 to 01:52 UTC: passed,
  with ``release`` true and nothing not run.
* ``make views`` passed, with port reports equal to the integration notes,
  and ``make clock-power`` passed.

A top level closed against release 1.0 must balance its clock to the new
latency (299, 230 and 191 ps at SS, TT and FF, against 372, 276 and 221 ps),
as the integration notes say.

Release 1.2
-----------

Release 1.2 is release 1.1's database with ECO 1 (run record ECO 1), which
adds STATUS.LAST_REJECT and reads ID 0x47324402. ``make signoff`` builds
release 1.1 and signs it off with ``signoff/agraffe_g2d.toml``, then makes
the ECO and signs it off with ``signoff/agraffe_g2d_eco1.toml``.

``make signoff NUM_CORES=12`` on a clean checkout of commit 010a354 ran
from 17:32 to 20:09 UTC on 2026-12-22 (2 hours 37 minutes), beside a CI
rehearsal, a ``--record`` run of the ECO configuration on a copy of the
same databases and the ``--release`` run below. Its release 1.1 part gave
``base_eco/6_final.odb`` byte for byte as the development copy of the same
session, and ECO 1's ``6_final.odb`` was byte-identical with the
development run of the same commit.

* Sign-off of release 1.1's database: **SIGNOFF PASS agraffe_g2d, 29
  passed** (``record`` 17 of 17; not applicable: frozen, antenna, rebuilt,
  levels, faults).
* Sign-off of ECO 1: **SIGNOFF PASS agraffe_g2d_eco1, 30 passed** (goals 9
  of 9, ``frozen`` 7 of 7, ``record`` 17 of 17; not applicable: antenna,
  rebuilt, levels, faults).
* ``signoff run --release`` on the same build: ``agraffe_g2d`` passed
  (19:39 to 20:05 UTC), with ``release`` true and nothing not run;
  ``agraffe_g2d_eco1`` passed (20:19 to 20:35 UTC), with ``release`` true
  and nothing not run.
* ``make views`` (19:56 to 20:06 UTC, started once ECO 1's database and
  GDS were written, beside its sign-off run) passed every check and its
  negative runs, and its pin comparison with release 1.1's abstract passed
  (602 pins); the port reports are those of the integration notes.
* ``runs/signoff.csv``: the ECO configuration's rows were renewed with
  ``--record`` on the checks that carry recorded figures (bench, size,
  placement, power, slack, constrained, exceptions; ``routing`` left out,
  its wire length within 4 um of the row); only the hold slack changed
  (0.008135 ns for 0.007911). ``signoff run`` refuses ``--record`` beside
  ``--release``. Release 1.1's rows stand: its sign-off read them again
  within the record's 2% (17 of 17).

Three earlier builds of this session were stopped: the build of commit
dedc509 after its release 1.1 part had read SIGNOFF PASS (29 passed) and
ECO 1's routing rounds had not converged (run record ECO 1, attempt 7), and
the builds of 55dad46 and ba362fc during their release 1.1 part, once the
development runs of their ECO routing had failed (attempts 8 and 9).

Release 1.3
-----------

Release 1.3 is the base-layer spin of run record Spin, and its release
commit is fa51092. Its build ran in a clone with ``build`` linked to an
empty folder. ``make signoff NUM_CORES=12`` ran
without a stop on commit bdc11b5 from 16:45 to 21:32 UTC on 2026-12-23
(4 h 47 min, of which detailed routing took about 2 h 40 min). Its final
database is run ``spin``'s byte for byte (``base_eco/6_final.odb``, sha1
fb4d743a3b253bf30469e1b28dce21eaf81e35c9), its ``make checks`` passed, and
its sign-off read SIGNOFF PASS (28 passed; ``lock`` not applicable, since the
locked files were not yet beside the clone).

``make views`` on the same build then found the cause of the scan inputs'
hold of -5.0 ps in the port report: the report read the constraints before
the parasitics, and the constraints' helper picks the port budgets'
reference register by its clock arrival when they are read. Without wires it
picked ``u_outh_skid.spare_data[18]``, whose clock arrives 8 ps before the
register that the same session picks with the SPEF loaded, so every input
hold margin at FF read up to 8 ps low. The hand-off constraints were written
with no parasitics at all and named ``u_outh_skid.m_data[18]`` and
``u_regs.x0[0]``. Commit fa51092 reads the SPEF first in both, which gives
``u_src_unpack.u_decode.g_row[0]...`` and ``u_regs.y0[14]``, and the scan
inputs' hold at FF then reads +3.1 ps, sign-off's worst. Its flow and check
inputs are bdc11b5's, so the clone was brought to it, and ``make views``
rebuilt only the port reports and the constraints and passed every view
check (21:36 to 21:45). With the locked limits put beside the clone,
``signoff run --release`` on commit fa51092 then read SIGNOFF PASS (29 passed, record 17 of 17) at 22:05.

The earlier build of release 1.3 (commit 108f3b2) wrote the same database,
but it was stopped at detailed routing and continued at another commit, and
its hand-off constraints named the reference registers picked without
wires.

Releases 1.1 and 1.2 are built again from their commits (c8e1119 and
010a354) with ``git checkout`` and ``make signoff``, and such a build gives
the same database and views. Its sign-off passes ``lock`` only against the
locked files of its time, since the locked testbench is now release 1.2's.

Targets of releases 1.0 to 1.2
------------------------------

Each column comes from the sign-off run on a clean build of its commit and,
where named, its ``make checks`` and ``make views``: release 1.0 (commit
04439f1, run ``release``), release 1.1 (commit c8e1119, run ``trunk``) and
release 1.2 (commit 010a354, run ``eco1``). Sign-off timed every mode at SS
and FF with extracted parasitics and 5% OCV. Release 1.2 met every target.
Clock latency and skew have no limit of their own and were only reported,
and DRC, LVS and antennas were met as judged.

.. table:: Targets of releases 1.0, 1.1 and 1.2

   ===========================  ==============================  ==============================  ================  ===============================
   target                       limit                           release 1.0                     release 1.1       release 1.2
   ===========================  ==============================  ==============================  ================  ===============================
   main clock, setup at SS      889 ps, 27 ps uncertainty       +20.6 ps (func), +5.31 ns       +16.7 ps (func),  +16.7 ps (func), +5.31 ns
                                                                (shift)                         +5.31 ns (shift)  (shift)
   hold at FF                   8 ps uncertainty                +11.5 ps                        +7.9 ps           +8.1 ps
   configuration clock          4 ns                            met                             met               met
   modes                        func, and shift at 100 MHz      both timed at SS, TT and FF     the same          the same
   full scan                    every flop                      10,289 flops in 8 chains        the same          10,291 flops, chain 7 372 long
   port budgets                 400, 360, 445 ps; 2.0 ns        port-register skew 39.7 ps at   19.0 ps           19.0 ps
                                                                SS (limit 44.45)
   clock slew                   60 ps at TT                     32.5 ps                         33.4 ps           33.4 ps
   clock latency and skew       no limit of their own           mean 372 ps, skew 91.4 ps at    mean 299 ps,      mean 299 ps, skew 41.5 ps
                                                                SS                              skew 41.5 ps
   exceptions between the       only the crossings' own         305 endpoints in func; a        305               305
   clocks                       registers                       planted path fails
   SLVT share                   at most 25% of cells            9.1%                            8.9%              8.9%
   outline, pins, layers        168.480 x 202.230 um, 600       met                             the same          the same; pins equal to
                                ports on their edges, a third                                                     release 1.1's abstract
                                of M7 free
   static IR drop               3% per rail                     0.70% at 72.3 mW                0.70% at 71.6 mW  0.70% at 71.6 mW
   slice placement              every scripted register within  worst 0.027 um                  0.000 um          0.000 um
                                2 um
   DRC, LVS, antennas           no class of error beyond a      66,219 stock markers, LVS by    66,166            66,216
                                stock block's                   metal tracing
   sustained rate at unity      at most 8.00 cycles a block     8.00                            8.00              8.00
   scale
   size                         about 50,000 cells, ceiling     56,336 synthesized, 63,919      56,336, 61,791    56,219, 61,809
                                100,000                         routed
   bench, gate level            every run on RTL and both       16 of 16, 24 of 24              the same          16 of 16, 24 of 24, patched
                                netlists                                                                          bench
   equivalence                  final netlist equal to the      pass                            pass              pass, against the resynthesized
                                synthesized one and the RTL                                                       patched RTL
   coverage, mutants            90% of lines and branches; 26   99.9%, 99.8%; 30, 20            the same          99.9%, 99.8%; 30, 20
                                of 30, 14 of 20
   ===========================  ==============================  ==============================  ================  ===============================

ECO 1 had targets of its own, which sign-off's ``frozen`` check and the
goals of its configuration judged on release 1.2:

.. table:: Targets of ECO 1, release 1.2

   =============================  ==============================================  =====================================
   target                         limit                                           release 1.2
   =============================  ==============================================  =====================================
   start cells moved              at most 0                                       0
   cells added                    at most 100, repair buffers included            44 (2 flops, 42 gates); 26 removed
   nets rerouted                  at most 640 (1% of the nets)                    192
   setup at SS, hold at FF        within 2 ps of release 1.1's                    +16.66 ps, +8.14 ps (release 1.1:
                                                                                  +16.66, +7.93)
   frozen layout                  ports, pins, pin order, outline, placement,     7 of 7 items, 0 changes
                                  clock tree of release 1.1
   =============================  ==============================================  =====================================

CI times
--------

``.ci/run`` on clean checkouts with an empty HOME and ``NUM_CORES=4``, as
the README's test command: commit d898f01, 17 minutes (1,043 s) beside the
release 1.2 build's detailed routing; d5636c0, 16 minutes (967 s) beside a
build's detailed routing, of which the ECO configuration's checks took
171 s; 1248f24, 11 minutes (652 s) with the machine otherwise idle; 3ea2900,
12 minutes (713 s) beside the build of run ``trunk``; 39bad64, 17 minutes
(1,025 s) idle, global placement taking 10 of them; beccf9e, 15 minutes
(915 s) beside the release 1.0 build. An earlier machine took 34 minutes
(2,058 s, commit 6212f8a), 21 of them in global placement. CI's own run of
the landing at commit dedc509 took 1,880 s.
