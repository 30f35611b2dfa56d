Buffer trees on the high-fanout nets at placement (run ``trees``)
=================================================================

In run ``two_lanes`` the register selects with a few hundred loads reach
detailed placement as chains of buffers. The encoder's slot select is the
worst of them: ``u_encode.slot[0]`` drives an inverter, and the inverter
drives four buffers in a row (BUFx6f with 60 loads, BUFx3 with 56, BUFx5
with 73 and BUFx3 with 39). That chain is on the path that fails setup at
sign-off, and at placement it takes 0.39 ns of it. This run finds where the
chains come from and rebuilds them as trees before detailed placement. Both
variants start from the global placement of run ``two_lanes`` (its
``3_3_place_gp.odb``, copied) and run the flow's steps 3_4 (repair) and 3_5
(detailed placement) again. Variant
``base`` is the stock flow, and it gives the databases of ``two_lanes`` bit
for bit. Variant ``trees`` has the new repair hook.

Where the chains come from
--------------------------

The repair step does not build them. In ``two_lanes`` it inserted 9 buffers
in 5 nets, and every chain buffer is already in ``3_3_place_gp.odb``, named
``placeNNNN``. Timing-driven global placement builds them. At each of its
timing iterations it runs ``repair_design`` and then rebuffers every driver
(the table with the removed and inserted buffers in the global placement
log), and with the placer's default it keeps the result
(``GPL-0100 Timing-driven iteration 1/2, virtual: false``). The repair step
afterwards only adds buffers where a limit is still broken, so the chains
stay.

Both of these repairs buffer a net along one Steiner tree. A buffer goes in
where the load downstream reaches the slew or capacitance limit (or, for the
rebuffering, where it pays for timing), and the part upstream sees that
buffer as one more load. When the loads lie along a long trunk, each buffer
drives the next one and the loads near it. Only the fanout repair of
``repair_design`` works differently: under a fanout limit it splits the
loads of a net by region and puts one buffer in each region.

We checked this in a separate session on ``two_lanes``'s
``3_3_place_gp.odb``, with every buffer taken out first and no detailed
placement afterwards (timing with placement parasitics at SS):

.. table:: What each repair builds from unbuffered nets

   ==========================  ===========  ============================  ===========  ===================
   repair                      buffers      ``u_encode.slot[0]``, QN      ``_85730_``  WNS / TNS
   ==========================  ===========  ============================  ===========  ===================
   ``repair_design``           load_slew,   6 levels in a row, 45 to 57   15 levels    -351 ps / -55.3 ns
                               wire         loads each
   the same, rebuffered        place        5 levels in a row             2 levels     -351 ps / -51.7 ns
   fanout limit of 40          fanout       2 levels of BUFx2             5 levels     -540 ps / -210 ns
   the same, rebuffered        place        7 levels of up to 40 loads    2 levels     -540 ps / -167 ns
   ``-pre_placement``          -            no result after 30 minutes    -            -
   ==========================  ===========  ============================  ===========  ===================

Rebuffered means ``rsz::fully_rebuffer`` on seven of the roots after the
repair (both slot selects, ``_71621_``, ``_89699_``, ``_85730_``,
``u_src_fetch.c_base_q[0]`` and the destination's ``read_word[2]``). The
fanout limit is ``set_max_fanout 40`` on the design before
``repair_design``.

The rebuffering gives the same kind of chain as in ``two_lanes``, and under
a fanout limit it still chains, only with more levels, so the limit cannot
go into global placement. The option ``-buffer_gain`` of ``repair_design`` is
deprecated in this OpenROAD build (warning RSZ-0149) and only turns on
``-pre_placement``, whose gain-based buffering did not finish on the whole
design.

The repair hook
---------------

``flow/hooks/resize.tcl`` (``PRE_RESIZE_TCL``) wraps the flow's
``repair_design_helper``. After the usual repair it takes the buffers out of
every net with more than 150 loads that global placement drives through
three or more buffer levels, sets a fanout limit of 40 and repairs those nets
alone. Fanout repair builds from the smallest buffer that meets slew (BUFx2
here), so a sizing pass (``repair_timing -sequence sizeup``) follows, with a
setup margin of 20 ps.

The numbers come from trials, first in the same separate session on
``3_3_place_gp.odb`` without detailed placement, then in full runs of 3_4
and 3_5:

* With all 46 nets of more than 150 loads rebuilt and sized, a limit of 64
  left BUFx2 buffers driving 64 loads, and the sizing stopped at -146 ps
  (43 endpoints). Limits of 32 and 40 both reached zero slack, and 40 gave
  the slot select the shorter tree (169 ps against 200 ps) with 136 fewer
  buffers.
* With the limit on the whole design and ``repair_design`` run after it,
  some 70 more nets of over 40 loads were split as well (116 fanout
  violations for 46 rebuilt nets). The hook sets the limit only for the
  nets that it rebuilds.
* Rebuilding all 46 nets (variant ``trees_all``) gave more levels to nets
  that global placement drives from one large buffer.
  ``u_src_fetch.c_a_bank_q`` (one BUFx10 for 88 loads) went to four levels
  of BUFx2, and ``u_src_fetch.c_base_q[0]`` and ``_85730_`` lost about
  200 ps of slack, down to 1 or 2 ps. The hook therefore rebuilds only nets
  of three or more levels (12 nets, 327 buffers taken out).
* Without a margin the sizing stops at zero slack, and detailed placement
  left -1.9 ps on two endpoints (variant ``trees_zero``). With 20 ps, about
  the 18 ps that ``two_lanes`` had at placement, the worst slack is +16.6 ps.

The limit holds only in the repair step's own session. ``3_place.sdc`` is a
copy of the floorplan's constraints, so clock tree synthesis and the later
repairs never see it.

Results
-------

Setup is at SS with placement parasitics and the flow's wire RC, from
``make fanout-report`` on each ``3_place.odb``. The cell counts leave out
taps and macros.

.. table:: Placed design, ``3_place.odb`` of each variant

   ===============================  ==================  ==================  ==================  ==================
   item                             ``base``            ``trees_all``       ``trees_zero``      ``trees``
   ===============================  ==================  ==================  ==================  ==================
   nets rebuilt (buffers out)       none                46 (506)            12 (327)            12 (327)
   sizing margin                    -                   0                   0                   20 ps
   WNS / TNS                        +18.0 ps / 0        +0.9 ps / 0         -1.9 ps / -2.0 ps   +16.6 ps / 0
   standard cells                   54,048              54,280              54,192              54,192
   buffers                          2,565               2,797               2,709               2,709
   cell area                        8,144.2 um2         8,167.9 um2         8,158.4 um2         8,159.6 um2
   SLVT cells                       6,497 (12.0%)       6,692 (12.3%)       6,623 (12.2%)       6,652 (12.3%)
   levels (nets of 150+ loads)      1:13 2:20 3:5 4:5   1:1 2:19 3:15 4:5   1:13 2:26 3:3 4:2   1:13 2:26 3:3 4:2
                                    6:2 22:1            5:3 6:1 7:1 10:1    6:1 10:1            6:1 10:1
   ===============================  ==================  ==================  ==================  ==================

The nets that the hook rebuilds, and two it keeps, in ``base`` and
``trees``. A level is one buffer between the root and the loads, and the
tree delay is taken on the worst path through the root, from the root to
the first cell other than a buffer. ``_50196_`` and ``_50224_`` are the
inverters on the slot selects.

.. table:: High-fanout nets, ``3_place.odb``

   ========================================  =====  ================================  ================================
   root                                      loads  ``base``: levels, slack, tree     ``trees``: levels, slack, tree
   ========================================  =====  ================================  ================================
   ``_50196_/Y`` (slot 0)                    389    4, +81.0 ps, 391 ps               2, +151.3 ps, 156 ps
   ``u_encode.slot[0]`` QN                   402    4, +81.0 ps                       2, +151.3 ps
   ``_50224_/Y`` (slot 1)                    260    4, +109.9 ps, 334 ps              2, +169.1 ps, 158 ps
   ``u_encode.slot[1]`` QN                   266    4, +109.9 ps                      2, +169.1 ps
   ``_71621_/Y``                             399    6, +93.3 ps, 547 ps               4, +23.6 ps, 246 ps
   ``_89699_/Y``                             232    6, +98.4 ps, 543 ps               6, +23.9 ps, 498 ps
   ``u_dst_unpack.u_window.read_word[2]``    913    4, +80.0 ps, 62 ps                4, +19.7 ps, 149 ps
   ``u_src_unpack.u_window.read_word[2]``    620    3, +58.0 ps, 74 ps                3, +18.6 ps, 160 ps
   ``u_dst_unpack.u_window.read_word[3]``    230    3, +82.7 ps, 132 ps               2, +16.6 ps, 116 ps
   ``u_src_unpack.u_window.read_word[3]``    231    3, +93.5 ps                       2, +26.1 ps, 62 ps
   ``u_dst_unpack.u_write...held_row[0]``    389    3, +187.7 ps, 281 ps              3, +30.3 ps, 219 ps
   ``scan_en`` (not timed)                   10211  22                                10
   ``u_src_fetch.c_base_q[0]`` (kept)        482    2, +227.3 ps, 221 ps              2, +226.0 ps, 223 ps
   ``u_src_fetch.c_a_bank_q`` (kept)         193    1, +432.4 ps, 138 ps              1, +432.7 ps, 135 ps
   ========================================  =====  ================================  ================================

The slot selects, which carry the sign-off failure, get two levels, 176 to
235 ps less tree delay and 59 to 70 ps more slack at placement. The other
rebuilt nets keep their number of levels or lose some, but their fanout
buffers are small, and their slack falls to 17 to 30 ps, where the sizing
margin holds it. The cost is 144 buffers, 15 um2 and 155 more SLVT cells.
The floorplan check passes on ``trees``'s ``3_place.odb`` (utilization
53.54% with the macros, SLVT 12.3%), and the slice report puts all 1,344
slice registers in their slots (worst 0.000 um).

In the flow the hook is set in ``flow/place/resize.mk``, which only the
placement stage hashes, so it does not rerun global placement. Run
``closure`` was placed before the hook was added, and no run on the frozen
RTL of commit 35759a9 has used it yet.

Not tried and not checked
-------------------------

* ``-max_wire_length``, not run: it adds wire buffers along the same
  Steiner tree (the ``wire`` buffers in the chains above), so it lengthens
  chains rather than splitting them.
* ``set_opt_config``, not run: its options limit sizing and buffer pruning
  and set the early sizing ratios, and none of them changes where buffers
  go.
* A fanout limit in ``flow/sdc/flow.sdc``: it would reach global placement,
  whose rebuffering chains under the limit (above), and clock tree
  synthesis, whose clustering can take a fanout limit from the
  constraints. Neither was run.
* Global placement with ``GPL_KEEP_OVERFLOW=0``, which keeps none of its
  buffering: not run. The buffers would then come from the repair step
  alone, which gave -351 ps in the session above.
* Clock tree synthesis, routing, extraction and sign-off on ``trees`` were
  not run, so its effect on the sign-off miss of ``two_lanes`` is not
  measured. The register copies of the selects will bring these nets under
  150 loads, and the hook then leaves them alone.
