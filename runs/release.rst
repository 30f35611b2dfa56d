Release 1.0 (run ``release``)
==============================

Release 1.0 is ``make signoff`` on a clean checkout of one commit, with an
empty build folder, followed by ``make views`` and ``signoff run
--release`` on that build. Each flow stage runs at the thread count of its
``THREADS_<stage>`` line in the Makefile, the counts that run ``closure``
used, so that the placer, the resizer and the router can give closure's
result again. The release has to give the sign-off verdict and the README's
figures, which come from run ``closure``, within the limits'
``record_percent``.

Both builds below ran on a clone of the repository in a folder of its own,
with the locked limits beside it and ``build`` linked to an empty folder,
by ``make signoff NUM_CORES=11`` (``NUM_CORES`` serves the checks and
sign-off; the stages keep their own counts).

First build: commit f2c4026, stopped with the machine
-----------------------------------------------------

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

Second build: commit 04439f1
----------------------------

The commits between f2c4026 and 04439f1 change documents, run records and
the scripts of ``make views``, ``make correlation`` and ``make rudy-map``;
every flow stage from synthesis to the ECO has the same input hash at both,
as the stamps that ``make -n eco`` writes on a clean clone of each show. Started at 10:44 UTC on
2026-12-21.

The outcome is not recorded yet.
