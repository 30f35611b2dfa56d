Agraffe-G2D design review
=========================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it, and a second time by reading the plan
against the requirements alone. Each finding below is a case worked through
the plan that fails, with the fix now in the specification and the test or
run that covers it. Findings R1 to R9 come from the first review, and R10 to
R14 from the second.

.. table:: Findings

   ====  ==========================================================  ========  ==========================================================  ==========================================
   id    failing case                                                severity  fix                                                         covered by
   ====  ==========================================================  ========  ==========================================================  ==========================================
   R1    At unity scale each destination macro takes 256 writes and  serious   Ownership of a page changes on the cycle of its last write  bench run ``test=workload``
         256 reads per tile. A registered page-full hand-over with             or read, and the next owner uses it on the following cycle. (``unity_cycles_per_block``, at most 4.00)
         the destination word read six cycles after the source word            Jobs are handed out one tile ahead, and the unpackers keep  and ``test=stalls``, which holds the
         gives 4.06 cycles per block, and two one-cycle handshakes             decoded blocks and beats in hand.                           destination stream off at a tile start
         alone give 4.02.
   R2    With x0 = 16 and unity steps every page needs two source    serious   The rate target is measured on aligned windows, where one   bench run ``test=offsets`` (case
         tiles, and the middle tile crosses ``src_`` twice: 5.0 to             source tile serves one output tile. Offset windows take up  ``offsets``), exact against the model
         8.0 cycles per block.                                                 to four tiles, and the specification states their cost.
   R3    With y0 = 8 and unity steps, output rows 24 to 31 need      serious   A page holds the window of one output tile, up to 9x9       bench run ``test=offsets``
         source rows 32 to 39 of the tile below, which a 64x32                 blocks, assembled from the one, two or four source tiles
         two-tile page clamps to row 31.                                       that overlap it. Steps are limited to 1.0.
   R4    After ``rst_n`` alone the held command ran again, and after serious   Each reset is synchronized into the other domain, both      bench runs ``test=reset_clk`` and
         ``cfg_rst_n`` alone a falling request looked like a new               ends of a crossing stay in reset while either domain is,    ``test=reset_cfg``
         edge. Status could stay busy for ever.                                receivers load the synchronized toggle on leaving reset,
                                                                               and the status is sent again after either reset.
   R5    A reset during an encoder stall never clocked the gated     serious   Every clock gate's enable includes its domain's reset.      bench run ``test=reset_clk`` (reset while
         word-offset flop, so the next tile started at word 2.                                                                             ``out_tready`` is low), gate-level runs
   R6    Three blockages as wide as the macro columns reserved       serious   Each of the three M7 strips is at least a ninth of the die  the floorplan check in CI
         31.4% of the M7 tracks, and the abstract blocked the                  width, centred on a macro column, with no power via stack
         reserved strips instead of the rest.                                  in it. The abstract obstructs M7 outside the strips.
   R7    With x0 = 0.5 output pixel 31 read column 32 from an        minor     A tap with phase 0 reads only its first row or column, and  bench run ``test=edges``
         unused part of the page, and with y0 = 0.5 row 31's second            taps beyond the surface take its last row or column.
         tap wrapped to row 0.
   R8    Every RAM input needs about 58 ps of hold at FF, three to   minor     The estimate has a line for hold buffers, and paths from    placement run record (hold buffer
         five buffers each, which the cell estimate and the timing             flops into RAMs keep 110 ps of setup slack at SS.           estimate, worst flop-to-RAM slack)
         budget left out.
   R9    Setting the lane count by cell count could give up the      minor     None. The requirements accept two lanes at one block per 8  trial synthesis record (cells at 2 and 4
         rate if four lanes came out far above 50,000 cells.                   cycles, and the throughput goal follows the lane count.     lanes)
   R10   A 42-pixel-wide surface rotated by 180 degrees puts         serious   The sequencer adds the padding up to a whole tile to the    bench run ``test=rotations`` (case
         padding in output columns 0 to 3, since the unpacker can              start and the last pixel on every axis that the rotation    ``rotations``)
         only mirror whole blocks of the padded surface.                       reverses.
   R11   The destination unpacker stalls two words before the end   serious   A row in the destination read stage holds the lanes until   bench runs ``test=stalls`` (destination
         of a page while the lanes already read it, so old pixels              its word was read while the lanes owned the page, and       stream held off at a tile start)
         are blended, or a late write collides with a read.                    ownership passes only with the page's last write.
   R12   An output tile wholly beyond a 32x32 surface has a window   serious   The window's first and last columns are clamped to the      bench run ``test=edges`` (case ``edges``)
         that overlaps no source tile, so no tile is sent and the              surface before its blocks and source tiles are derived.
         command hangs.
   R13   "Raster order" of the source tiles is ambiguous for a       serious   Source tiles arrive in raster order of the stored surface,  bench run ``test=offsets`` (case
         rotated window, so the fetch engine and the sequencer can             rotation is clockwise, and the unpacker places each block   ``rot90_quad``)
         place the four tiles in different quarters.                           from its stored tile position.
   R14   After ``cfg_rst_n`` alone a completion during the reset is  serious   The receiver raises a synchronized ready level two cycles   bench runs ``test=reset_cfg`` and
         lost, and after ``rst_n`` alone with cfg_clk edges 3.9, 7.9           after it has loaded its starting toggle, and the status     ``test=reset_clk``
         and 11.9 ns after the release the first status update is              sender sends the current status only once ready is seen.
         taken as the starting toggle and missed.
   ====  ==========================================================  ========  ==========================================================  ==========================================
