Agraffe-G2D design review
=========================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it, and a second time by reading the plan
against the requirements alone. Each finding below is a case worked through
the plan that fails, with the fix now in the specification and the test or
run that covers it. Findings R1 to R9 come from the first review, R10 to R14
from the second, and R15 to R20 from the design work since. R21 to R24 come
from a review of the clock structure of run ``trunk`` (Agraffe-G2D
specification, Clocking), made apart from its design against the
requirements and the specification's clocking section, and T1 to T4 from a
review of that run's recovery targets. E1 comes from a review of ECO 1
(STATUS.LAST_REJECT and ID revision 2, release 1.2), made by a reviewer who
had no part in it with the requirements, the interface document's register
section and the patch, and J1 to J5 from a review of that job's description.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At unity scale with four lanes each destination macro takes 256 writes and 256 reads per tile. A registered page-full hand-over with the destination word read six cycles after the source word gives 4.06 cycles per block, and two one-cycle handshakes alone give 4.02. With two lanes the page that the lanes own is read in every cycle, so the same losses would put the rate above 8.0.
     - serious
     - Ownership of a page changes on the cycle of its last write or read, and the next owner uses it on the following cycle. Jobs are handed out one tile ahead, and the unpackers keep decoded blocks and beats in hand.
     - bench run ``test=workload`` (``unity_cycles_per_block``, at most 8.0 with two lanes, 4.00 while four lanes were built) and ``test=stalls``, which holds the destination stream off at a tile start
   * - R2
     - With x0 = 16 and unity steps every page needs two source tiles, and the middle tile crosses ``src_`` twice: 5.0 to 8.0 cycles per block with four lanes.
     - serious
     - The rate target is measured on aligned windows, where one source tile serves one output tile. Offset windows take up to four tiles, and the specification states their cost.
     - bench run ``test=offsets`` (case ``offsets``), exact against the model
   * - R3
     - With y0 = 8 and unity steps, output rows 24 to 31 need source rows 32 to 39 of the tile below, which a 64x32 two-tile page clamps to row 31.
     - serious
     - A page holds the window of one output tile, up to 9x9 blocks, assembled from the one, two or four source tiles that overlap it. Steps are limited to 1.0.
     - bench run ``test=offsets``
   * - R4
     - After ``rst_n`` alone the held command ran again, and after ``cfg_rst_n`` alone a falling request looked like a new edge. Status could stay busy for ever.
     - serious
     - Each reset is synchronized into the other domain, both ends of a crossing stay in reset while either domain is, receivers load the synchronized toggle on leaving reset, and the status is sent again after either reset.
     - bench runs ``test=reset_clk`` and ``test=reset_cfg``
   * - R5
     - A reset during an encoder stall never clocked the gated word-offset flop, so the next tile started at word 2.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - bench run ``test=reset_clk`` (reset while ``out_tready`` is low), gate-level runs
   * - R6
     - Three blockages as wide as the macro columns reserved 31.4% of the M7 tracks, and the abstract blocked the reserved strips instead of the rest.
     - serious
     - Each of the three M7 strips is at least a ninth of the die width, centred on a macro column, with no power via stack in it. The abstract obstructs M7 outside the strips.
     - the floorplan check in CI
   * - R7
     - With x0 = 0.5 output pixel 31 read column 32 from an unused part of the page, and with y0 = 0.5 row 31's second tap wrapped to row 0.
     - minor
     - A tap with phase 0 reads only its first row or column, and taps beyond the surface take its last row or column.
     - bench run ``test=edges``
   * - R8
     - Every RAM input needs about 58 ps of hold at FF, three to five buffers each, which the cell estimate and the timing budget left out.
     - minor
     - The estimate has a line for hold buffers, and paths from flops into RAMs keep 110 ps of setup slack at SS.
     - placement run record (hold buffer estimate, worst flop-to-RAM slack)
   * - R9
     - Setting the lane count by cell count could give up the rate if four lanes came out far above 50,000 cells.
     - minor
     - Trial synthesis gave 82,095 cells at four lanes and 55,998 at two. Four lanes were kept at first, because two missed the rate limit of 4.00 cycles a block then in the specification. The requirements accept two to four lanes after trial synthesis, at one block per 8 cycles with two, so the rate limit is now 8.0 cycles a block and the block has two lanes (``LANES = 2``, the top's default), the count nearest 50,000. The parameter keeps 4 as its other value, and ``make trial`` still builds both.
     - run record Trial synthesis at two and four lanes (cells at 2 and 4 lanes); Agraffe-G2D specification, Size (cells by unit); bench run ``test=workload`` at two lanes (at most 8.0, measured 8.00)
   * - R10
     - A 42-pixel-wide surface rotated by 180 degrees puts padding in output columns 0 to 3, since the unpacker can only mirror whole blocks of the padded surface.
     - serious
     - The sequencer adds the padding up to a whole tile to the start and the last pixel on every axis that the rotation reverses.
     - bench run ``test=rotations`` (case ``rotations``)
   * - R11
     - The destination unpacker stalls two words before the end of a page while the lanes already read it, so old pixels are blended, or a late write collides with a read.
     - serious
     - A row in the destination read stage holds the lanes until its word was read while the lanes owned the page, and ownership passes only with the page's last write.
     - bench runs ``test=stalls`` (destination stream held off at a tile start)
   * - R12
     - An output tile wholly beyond a 32x32 surface has a window that overlaps no source tile, so no tile is sent and the command hangs.
     - serious
     - The window's first and last columns are clamped to the surface before its blocks and source tiles are derived.
     - bench run ``test=edges`` (case ``edges``)
   * - R13
     - "Raster order" of the source tiles is ambiguous for a rotated window, so the fetch engine and the sequencer can place the four tiles in different quarters.
     - serious
     - Source tiles arrive in raster order of the stored surface, rotation is clockwise, and the unpacker places each block from its stored tile position.
     - bench run ``test=offsets`` (case ``rot90_quad``)
   * - R14
     - After ``cfg_rst_n`` alone a completion during the reset is lost, and after ``rst_n`` alone with cfg_clk edges 3.9, 7.9 and 11.9 ns after the release the first status update is taken as the starting toggle and missed.
     - serious
     - The receiver raises a synchronized ready level two cycles after it has loaded its starting toggle, and the status sender sends the current status only once ready is seen.
     - bench runs ``test=reset_cfg`` and ``test=reset_clk``
   * - R15
     - A reset pulse of 4 to 12 ns can release one end of a crossing before the other end has entered reset, so a command in flight runs twice or a phantom command starts.
     - minor
     - Each reset pin must be held low for at least four ``cfg_clk`` periods (16 ns), as the interface document states.
     - unit runs of the crossings with random resets (16 ns pulses passed 260 of 260); the bench's reset runs hold 16 ns or more
   * - R16
     - Releasing the destination page only as the last row leaves stage M leaves the macro idle for a cycle at every hand-over: 5,129 cycles for 5,120 rows, 4.01 a block, with four lanes. With two lanes the same cycle would give about 8.02 against the limit of 8.0.
     - serious
     - The destination word is read once and kept in stage M while the pipeline is held, and the page is released in the cycle of the tile's last destination read.
     - bench run ``test=workload``
   * - R17
     - A source unpacker that decodes one record a cycle fills an aligned page in 254 cycles against the 256 of four lanes, so a source stream gap of more than two cycles in a tile costs rate.
     - minor
     - None. Two lanes take 512 cycles a tile, which leaves the unpacker more than 250 cycles of margin. With four lanes the rate target, which is measured with full-rate inputs, was met (4.00), and a second held block in the writer (about 600 cells) would add four cycles of margin.
     - bench run ``test=workload`` (4.00 with four lanes, 8.00 with two); ``test=stalls`` checks the data under gaps, not the rate
   * - R18
     - The vertical phase of a row is one register in the source fetch's stage T, and its six bits select between rows a and b in every interpolation row of all four lanes (256 loads each). Placed, the V stage missed setup by 58.5 ps at SS, 285 ps of it in the phase's buffer tree.
     - major
     - Each lane takes the phase from stage C and registers its own copy in stage T on the lane's gated clock, so synthesis keeps the four copies apart (commit 5a730d6). Placed, the worst slack is now -15.5 ps.
     - runs ``first`` and ``freeze`` (run records First pass with the clock tree hooks, and Full pass on the frozen RTL); bench, all runs
   * - R19
     - The destination weight 255 - s_A was the inverse of one register, ``s_pixel_q[31:24]``, whose bits fed every row of all four 8x8 products of stage D (44 to 97 loads a bit in the synthesized netlist). Run ``freeze`` missed setup at SS by 8.9 ps on lane 0, from ``s_pixel_q[30]`` to ``d_product_q[46]``.
     - major
     - Stage S registers 255 - s_A once for each destination channel (``s_inverse_alpha_q``), from the same div255 result. The copies carry a keep attribute, because flat synthesis merges equal registers. Synthesized at two lanes, each copy bit drives 8 to 30 loads, and ``s_pixel_q[31:24]`` drives only ``d_source_q``.
     - bench, all runs; sign-off mutants and coverage; slack in run ``two_lanes`` (run record Two lanes to sign-off)
   * - R20
     - Three register selects each fed 250 to 400 mux selects, and placement buffered each of them as a chain (each buffer driving the next and 39 to 86 loads). Run ``two_lanes`` missed setup at SS by 14.4 ps from the encoder's ``slot[0]`` into ``record_values[30]`` (0.46 ns in four buffer levels) and by 12.1 ps from the source writer's ``held_rotation[1]`` into ``u_src_buf[1]``. The read position of both unpack windows (``read_word``, 34 to 50 ps of slack, into the hand-out loop) had the same structure.
     - major
     - The encoder keeps four copies of the slot for the channel selects and four for the raw-row selects (``channel_slot``, ``row_slot``), each unpack window one copy of the read position for each 32-bit group of its span and each quarter of its item select (``span_beat``, ``item_offset``), and the source writer one copy of the rotation and half for each 32-bit word of its write data (``word_rotation``, ``word_half``). Each copy has a process of its own with a keep attribute. All 88 copy registers survive synthesis, and none drives more than 8 loads there (commit 35759a9). Registers with the same chains but 100 ps or more of slack (the decoders' ``residual_raw``, the skid buffers' ``spare_valid``, the source fetch's page and base registers) are left as they are.
     - bench, coverage and mutants at commit 35759a9; sign-off ``equiv`` and ``slack`` in the run on that commit
   * - R21
     - The copies of one clock gate landed on different quarters of the trunk, so two registers of one lane pipeline under different copies shared only the root. At FF the path from ``u_lane[0].v_alpha_q[3]`` to ``u_lane[0].h_alpha_q[3]`` (37.6 ps of data path) kept 11.8 ps of reconvergence credit where the single gate's shared leaf had kept 33.2 ps, and its hold went from +24.4 ps to -7.8 ps before repair. Lane 0 had 566 such endpoints and lane 1 322.
     - serious
     - All copies of a gate hang on one trunk branch, chosen by the centroid of all the gate's registers.
     - run ``trunk`` (hold at FF in sign-off ``slack``, hold buffers by pair in ``make hold-pairs``)
   * - R22
     - Each copy of a gate sits at the centroid of its own registers, so one enable net reaches copies up to 68 um apart. Before repair the clock-gating setup at SS from ``out_tready`` to ``u_out_skid.u_main_gate.u_icg_clone_1/ENA`` read -115 ps (a 340 ps slew on the enable driver), and the copies of ``u_src_unpack.u_write.u_pixel_gate`` -63 to -72 ps.
     - serious
     - None in the structure. The repair after the tree buffers and sizes the enables like any other path, and the gating checks are timed in every run from then on.
     - run ``trunk`` (setup at SS in the flow's reports after the tree and after global routing, and sign-off ``slack``, whose items include the gating checks)
   * - R23
     - The specification said that the tree builder balances the gated branches with the free ones and that the SRAMs hang on the register tree, and the integration notes gave release 1.0's latency. A top level balanced to 372 ps at SS would see the block's outputs earlier than it allows for and lose that difference of its output hold.
     - minor
     - The specification's clocking section describes the trunk, the copies and the balance, and the integration notes and the release note give the new latency at SS, TT and FF beside release 1.0's.
     - ``make views`` on run ``trunk`` (port timing and timing-model check), integration notes, section Clocks
   * - R24
     - A sixteenth of the core with 39 clock gates on one ``BUFx16f_ASAP7_75t_L`` gave 87.8 ps of slew at its gates' clock pins at SS on the placement estimate, which could break the 60 ps clock slew limit at TT if the gates' pins count.
     - minor
     - A sixteenth gets one branch buffer for every 24 heads, cut along its longer side by gate families.
     - clock report at TT (``make checks``) and sign-off ``clocks`` on run ``trunk``
   * - T1
     - A lower mean latency moves the reference of every port budget, which counts from the mean arrival at the port registers. A group left where it was moves against the budgets by the whole change, and a top level closed against release 1.0's latency misses by it.
     - serious
     - Every group is balanced to the new mean, the port-register skew is a target of the run, and the integration notes and the release note state both latencies and that a top level must balance its clock to the new one.
     - port skew in sign-off ``clocks`` and the clock report; integration notes, section Clocks; release note
   * - T2
     - The targets are set on the final database, but the structure is judged at global routing, where the estimate reads the clock later than extraction does (release 1.0: 418.4 ps against 372.3 ps).
     - minor
     - Each target has a global-route figure derived from release 1.0's two stages, and detailed routing starts only when those are met.
     - run record Clock trunk to sign-off, section Global routing
   * - T3
     - Hold buffers between two flops on one clock leaf do not depend on the tree (release 1.0: 435 scan-in buffers), so a target on the total can be met or missed by the repair margin alone.
     - minor
     - The hold buffers are reported by class (same leaf, same group, between groups, from a port) beside the total.
     - ``make hold-pairs`` in ``make checks``
   * - T4
     - Recovery targets are not limits of the specification, so an item on the pending list for them would let a release pass with them unmet or hide a real miss among them.
     - minor
     - The targets stay out of ``signoff/pending``. The run record, the release note and the README list each one against its figure, and a miss after three attempts is listed as open.
     - run record Clock trunk to sign-off; README, What is open
   * - E1
     - The ECO's copy of the testbench was the released one, so ``+test=regs`` failed 13 checks on the patched RTL (ID read 0x47324402 where 0x47324401 was expected, and STATUS read 0x70 and 0x50 after rejected PUSHes where 0x10 was expected), and no run read LAST_REJECT.
     - serious
     - The testbench change is a patch of its own (``eco/last_reject_tb.patch``). It expects the new ID, checks STATUS bits 6:5 in every full STATUS compare, and adds the field's cases to the runs ``regs``, ``reset_clk`` and ``reset_cfg``.
     - the ECO configuration's ``bench``, ``gatesim``, ``coverage`` and ``mutants``; the released bench on the patched RTL fails only on ID and LAST_REJECT reads (run record ECO 1)
   * - J1
     - A table row for a write of 1 to IRQ.REJECT in the same cycle as a rejected PUSH would need a priority, but the two are writes to different addresses and each transfer is one access, so the case cannot happen.
     - minor
     - The interface document's table of simultaneous requests says that the two are separate transfers and that LAST_REJECT shows the later of the two.
     - bench run ``regs`` (a clear in the transfer right after a reject, and a reject right after a clear)
   * - J2
     - Section Command push said that CMD_PENDING high means that the queue and the crossing are full. A PUSH in the transfer right after an accepted one is rejected with the queue empty, and LAST_REJECT then reads 1, which that text would call impossible.
     - minor
     - The section says that CMD_PENDING high means that the crossing holds an earlier command, whether or not the queue is full.
     - bench run ``regs`` (a PUSH right after an accepted one reads code 1 with the queue empty)
   * - J3
     - A field written through a clock gate of its own, as the staging registers are, needs an ICG cell and a gated clock net, which the frozen clock tree of release 1.1 does not have, so the ECO's ``frozen`` check would fail on the new clock cell.
     - serious
     - The two flops run on the ungated ``cfg_clk`` with a hold term, as IRQ's pending bits do, and take the clock leaf of ``u_regs.irq_pending[1]``.
     - sign-off ``frozen`` (clock tree, with only the two flops excepted as sinks) in the ECO configuration
   * - J4
     - A goal of the ECO that every attempt misses would leave its configuration at SIGNOFF FAIL, and release 1.2 would have neither a verdict nor a record of the miss.
     - minor
     - A goal missed by three well-founded attempts goes to ``signoff/pending`` with its best figure and cause, the configuration then reads SIGNOFF OPEN, and the README says that release 1.2 is not signed off.
     - the ECO configuration's goals; run record ECO 1
   * - J5
     - If LAST_REJECT came with the status update, as BUSY and DONE_COUNT do, software reading STATUS right after a rejected PUSH would read the code of an older reject, or 0.
     - minor
     - The field is a register in ``cfg_clk``, current in the transfer after the rejected PUSH like CMD_PENDING and CLK_READY, and the interface document says so.
     - bench run ``regs`` (STATUS read in the transfer right after the reject and after the clear)
