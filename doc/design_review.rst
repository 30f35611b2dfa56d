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
P1 to P10 come from a review of the spare-cell and revision plan of release
1.3 (Agraffe-G2D specification, Spare cells and Revision bits), made by a
reviewer who had no part in it with the requirements, the specification's
floorplan section and the spare and revision scripts, and S1 to S6 from a
review of that job's description.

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
     - Each reset pin has a shortest pulse, in periods of both clocks, and a bound on the clocks' ratio, which the interface document gives (Agraffe-G2D interface, Ports).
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
   * - P1
     - In run ``spin`` the repair after global placement found 11 slew violations and one capacitance violation, and 7 of the 11 nets that it buffered are scan hops of 104 to 161 um out of a spare flop (for example ``spare_core_x94_y200_flop0`` to ``u_dst_unpack.u_decode.block_addr[3]``). At that point every free-running flop of a strip is on the clock port's net, so the stitch walks them as one group, and a spare can end the group's walk far from the next flop. The repair resized three spare flops from ``SDFHx1_ASAP7_75t_R`` to ``SDFHx2_ASAP7_75t_R``, which is one site wider (1.404 um for 1.350 um), and since each is FIRM against its neighbour in the group, detailed placement stopped on three overlaps (DPL-0033, for example ``spare_core_x94_y200_flop1`` overlapped by the resized ``spare_core_x94_y200_flop0``). Release 1.3 therefore has no placed database. CI stops after global placement and does not see this.
     - serious
     - The spare flops are placed movable (``PLACED``), so that detailed placement moves a flop that repair sized up, and the spare report accepts another drive strength of a listed cell in the same threshold. The gates and ties stay ``FIRM``. After the tree the chains are walked again by clock leaf (``flow/scan/scan_reorder.tcl``), which takes the spares off the long hops of the first stitch.
     - detailed placement of run ``spin`` (no overlap), ``make spares`` (group list) on its routed database
   * - P2
     - ``flow/place/spares.tcl`` names a group's cells ``<group>_<kind><n>``, so the cells of the kinds that end in a digit come out as ``spare_core_x58_y80_nand20`` or ``spare_core_x58_y80_ao220`` (10 of the 17 cells of every group, 680 cells in run ``spin``). The spare report expects ``nand2_0`` for these and fails its cell-name rule on every group, so ``make spares`` cannot pass on a database that this flow builds.
     - minor
     - ``flow/place/spares.tcl`` names the cells as the report reads them, with an underscore before the number of a kind that ends in a digit (``nand2_1``).
     - ``make spares`` (cell names)
   * - P3
     - A register-file fix that adds an 8-bit read-write field on ``cfg_clk`` needs 8 new flops on ``cfg_clk`` beside ``u_regs``. In run ``spin`` the middle 90% of the ``u_regs`` flops spans 11.3 x 14.7 um (51.0 to 62.3 um by 185.0 to 199.7 um), which holds a single point of the 12 um grid, so region ``regs`` has two groups, and one of them only because a point of the ``u_seq`` grid landed inside. The block thus has 4 spare flops on ``cfg_clk``. Within 11.1 um of the extent stand seven groups with 91 gates (7 each of AO22, AOI22 and OAI22), enough for the decode and eight read-mux terms, and 10 more spare flops, which are on ``clk``. Moving one of them onto ``cfg_clk`` in metal would put a ``cfg_clk`` flop into one of chains 0 to 6. ECO 1's two flops would fit, but no fix with more than four new ``cfg_clk`` bits would.
     - major
     - The extents of the register file and the sequencer are grown by 8 um on every side before their 12 um grid is laid, so that an 8-bit field on ``cfg_clk`` finds its flops. Global placement of run ``spin`` then placed 10 groups in region ``regs``, 20 spare flops on ``cfg_clk``, and 12 in ``seq``.
     - the build's global placement log (FLW-0969), ``make spares`` (regions); the spare report has no minimum count per region
   * - P4
     - A fix that adds one pipeline flop to a lane stage. In run ``spin`` every slot of the 19 slice columns lies within 14.9 um of a group (20.6 um along the axes, from ``u_lane[0].v_right_q`` to ``spare_core_x80_y85``), but channel 2's ten columns (640 registers) are served by three groups, so by six spare flops. Such a flop is on ``clk``, with SE on ``scan_en`` and a place in chains 0 to 6, but it runs free, so it must hold while ``advance`` is low through its group's AO22 and both inverters, or have its CLK moved in metal onto a lane leaf. By the library tables at SS with 40 ps of input slew, ``SDFHx1_ASAP7_75t_R`` takes about 136 ps from clock to QN into 7.5 fF (20 um of wire and a pin), where a lane's LVT flop beside its load takes about 71 ps, and the hold mux (48 to 55 ps) with the RVT setup (33 ps against 25 ps) adds about 60 ps to the stage that it captures. Release 1.2's worst setup slack at SS is +16.7 ps, and the lane stages were the closest to it (R18, R19). Elsewhere, 18.0 um from a site to a group can be 25.5 um along the axes, so a patched net may run about 60 um there and back (11 fF), not the 40 um that the specification gives.
     - major
     - The spares are LVT, and the specification gives the timing cost and the longer patched wire (about 60 um, 11 fF). Which lane stages have room for a spare flop is left to the slack report at the time of a fix, and the channels get groups at the core's density only.
     - partly open: no spare-based lane fix has been timed
   * - P5
     - The specification says that the tree builder hangs each spare flop on a leaf of its region's clock. ``flow/cts/before_tree.tcl`` instead puts every free-running sink of ``clk`` and ``cfg_clk`` under a ``BUFx4_ASAP7_75t_L`` of its own, up to 12 sinks within 20 um, and the spare groups stand 24 um apart, so most of them get a buffer each. Replayed on the global placement of run ``spin``, that grouping gives 62 local buffers on ``clk`` against 21 without the spares (36 of them hold only spare flops, mostly two) and 3 on ``cfg_clk`` against 2. Each is one more head on the trunk. A head with two flops reaches them through the trunk and one buffer, where run ``trunk``'s mean of 299.5 ps at SS has 99.1 ps of gate, balance and subtree below the trunk, so it comes about 80 ps early and the balance gives it up to three ``BUFx2_ASAP7_75t_L``. At run ``trunk``'s power per cell (2.3 uW a local buffer, 1.8 uW a balance buffer, 1.2 uW of trunk wire a head) that is about 0.34 mW of clock power, and the 136 flops' clock pins take 0.1 mW more (0.66 fJ a cycle at SS, library tables). Clock power would rise from 4.38 mW to about 4.7 mW against run ``trunk``'s target of 5.05 mW, and the workload's 71.6 mW to about 72.1 mW, which moves the 0.705% static drop by less than 0.01 points. The spares leak 1.0 uW at SS and 0.07 uW at TT (library tables, mean over input states), 0.05% of the block's 2.0 mW.
     - minor
     - The specification describes the local and balance buffers that the spare flops get. Run ``spin`` built 63 local buffers on ``clk`` against release 1.2's 23 and 5 on ``cfg_clk`` against 2, and sign-off read 5.35 mW of clock power against release 1.2's 4.38 mW and 72.77 mW in all, 1.6% over release 1.2 and within the spin's bound of 2%.
     - sign-off ``power``, ``clocks`` and ``ir`` of run ``spin``
   * - P6
     - The first global placement of run ``spin`` stopped on 2,072 supply pins on no net (FLW-0935, for example ``spare_core_x39_y61_tielo0/VDD``). These are the 1,020 dont_touch spare cells and the 16 revision ties, two pins each, because ``global_connect`` skips dont_touch cells.
     - serious
     - ``flow/place/spares.tcl`` clears dont_touch on every cell for the connection, adds global connections for the spare cells and sets dont_touch again. Global placement of run ``spin`` then passed the supply check.
     - the supply check after global placement in ``flow/hooks/global_place.tcl`` (CI), the build's global placement log
   * - P7
     - Spares against the slice columns, whose registers are FIRM in their slots before the groups are placed. In the global placement of run ``spin`` no spare cell overlaps any of the 1,344 slots, and no group stands between the first and the last slot of a column. Three groups abut a column's end. ``spare_core_x58_y80`` and ``spare_core_x106_y80`` take the two rows under the bottom slots of channel 1's ``lane_b`` columns and channel 2's H and M columns (80.19 to 80.73 um, where the slots start), and ``spare_core_x121_y99`` the two rows above the top slots of channel 2's D and O columns (from 99.09 um).
     - none
     - None needed. The lane cells that global placement put in those four rows move out in detailed placement.
     - the slice report in ``make checks`` (every register within 2 um of its slot), the spare report's placement rules
   * - P8
     - The specification says that the spares, none of them SLVT, leave the SLVT share as it is. The floorplan check counts them, and on the global placement of run ``spin`` it would find 5,653 SLVT cells of 57,538 (9.82%), against 10.03% without the 1,156 spare cells.
     - none
     - None needed. The spares can only lower the share, here by 0.21 points, far from the 25% cap, and the specification says so.
     - the floorplan check's SLVT share (CI and ``make checks``)
   * - P9
     - Scan shift through the spare flops. In run ``spin`` the spare flops lengthen chains 0 to 6 by 19 or 20 flops and chain 7 by the 20 ``cfg_clk`` flops of the ``regs`` groups (Agraffe-G2D integration, Scan), so no chain mixes the clocks. A load takes 1,437 shift cycles (14.4 us at 100 MHz). Each spare has D on its group's TIELO, so capture loads 0 into it. The 36 local buffers that hold only spares (P5) add about 70 leaf changes to the 1,475 of the build before the spares (after reordering), so a few tens of scan-in hold buffers more are expected.
     - none
     - None needed beyond P1.
     - scan shift simulation in ``make checks``, ``make hold-pairs``, hold at FF in sign-off ``slack`` (shift)
   * - P10
     - Revision 0x03 by metal. Bit 0's net ``u_regs.u_revision.g_bit[0].low`` has one load, an inverter of the ID read mux 1.4 um west of its pair in run ``spin``, and moves from ``u_low``/L to ``u_high``/H of the same pair (the three edits of ``eco/rev03/patch.tsv``). The cells are 0.162 um wide and abut in one row, and both output pins are M1 shapes at the same offset in their cells, 0.162 um apart, so by the pin shapes only the via onto the pin and the M2 wire above it should change, and no cell moves. The pair's own TIEHI is used, and a metal change cannot change a cell's threshold. The revision check expects the LVT masters.
     - none
     - None needed.
     - the revision check in ``make spares`` and the revision trial on a copy of the routed database (``signoff/agraffe_g2d_rev03.toml``, no cell added, at most 4 nets rerouted), neither yet run on release 1.3
   * - S1
     - A spare flop tied and left open like a spare gate, with D, CLK, SE and SI on the TIELO and QN open, would leave the scan chains and have no clock, so a fix that uses it would need a clock cell and would break full scan. A flop on a clock leaf and in a chain, on the other hand, fails a report that holds every spare to the gates' rule (inputs tied, output open).
     - serious
     - The plan gives each kind its own rule. Gates have every input on their group's TIELO, the output open and dont_touch. Flops have D on the TIELO, CLK on a leaf of their region's clock, SE on ``scan_en``, SI and QN in a chain, and no dont_touch, since a dont_touch sink stops the tree builder.
     - ``make spares`` (gate input, gate output, gate dont_touch, flop D, flop clock, flop scan enable, flop chain, flop dont_touch), the scan shift simulation in ``make checks``
   * - S2
     - Release 1.1's synthesis folded the ID constant into the read mux, and ECO 1 replaced 26 read-mux gates to change two ID bits. Tie cells in the RTL are not enough on their own, because synthesis purges a tie cell with no load, and the floorplan step's tie repair (``repair_tie_fanout``, ahead of the floorplan hook) replaces every tie cell that is not dont_touch by one tie per load at the load, so the unloaded half of each pair would be lost twice.
     - serious
     - The 16 tie cells of ``g2d_revision`` carry the keep attribute in synthesis and are set dont_touch right after it (``flow/hooks/synth.tcl``, which stops on any count but 16). After global placement they are placed side by side in one row beside the read mux and fixed. Since ``global_connect`` skips dont_touch cells, their supplies are connected with dont_touch lifted for that step (P6).
     - the synthesis log (FLW-0904, 16 cells), the revision check in ``make spares`` with a copy missing one cell that must fail, the revision trial
   * - S3
     - The spin's own bounds against release 1.2 (setup at SS at least +10 ps, hold at FF at least +5 ps, mean ``clk`` latency at most 300 ps, skew at most 60 ps, port-register skew at most 35 ps, at most 4,000 hold buffers, power within 2% of 71.61 mW) written as goals of the sign-off configuration would turn one missed bound into SIGNOFF FAIL and block the release, although none of them is a limit of the specification.
     - minor
     - The bounds stand as rows of the README and of run record Spin, read from sign-off's figures and the project's reports, and are not goals of the configuration.
     - run record Spin (bounds table)
   * - S4
     - The floorplan script sizes the strips between the macro columns from the synthesized cell area, so a new netlist moves the columns and with them the M7 strips. On release 1.3's netlist columns A, B and C would have moved by -50, +60 and +88 nm, which can move a strip by one M7 track (0.064 um). A comparison of the pins alone would pass such a layout, and the top level's display bus on the published tracks would then short to the block.
     - serious
     - The floorplan script holds the columns at their published x (20.243, 86.962 and 128.800 um) and logs the derived places beside them. The floorplan check compares every macro and every M7 obstruction with release 1.2's, and ``make views`` compares the abstract's pins and M7 obstructions with release 1.2's abstract.
     - the floorplan check in ``make checks`` and its run with one strip moved by a track, which must fail; the abstract comparison in ``make views`` and its copy with one strip moved, which must fail
   * - S5
     - A clean build of one commit no longer builds release 1.2's database, so ``make views`` would have no release 1.2 abstract or port reports to compare with, and a comparison against the build's own views would pass anything.
     - major
     - Release 1.2's pins, macros, M7 strips and port reports are committed as reference tables under ``runs/reference``, written from release 1.2's views and database by committed scripts, and ``make views`` and the floorplan check read them.
     - ``make views`` (pin and strip comparison and the port reports side by side), the floorplan check
   * - S6
     - Release 1.1 or 1.2 built again from its commit carries its own testbench copy, while the locked testbench is now release 1.2's, so its sign-off fails ``lock`` although its database and views are those of the release.
     - minor
     - The README says how the older releases are built from their commits (c8e1119 and 010a354), that such a build gives that release's database and views again, and that its sign-off passes ``lock`` only against the locked files of its time.
     - the README, section Running (not rebuilt in this spin)
