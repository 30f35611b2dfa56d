Agraffe-G2D specification
=========================

Agraffe-G2D is the 2D blit and composition engine of the application
processor. It takes a compressed source tile and a compressed destination
tile, rotates and scales the source, blends it over the destination with a
plane alpha, and compresses the result again. The block is one ASAP7 hard
macro named ``agraffe_g2d``. It runs on one 1.125 GHz clock (``clk``) except
for the register port, which has its own 250 MHz clock (``cfg_clk``).

This document is the specification that the RTL, the reference model under
``model/`` and the testbench are written from. What is seen at the ports and
registers is given in the interface document (Agraffe-G2D interface), and the
review of the plan in the design review (Agraffe-G2D design review).

The RTL is frozen at commit 65eea27, with two lanes. It is the RTL of
release 1.3, which carries STATUS.LAST_REJECT and the revision bits in tie
cells (Revision bits below) and reads ID 0x47324402. A later change to
``rtl/`` needs a reason from a report, a review row or a failing test, and
goes to the design review with that reason. The outline is fixed: a die of
168.480 x 202.230 um around a core of 166.320 x 200.070 um, derived under
Floorplan below from 53% utilization of the cells and macros synthesized at
commit 63e0f34. With the copies the same outline is 53.4% full. The floorplan script sets both boxes as given, so a later
netlist keeps the outline. The die area is 34071.7104 um2 as sign-off's
``die_area_um2`` reports it (aspect 1.2003).

Data flow
---------

Source tiles come in on ``src_`` and destination tiles on ``dst_``, each with
its header stream (``srch_``, ``dsth_``). The header streams fill two header
FIFOs. Two unpackers read a header entry and the words of each block, decode
the block and write it into the source and destination page buffers. The
source unpacker also rotates each block and keeps only the blocks that lie in
the window of the output tile. When a source page and a destination page are
complete, the source fetch reads them row by row and the lanes scale the
source, blend it over the destination and pass one block row per cycle to the
encoder. The encoder compresses each 4x4 block, streams the words out on
``out_`` and writes the header entries into the output header FIFO, which
drains on ``outh_``. Pages are used in ping-pong, so the unpackers fill the
pages of tile n+1 while the lanes work on tile n.

.. table:: Units

   ================  ======================  ==========================================================
   unit              module                  function
   ================  ======================  ==========================================================
   stream ports      ``g2d_axis_skid``       registered AXI4-Stream slice at every stream port
   header FIFOs      ``g2d_hdr_fifo``        256x32 SRAM used as a FIFO, two-word read prefetch
   unpackers         ``g2d_unpack``          word-offset accumulator, record decode, rotation, window
   source fetch      ``g2d_src_fetch``       row operations, page reads, tap selection, lane control
   lanes             ``g2d_lane``            bilinear scale, premultiplied source-over with plane alpha
   encoder           ``g2d_encode``          width choice, raw fallback, word packing, headers
   sequencer         ``g2d_seq``             command queue, windows, jobs, page ownership, status
   register port     ``g2d_regs``            registers in ``cfg_clk``
   crossings         ``g2d_cmd_cdc``         command and status crossings with toggle handshakes
   wrappers          ``g2d_sram_256x128``,   kit macros and cells behind one interface each
                     ``g2d_sram_256x32``,
                     ``g2d_clock_gate``,
                     ``g2d_sync``,
                     ``g2d_reset_sync``
   ================  ======================  ==========================================================

The block has two lanes. The count is the parameter ``LANES`` of the top,
which defaults to 2 and may also be 4, and it was set by the size rule (see
Size). Two lanes finish one block every 8 cycles at unity scale, and four
would finish one every 4 cycles.

Tile format
-----------

Pixels
~~~~~~

A pixel is 32 bits of premultiplied RGBA8888: R in bits 7:0, G in 15:8, B in
23:16 and A in 31:24. A tile is 32x32 pixels held as 8x8 blocks of 4x4
pixels. Blocks are numbered in raster order within the tile (block 8*by+bx),
and pixels in raster order within the block (pixel 4*y+x).

Blocks
~~~~~~

A raw block is 16 words, word k being pixel k.

A compressed block is four channel records in the order R, G, B, A. Each
record holds the base value in bits 7:0, the residual width w (0 to 8) in
bits 11:8 and fifteen residuals of w bits each, for pixels 1 to 15, the
residual of pixel k starting at bit 12 + (k-1)*w. Bits are numbered across
the record's words, bit 32*i+b being bit b of the record's word i. A residual
is the difference of the pixel's channel value from the base, modulo 256,
held as a signed w-bit number. The decoded value is the base plus the
sign-extended residual, modulo 256. Each record is padded with zeros to whole
32-bit words, so it takes ceil((12 + 15*w)/32) words:

.. table:: Record length

   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===
   w      0    1    2    3    4    5    6    7    8
   words  1    1    2    2    3    3    4    4    5
   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===

The encoder picks for each channel the narrowest w for which every residual
lies in -2^(w-1) to 2^(w-1)-1 (w = 0 when all fifteen are zero). When the four
records would take 16 words or more, the block is sent raw. A compressed
block therefore takes 4 to 15 words.

For example, a block whose R channel is 10 in every pixel but pixel 5, which
is 12, has an R record of w = 3 (residual +2 needs 3 bits, since 2^(3-1)-1 =
3), two words long: bits 7:0 are 0x0A, bits 11:8 are 3, and bits 26:24 (the
residual of pixel 5) are 2.

Headers
~~~~~~~

A header entry is 8 bits. Bits 4:0 give the block's length in words, 1 to 16,
and bit 7 is set for a raw block, whose length is always 16. Bits 6:5 are
zero. Four entries share a 32-bit header word: block 4j+k is in bits 8k+7:8k
of word j. A tile has 16 header words, and ``tlast`` marks the last.

Streams
~~~~~~~

On a data stream a tile's blocks follow one another in 32-bit words, four to
a 128-bit beat, with word 0 of the beat in bits 31:0. Every tile starts on a
new beat. Its last beat carries ``tlast`` and is zero-filled after the tile's
last word. A tile takes 64 to 256 beats. The unpackers find the end of a tile
from the 64th header entry and drop the rest of that beat. ``tlast`` on the
input streams is not checked.

Commands
--------

A command covers a rectangle of output tiles, taken in raster order. It gives:

.. table:: Command fields

   ============  ======  =====================================================================
   field         bits    meaning
   ============  ======  =====================================================================
   rotation      2       0, 90, 180 or 270 degrees clockwise (codes 0 to 3)
   alpha         8       plane alpha, 0 to 255
   width_tiles   7       output rectangle width in tiles, minus one
   height_tiles  7       output rectangle height in tiles, minus one
   src_width     13      source surface width in pixels, as stored, 1 to 4096
   src_height    13      source surface height in pixels, as stored, 1 to 4096
   x0, y0        28      start of the sampling grid in the rotated surface, 16.16
   dx, dy        17      steps, 16.16, above 0 and at most 1.0 (0x10000)
   ============  ======  =====================================================================

Rotation
~~~~~~~~

The source surface is stored as ceil(src_width/32) by ceil(src_height/32)
tiles (NTX by NTY), padded to whole tiles with pixels that are never sampled.
Its padded size is Wp = 32*NTX by Hp = 32*NTY. Rotation turns the padded
surface clockwise. A rotated pixel (u, v) comes from the stored pixel (x, y):

.. table:: Rotation

   ========  ================  =========================
   rotation  x                 y
   ========  ================  =========================
   0         u                 v
   90        v                 Hp-1-u
   180       Wp-1-u            Hp-1-v
   270       Wp-1-v            u
   ========  ================  =========================

The same rule holds at block level, with the padded surface of NBX = 8*NTX by
NBY = 8*NTY blocks, and inside each block, with a block of 4 by 4. The
unpacker therefore rotates a block in its registers and writes it at the
rotated block position.

The command's coordinates (x0, y0) refer to the rotated surface without
padding, of width Wr and height Hr (src_width and src_height, swapped for 90
and 270). On an axis that the rotation reverses the real pixels start after
the padding, so the sequencer adds the padding to the start and to the last
pixel before anything else:

.. table:: Padding offsets

   ========  =================  =================
   rotation  pad_u              pad_v
   ========  =================  =================
   0         0                  0
   90        Hp - src_height    0
   180       Wp - src_width     Hp - src_height
   270       0                  Wp - src_width
   ========  =================  =================

In padded rotated coordinates the start is X0 = x0 + pad_u, Y0 = y0 + pad_v,
and the last real column and row are x_lim = pad_u + Wr - 1 and y_lim = pad_v
+ Hr - 1. For example, a 42-pixel-wide surface rotated by 180 degrees has
Wp = 64 and pad_u = 22, so x0 = 0 selects padded column 22, which is stored
column 41.

Sampling
~~~~~~~~

Output pixel (i, j) of the rectangle, counted from its top left pixel,
samples the rotated surface at X = X0 + i*dx and Y = Y0 + j*dy, computed
exactly in 16.16. For each axis the integer part and the phase p (bits 15:10
of the fraction) select two taps:

* the first tap is min(int(X), x_lim);
* the second tap is min(first + 1, x_lim) when p is not zero, and the first
  tap itself when p is zero.

Taps beyond the surface's last column or row so take that column or row, and
a tap with phase 0 reads only its first row or column.

Arithmetic
~~~~~~~~~~

All arithmetic is on each of the four channels alone. With rows a (first tap)
and b (second tap) of one column, the vertical pass is

   v = (a*(64 - py) + b*py + 32) >> 6

done for the left column and the right column, and the horizontal pass is

   h = (v_left*(64 - px) + v_right*px + 32) >> 6.

The blend is premultiplied source-over with plane alpha:

   s = div255(h*alpha), for R, G, B and A

   out = min(255, s + div255(d*(255 - s_A)))

where d is the destination pixel's channel and s_A the A channel of s. The
function div255(x) rounds x/255 to the nearest integer. A tie cannot occur,
because 255 is odd. For every x from 0 to 65025,

   div255(x) = (x + 128 + ((x + 128) >> 8)) >> 8,

which the model checks exhaustively and the RTL uses.

Windows and pages
~~~~~~~~~~~~~~~~~

A source page holds the window that one output tile samples. For output tile
(tx, ty) of the rectangle, the window's first column is min(int(Xs), x_lim)
and its last column is min(int(Xe) + (pe != 0), x_lim), where Xs and Xe are
the X of the tile's first and last column (i = 32*tx and 32*tx + 31) and pe is
the phase of Xe. Rows follow from Y in the same way. Clamping the first column
to x_lim keeps a tile that lies wholly beyond the surface at one column of
real pixels, so every window overlaps at least one source tile. The window is
widened to whole blocks, columns bx0 to bx1 and rows by0 to by1 in block
units. Since a step is at most 1.0, a window spans at most 33 pixels and so
at most 9 by 9 blocks (36 by 36 pixels).

The window's rows alternate between the page's two banks: window row r =
4*(by - by0) + k goes to the even bank when r is even and to the odd bank
otherwise, at address (r >> 1)*9 + (bx - bx0). Each word holds four pixels,
pixel l in bits 32*l+31:32*l. At most 162 words of a bank are in use, and rows
y and y+1 always come from different banks.

The window overlaps one, two or four source tiles. The fetch engine sends
them in raster order of the stored surface, stored tile row by stored tile
row, each on ``src_`` with its 16 header words on ``srch_``. The sequencer maps
the window's rotated tile range to the stored tile range with the rotation
table. The source unpacker decodes every block of each of these tiles, works
out its rotated block position and writes only the blocks inside the window.

A destination page holds one whole destination tile: the fetch engine sends
one destination tile for each output tile, in the same order, on ``dst_`` with
its headers on ``dsth_``. Row y, word x/4 of the tile is at address y*8 + x/4.

Steps above 1.0 (downscaling) are not supported, because a 2:1 window of 65 by
65 pixels does not fit a page.

Rates
-----

An aligned unity window has dx = dy = 1.0 and x0 and y0 at a multiple of 32
plus the padding, so each output tile needs exactly one source tile and each
row of four output pixels reads one word from each bank. The two lanes take a
row in two passes of two pixels, one pass a cycle, and both passes read the
same words. They finish one block every 8 cycles. The pages that the lanes
own are then read in every cycle (512 reads of the destination page a tile),
so no hand-over may cost a cycle, while the unpackers fill the other pages in
about half that time. Page ownership changes on the cycle of the last write
or read, and the next owner uses the page on the following cycle.

The sustained rate at unity scale is one output block every 8 cycles. The
testbench measures it at the ports on a workload of 20 aligned unity tiles of
compressible content, as the cycles between the ``out_`` beats that carry
``tlast`` for the first and the last tile, divided by the blocks of the tiles
after the first, and prints ``FIGURE unity_cycles_per_block N.NN``. The
figure must not exceed 8.0.

Other windows cost more, and the lanes and the source unpacker run at the
slower of the two:

* A pass whose taps span two words of a bank takes two cycles. At unity scale
  one pass of every row does so when the phase is not zero or the start column
  is odd, and such a window takes 12 cycles a block. For example, with a start
  column of 1 and a zero phase the second pass reads columns 3 and 4. With a
  zero phase and an even start column every pass stays in one word.
* An offset window needs two or four source tiles, each of which crosses
  ``src_`` once for every output tile whose window it overlaps. The source
  unpacker decodes a kept block in 4 cycles and skips a dropped block in one,
  and takes at most one beat a cycle. A window of 9x9 kept blocks from four
  tiles of compressible content (about 500 beats) takes it about 650 cycles,
  against 512 for the lanes at 8 cycles a block and 768 at 12.

With ``LANES = 4`` a row takes a single pass. An aligned unity window then
takes 4 cycles a block, a row whose taps span two words takes two cycles (8 a
block), and the source unpacker sets the pace of most offset windows.

Size
----

The plan put the block at about 50,000 cells with four lanes and left the
lane count to the first synthesis, with the rule that ``LANES`` takes the
value whose synthesized cell count comes nearest that estimate. The block
must hold at most 100,000 cells, and its synthesized netlist at most 150,000.
Trial synthesis gave 55,998 cells at two lanes and 82,095 at four (run record
Trial synthesis at two and four lanes), so the rule picks two. The
requirements accept two to four lanes after trial synthesis, at one block per
8 cycles with two, and the rate limit in Rates follows from that.
``make trial`` repeats the trial at both counts, and only two lanes go
through the flow.

The table gives the cells of each unit in the synthesis of the frozen RTL
(commit 35759a9, ``make synth``, after the scan swap), as counted by
``scripts/unit_cells.tcl``, beside the plan's figures. Synthesis is flat, so
only the registers keep their unit's name. The script gives each unit its
registers and the logic that feeds them, back to the previous registers.
Logic that feeds only the page RAMs or the output ports goes to the unit
whose registers feed it, and logic in the cones of two or more units is
counted as shared. The trial ran on an earlier RTL (commit 578f51e), so its
count at two lanes differs from the total here.

.. table:: Cells by unit, two lanes

   +----------------------+------------------------+--------+--------+
   | unit                 | planned                | cells  | flops  |
   +======================+========================+========+========+
   | lane 0               | 14,000                 | 7,797  | 380    |
   +----------------------+                        +--------+--------+
   | lane 1               | (7,000 a lane)         | 8,118  | 380    |
   +----------------------+------------------------+--------+--------+
   | source fetch         | 3,000                  | 5,969  | 1,172  |
   +----------------------+------------------------+--------+--------+
   | source unpacker      | 8,000                  | 9,891  | 2,105  |
   +----------------------+                        +--------+--------+
   | destination unpacker |                        | 7,997  | 1,906  |
   +----------------------+------------------------+--------+--------+
   | encoder              | 5,000                  | 8,202  | 1,789  |
   +----------------------+------------------------+--------+--------+
   | sequencer            | 3,000                  | 3,388  | 963    |
   +----------------------+                        +--------+--------+
   | register port        |                        | 533    | 198    |
   +----------------------+                        +--------+--------+
   | crossings            |                        | 462    | 206    |
   +----------------------+------------------------+--------+--------+
   | stream slices        | not itemized           | 2,614  | 982    |
   +----------------------+                        +--------+--------+
   | header FIFOs         |                        | 821    | 208    |
   +----------------------+------------------------+--------+--------+
   | shared               |                        | 536    | 0      |
   +----------------------+------------------------+--------+--------+
   | fed by no register   |                        | 8      | 0      |
   +----------------------+------------------------+--------+--------+
   | total                | about 36,000           | 56,336 | 10,289 |
   |                      | (50,000 at four lanes) |        |        |
   +----------------------+------------------------+--------+--------+

The lanes come out close to the plan, and the rest of the block is larger
than planned because of wide registers that the plan did not count. The
source fetch holds 384 capture flops in stage C (the lower word of each bank,
and the two pixels of each bank's upper word that two lanes can reach) and
256 tap flops in stage T. Each unpacker holds about 1,800 flops in its
four-beat word window (512), its decoded block (512), its held block (512)
and the record and residual registers of its decoder (260). Outside the
lanes the plan has about 22,000 cells and the synthesis 40,421. The eight
cells fed by no register are the buffers of ``scan_out``, which the RTL ties
low.

Floorplan
---------

The block is laid out in vertical strips that follow the data from west to
east, as the document Agraffe-G2D floorplan gives in full. Tiles come in on
the west edge, are unpacked into the source pages in columns A and B, are
scaled and blended in the two channels between the columns, and leave from
the encoder on the east edge. Every SRAM has all its pins on one edge (M4),
so each macro is turned to face the channel that writes and reads it, and the
lower row of each column is mirrored so that both pages' read data meet at
the middle.

.. table:: Strips, west to east

   =========  =====================================================  ============================
   strip      contents                                               macros
   =========  =====================================================  ============================
   west       input slices, ``u_hdr_src`` and ``u_hdr_dst``,         two 256x32
              sequencer and register port toward the north edge
   column A   even-row source banks, pins east                       ``u_src_buf[0]``, ``[2]``
   channel 1  source unpacker, source fetch, capture, taps, stage V
   column B   odd-row source banks, pins west                        ``u_src_buf[1]``, ``[3]``
   channel 2  stages H to O, destination unpacker
   column C   destination pages, pins west                           ``u_dst_buf[0]``, ``[1]``
   east       encoder, ``u_hdr_out``, output slices                  one 256x32
   =========  =====================================================  ============================

The die is a rectangle 1.2 times as tall as wide, and the core is sized for
53% utilization by the cells and the nine macros. With 8,141 um2 of cells
after the scan swap and 9,480 um2 of macros the core must hold 33,248 um2,
which gives a core of 166.320 x 200.070 um in a die of 168.480 x 202.230 um
(a 1.08 um margin for the pins, since the grid is fed from its M9 straps and
has no ring). This is the outline fixed at the RTL freeze.

Pins are on M4 on the west edge (``src_``, ``srch_``, ``dst_``, ``dsth_``) and
the east edge (``out_``, ``outh_``), and on M5 on the north edge (register
port, clocks, resets and scan). Signals route on M2 to M7. A third of the M7
tracks belong to the top level's display bus: three vertical strips, one
centred on each macro column, each at least a ninth of the die width. Inside
the block they are routing blockages with no power via in them, and the
abstract obstructs M7 everywhere else.

The power grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
whose M9 straps are the block's supply pins. Each SRAM is strapped on M5 onto
its M4 supply pins. The static drop must stay within 3% of the supply on each
rail at the workload's power with 4 mW for each 256x128 macro and 1 mW for
each 256x32 macro. Because a top level's drop adds to ours, the block keeps to
its share of the chip's budget.

The lanes' pipeline registers stand in bit-slice columns, one for each stage,
with bit b of a stage's word (128 bits in stage C, 64 in the later stages
with two lanes) at the height of data pin b of the page-0 macro that feeds
it. Lane 0 is so nearest the middle and each channel's bits are in order. A
script places these registers after global placement and writes their slots,
and a report compares the slots with any later database. Every scripted
register must lie within 2 um of its slot in the routed database.

The three macro columns stand where release 1.0 published them, at x =
20.243, 86.962 and 128.800 um for columns A, B and C. The floorplan script
still derives the strip widths from the netlist, but from release 1.3 it
holds the columns at these places and logs both. On the netlist of release
1.3 the derived places would have been 20.193, 87.022 and 128.888 um (run
``spin``, floorplan log). That is only 50 to 90 nm, but an M7 strip centred
on a column would have moved with it by a track (0.064 um), and the top
level routes its display bus on those tracks. The floorplan check therefore
compares every macro and every M7 obstruction with release 1.2's.

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells, so that a change of
function after tape-out can be made in a few metal masks. A metal-only
change cannot add a cell. It can only connect cells that already stand in
the rows, so the spares must offer the kinds of cell that a small fix
needs, close to every place where a fix may land. ECO 1, for example,
needed two flops and 42 gates in a region of 20 x 22 um at the register
file (run record ECO 1), and it put them in free sites, which a metal-only
change could not do.

The spares come in groups, each holding the same 17 cells in two rows:

.. table:: Spare group

   ========  =======================  =====  ===  ==========
   kind      master                   cells  row  width (um)
   ========  =======================  =====  ===  ==========
   flop      ``SDFHx1_ASAP7_75t_L``   2      0    2.700
   TIELO     ``TIELOx1_ASAP7_75t_L``  1      0    0.162
   TIEHI     ``TIEHIx1_ASAP7_75t_L``  1      0    0.162
   INV       ``INVx2_ASAP7_75t_L``    2      0    0.432
   BUF       ``BUFx2_ASAP7_75t_L``    1      0    0.270
   NAND2     ``NAND2x1_ASAP7_75t_L``  2      1    0.648
   NOR2      ``NOR2x1_ASAP7_75t_L``   2      1    0.648
   NAND3     ``NAND3x1_ASAP7_75t_L``  1      1    0.594
   NOR3      ``NOR3x1_ASAP7_75t_L``   1      1    0.594
   AOI22     ``AOI22x1_ASAP7_75t_L``  1      1    0.540
   OAI22     ``OAI22x1_ASAP7_75t_L``  1      1    0.540
   AO22      ``AO22x1_ASAP7_75t_L``   1      1    0.486
   XOR2      ``XOR2x1_ASAP7_75t_L``   1      1    0.648
   group                              17          8.424
   ========  =======================  =====  ===  ==========

Row 0 takes 3.726 um and row 1 4.698 um, so a group is 4.7 um wide and two
rows (0.54 um) tall, and its cells cover 8.424 x 0.27 = 2.274 um2.

The flops hold new state, as LAST_REJECT needed. They are scan flops, so
they sit in the chains and a flop taken into use is tested like any other.
The TIELO holds the unused inputs of its group, and the TIEHI gives a
constant 1 where a fix needs one. The inverters and the buffer set polarity
and drive, the NAND, NOR, AOI22 and OAI22 gates make decodes and the terms
of a read mux, and the XOR makes compares. The kit has AO22 and OA22 but no
MUX2, so a 2:1 mux is the AO22 with one of the inverters on its select.
Every spare is LVT, the threshold of the block's own flops and most of its
logic, and none is SLVT, so the spares can only lower the SLVT share (at
most 25% of the cells). A spare flop in LVT launches about 33 ps sooner than
one in RVT at SS into 7.5 fF, and an AO22 mux is 12 ps faster, which matters
for a fix in the lanes, where release 1.2 has 16.7 ps of setup slack. The
LVT spares leak a few uW more than RVT ones would.

The plan asks for two things of the spares:

* Their area must be at least 1% of the standard-cell area. Release 1.2
  has 9,012.0 um2 of standard cells, which is sign-off's cell area without
  taps and fill (run ``eco1``). 1% of that is 90.1 um2, so 40 groups would
  do.
* Every site of the core must lie within 20 um of a group. Routed along
  the axes, 20 um can be 28 um, so a patched net may run about 60 um to a
  spare and back, some 11 fF at the 0.18 to 0.19 fF per um of M4 and M5
  (see Ports and budgets).

The spread needs more groups than the area does, so the spread sets the
count. Changes of function are most likely in the register file and the
command sequencer, where ECO 1 landed, so these two get groups at twice
the density.

``flow/place/spares.tcl`` places the groups after global placement, once
the slice registers are in their slots and before the scan stitch. It
works in four steps:

1. It sets a grid of 24 um over the core. No point of a square lies further
   than its half diagonal from a corner, so no site is more than 12 x 1.414
   = 17.0 um from a grid point. Points inside a macro or its halo are
   dropped, since no rows lie there.
2. It takes the extent of the flops of the register file (``u_regs``) and of
   the command sequencer (``u_seq``), over the middle 90% of each, so that a
   few flops pulled towards a port do not stretch it, and grows it by 8 um
   on every side. Inside these extents the grid is 12 um. The register
   file's flops alone stand within about 11 x 15 um, which would hold one
   or two groups, and a new register field of 8 bits on ``cfg_clk`` needs
   8 spare flops on ``cfg_clk``.
3. At each grid point it puts a group at the nearest spot within 6 um
   where both rows are free of fixed cells: taps, slice registers in their
   slots, the revision ties and the groups already placed.
4. It fills the gaps that the dropped points leave at the macro edges. The
   site furthest from any group (sites are sampled 1 um apart along every
   row) gets a group within 8 um of it, until every sampled site lies
   within 18 um of a group. The limit is 2 um under the plan's 20 um, which
   the spare report then checks on every site.

A group belongs to region ``regs`` or ``seq`` when the middle of its lower
edge lies inside that extent, and to ``core`` otherwise. It is named
``spare_<region>_x<X>_y<Y>``, with X and Y its lower-left corner in um, and
its cells ``<group>_<kind><n>`` (``spare_regs_x52_y180_flop0``, with an
underscore before n where the kind ends in a digit, as in ``nand2_1``). The
gates and ties are held in place (``FIRM``), so that detailed placement
works around them. The flops are left movable, because repair may size a
flop up for its scan-out net (``SDFHx2`` is one site wider), and detailed
placement then moves it to the nearest free site.

The cells are connected as follows:

.. table:: Spare connections

   ==========================  ======================================================  ==========
   cells                       pins                                                    dont_touch
   ==========================  ======================================================  ==========
   gates, inverters, buffer    every input on the group's TIELO, output open           set
   TIELO, TIEHI                TIELO drives the group's tied inputs, TIEHI unloaded    set
   flops                       D on the group's TIELO, CLK on ``clk`` (``cfg_clk`` in  not set
                               the groups of ``regs``), SE on ``scan_en``, SI and QN
                               in a scan chain
   ==========================  ======================================================  ==========

The flops stay free of dont_touch because a dont_touch sink stops the
tree builder. Their clock pins sit on the clock port's net when the tree is
built, so they are free-running sinks, and the clock structure treats them
as it treats the block's other free-running registers (section Clocking).
They are grouped under local buffers of up to 12 sinks within 20 um, each a
head of the trunk that the balance step delays to the mean latency. The
spare groups stand 24 um apart, so most spare flops get local buffers of
their own, which are the leaves that a fix later uses. A fix that takes a
spare flop therefore adds no clock cell, and it keeps full scan. A spare flop
runs free, so a fix that needs an enable builds the hold mux from its
group's AO22 and an inverter. The scan stitch puts the flops into the
chains by location, as it does the other flops, and those of the register
file's groups go into chain 7 with the other ``cfg_clk`` flops.

Run ``spin``, the build of the commit that brings the spares, placed 77
groups (regs 10, seq 12, core 55), 1,309 cells with 175.1 um2 (line
FLW-0969 in the log of global placement). On its routed database the spare
report (``make spares``) reads 175.16 um2, 1.90% of the 9,223.7 um2 of
standard cells (taps, fill and decap left out), 1.9 times the plan's 1%,
and its worst site lies 17.97 um from the nearest group. The register
file's groups carry 20 spare flops on ``cfg_clk``, and the other groups 134
on ``clk``. The spares add 1.57 uW of leakage at TT by the libraries'
state-independent figures (1.35 uW with the tied inputs in their state),
and take 0.53% of the core (33,275.6 um2). The spare report checks every
group against the rules above.

Revision bits
~~~~~~~~~~~~~

Bits 7:0 of ID are the revision (Agraffe-G2D interface, Registers). They
come from eight pairs of tie cells in ``rtl/g2d_revision.sv``, each a
``TIEHIx1_ASAP7_75t_L`` beside a ``TIELOx1_ASAP7_75t_L``. A bit's net is on
one cell of its pair, and the other cell's output is open. A metal-only
change can set any revision by moving nets alone. For example, revision
0x03 moves the net of bit 0 from its TIELO to its TIEHI. Release 1.3 reads
revision 0x02, as release 1.2 does.

The pairs have to be kept whole through the flow. In synthesis the keep
attribute stops the unloaded tie of each pair from being removed. After
synthesis ``flow/hooks/synth.tcl`` sets all 16 cells dont_touch. Otherwise
the tie repair of the floorplan step (``repair_tie_fanout``) would replace
them by one tie per load, placed at the load, and the unloaded halves would
be lost. After global placement ``flow/place/spares.tcl`` places the 16
cells in one row, 2.592 um long, bit 0 first and each TIEHI beside its
TIELO, at the free spot nearest the gates of the ID read mux that they
drive. It fixes them there before it places the spare groups. In run
``spin`` the row starts at (58.320, 193.590) um, next to the 8 read-mux
gates that the revision drives.

Clocking
--------

``clk`` and ``cfg_clk`` enter on the north edge and each drives its own tree.
Clock gates stand ahead of the register groups they gate, and the
free-running registers are grouped under local buffers. The trunk of ``clk``
is an H-tree of two buffered levels over the core. A ``BUFx24_ASAP7_75t_L``
at the centre drives a ``BUFx16f_ASAP7_75t_L`` at the centre of each quarter,
and each of those drives one ``BUFx16f_ASAP7_75t_L`` for every 24 clock
gates and local buffers in each sixteenth of the core, which drive them
directly. A clock gate with more than 96 registers is copied in the layout,
and each copy drives at most 96 of the registers next to it. All copies of a
gate share its enable and test enable and hang on one branch of the trunk.
The tree builder grows the nets below the gates and the local buffers and
the whole tree of ``cfg_clk``, and the flow then delays the earliest groups
of ``clk`` to balance them. The SRAMs' clock pins hang on the trunk through
a buffer each, so the RAMs are clocked ahead of the flops that feed and read
them, which gives their inputs the hold that they need.

A stage has 889 ps. At SS, 0.63 V and 100 C the scan flop's clock-to-output
is about 115 ps and its setup about 40 ps, the uncertainty is 27 ps and the
5% derate takes about 40 ps, which leaves about 650 ps of logic and wire for
a stage with a balanced tree. The SRAM's clock-to-output is 218 ps in its
typical-only model, and 240 ps with the 10% derate for such a view, so a
stage that starts at a RAM takes only a 2:1 multiplexer and short wires.
Every RAM input needs about 58 ps of hold at FF against the RAM's 50 ps hold
constraint, so paths from flops into a RAM keep about 110 ps of setup slack
at SS for the hold buffers. Timing figures that rest on the RAMs'
typical-only views are estimates.

Ports and budgets
~~~~~~~~~~~~~~~~~

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees 4 fF,
the input of such a buffer (0.53 fF) at the end of about 20 um of top-level
M4 or M5 wire (0.18 to 0.19 fF per um). The port budgets count from the mean
clock arrival at the port registers.

.. table:: Port budgets in func

   ============================  ============  ============
   ports                         input         output
   ============================  ============  ============
   ``src_*``, ``dst_*``          400 ps        400 ps
   ``srch_*``, ``dsth_*``        360 ps        360 ps
   ``out_*``, ``outh_*``         445 ps        445 ps
   ``reg_*``                     2.0 ns        2.0 ns
   ``scan_in*``, ``scan_out*``   40% of clock  40% of clock
   ============================  ============  ============

A stream's budget holds in both directions, so ``src_tready`` has a 400 ps
output delay and ``out_tready`` a 445 ps input delay. In shift both clocks run
at 100 MHz and every port gets 40% of the period. The crossings between
``clk`` and ``cfg_clk`` and the two reset inputs are bounded at one ``clk``
period with their hold checks cut, since each goes only into a synchronizer
or is held data that is stable while its request toggle crosses.

Microarchitecture
-----------------

Clocking and reset in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop is clocked on the rising edge. Flops with a reset reset
synchronously from their domain's ``g2d_reset_sync``, which gives an
active-high ``rst``. Datapath registers whose contents are qualified by a
valid bit have no reset. Every register group with an enable is clocked
through ``g2d_clock_gate``, whose enable includes its domain's reset, so that
gated flops see clock edges while the reset is asserted. The gate's test
enable is ``scan_mode``, so the gates pass the clock in test.

.. table:: Wrappers

   =====================  =========================================  ================================================
   module                 ports                                      contents
   =====================  =========================================  ================================================
   ``g2d_sram_256x128``   clk, ce, we, addr[7:0], wdata[127:0],      ``fakeram_256x128``; rdata is valid in the cycle
                          rdata[127:0]                               after a read and undefined after a cycle without
                                                                     ce
   ``g2d_sram_256x32``    as above, 32 bits wide                     ``fakeram7_256x32``
   ``g2d_clock_gate``     clk, enable, test_enable, gated_clk        ``ICGx1_ASAP7_75t_L``
   ``g2d_sync``           clk, d, q; parameter WIDTH                 two flops without reset, bypassed (q = d) in
                                                                     ``scan_mode``
   ``g2d_reset_sync``     clk, rst_n_in, scan_mode, rst              two flops; rst is high for at least two cycles
                                                                     after rst_n_in falls and falls two cycles after
                                                                     it rises; in ``scan_mode`` rst = !rst_n_in
   =====================  =========================================  ================================================

The SRAM models must write plainly; the kit's model of ``fakeram_256x128``
ORs written data into the old word.

Source fetch and lanes
~~~~~~~~~~~~~~~~~~~~~~

The lanes' pipeline advances as a whole. A single signal, ``advance``, enables
every stage from the page reads to the encoder's input. It is low when the
encoder has no room (its registered ``room`` output is low) or when the row in
the destination read stage has no valid destination data yet. Pipeline bubbles
are not squeezed out. Because the stages hold together, a held read stage
must keep its read data: every page macro's address is the next state of the
read stage's register, so a held stage re-reads its own address in every
cycle.

.. table:: Lane pipeline

   =====  ==================  ===========================================================
   stage  where               work
   =====  ==================  ===========================================================
   G      ``g2d_src_fetch``   row counters; X and Y of each lane's pixel, exact 16.16
   F      ``g2d_src_fetch``   taps, clamps, phases, bank addresses, one or two word reads
   R      ``g2d_src_fetch``   the source page read; rdata of both banks in this cycle
   C      ``g2d_src_fetch``   page mux, capture of up to two words of each bank (8 pixels)
   T      ``g2d_src_fetch``   tap selection: four pixels and the horizontal phase for each
                              lane, whose own copy of the vertical phase is registered in
                              ``g2d_lane``
   V      ``g2d_lane``        vertical pass, left and right column
   H      ``g2d_lane``        horizontal pass
   M      ``g2d_lane``        h*alpha; the destination word is read
   S      ``g2d_lane``        div255; the destination word and one copy of 255 - s_A for
                              each channel are registered
   D      ``g2d_lane``        d*(255 - s_A), each channel from its own copy
   O      ``g2d_lane``        div255, add and saturation
   E      ``g2d_encode``      row assembly into blocks
   =====  ==================  ===========================================================

Stage S registers 255 - s_A four times, once for each channel's product in
stage D, so that no register drives all four multipliers. The copies
(``s_inverse_alpha_q``) carry a keep attribute, since flat synthesis would
otherwise merge them into one, and global placement puts them beside their
products rather than in a slice column.

The row order within a tile is block by block in raster order, and within a
block row 0 to 3, so the lanes read a destination page in the order in which
the unpacker writes it. Each row is issued twice, and in pass 0 or 1 lane l
takes pixel 2*pass + l (with ``LANES = 4`` a row is issued once and lane l
takes pixel l). A pass whose taps lie in one word of each bank takes one cycle
in F and R. Otherwise F issues two reads (the lower word, then the upper one)
and C assembles the 8-pixel span.

A tile's row operations enter F only when the lanes own the tile's source
page. The source page is released as the tile's last read leaves R. The
destination word of a row is read once, in the cycle the row enters M or, if
the lanes do not own the page yet, in the first cycle they do. A row in M
holds the pipeline until its word has been read, and a word that arrives
while M is held is kept in a register of stage M. The destination page is
therefore released in the cycle of the tile's last destination read, so the
unpacker can write the page on the next cycle. Releasing it only as the last
row leaves M would leave the macro idle for at least one cycle at every
hand-over, about 8.02 cycles a block at unity scale (4.01 with four lanes).

Unpackers
~~~~~~~~~

Each unpacker keeps a window of words from its data stream and a count of the
words in it. In one cycle it can take a whole beat (when at most the window's
size less four words are held) and hand one channel record, or one quarter of
a raw block, to its decoder. A record's length comes from its own width
field, ceil((12 + 15*w)/32) words. The count update, count - length + 4, and
the decision to take the next beat form a one-cycle loop that sets the decode
rate. It is never pipelined. After the 64th block of a tile the rest of the
current beat is dropped. Blocks that the source unpacker drops because they
lie outside the window are skipped whole, with the header's length, at up to
one block a cycle.

Handing out records rather than whole blocks lets one residual extractor and
fifteen adders serve all four channels, where a whole-block decoder would
need four record multiplexers and four extractors (about 11,000 cells an
unpacker instead of about 7,000). A kept block therefore takes exactly 4
cycles to decode, whatever its length, which is twice the rate of two lanes
and the rate that four lanes would need.
Kept compressed blocks advance the window by the lengths of their own records,
and the header length is used only to skip. A width field above 8 is taken as
a 5-word record, so a corrupt stream cannot stall the window.

The source unpacker rotates the block with a transpose and
mirror of its 16 pixels, computes its rotated block position and, when the
block lies in the window, writes its four rows: two to the even bank and two
to the odd bank, in two cycles. The destination unpacker writes its blocks
as four words, one a cycle, at rows 4*by to 4*by+3, word bx.

Each unpacker keeps decoded blocks and input beats in hand, so that page
writes go on across tile starts. It may write a page only while it owns that
page, and it reports the page complete in the cycle of the page's last write
(or, for a source page, the last block of the job when that block is outside
the window).

Encoder
~~~~~~~

The encoder assembles four rows into a block, computes each channel's
residuals and width, the record lengths and the raw fallback, packs the
records into words, and appends them to a word window that emits one beat
per cycle whenever four words are held. The append and the window count form
the encoder's one-cycle loop. After a tile's 64th block the partial beat is
emitted zero-filled with ``tlast``. The header entries are gathered four to a
word and written into the output header FIFO, which adds ``tlast`` to every
16th word on ``outh_``. The encoder's ``room`` output is registered. When it is
high, the encoder accepts a row at the end of that cycle.

Sequencer
~~~~~~~~~

The sequencer takes commands from the crossing into a queue of two and runs
them one after another. For each output tile in raster order it computes the
window (incrementally: the start of tile tx+1 is that of tile tx plus 32*dx),
the stored tile range and the window-relative sampling start, and hands jobs
to the two unpackers and to the source fetch. Jobs are handed out one tile
ahead of their use, so every unit can start on tile n+1 the cycle after it
finishes tile n.

Page n mod 2 serves tile n, counted over all commands since reset. Each of the
four pages has an owner flag, the unpacker or the lanes. The flag turns to the
lanes on the cycle of the unpacker's last write and back on the cycle of the
lanes' last read. A command finishes when the encoder reports its last tile
done: its data beats have been accepted by the ``out_`` slice and its header
words written into the output header FIFO. The sequencer then counts the
command done and starts the next.

Register port and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g2d_regs`` holds the registers in ``cfg_clk`` (see the interface document).
A write to CMD_PUSH hands the staged command to ``g2d_cmd_cdc``, which carries
it to ``clk`` as held data with a toggle handshake. The sequencer's status
(busy, queue level and a count of finished commands) crosses back the same
way whenever it changes. Each toggle crossing has a sender and a receiver:

* The sender changes its held data and its request toggle only when the
  receiver's synchronized ready level is high and the acknowledge toggle
  equals the request toggle. While ready is low, it copies the synchronized
  acknowledge into its request toggle.
* The receiver captures the data when the synchronized request differs from
  its acknowledge toggle, and then sets the acknowledge equal to it.
* On leaving reset the receiver loads the synchronized request into its
  acknowledge toggle, so a request in flight is dropped, and two cycles later
  it raises its ready level.

Two flops beside IRQ's pending bits hold LAST_REJECT. A rejected PUSH
writes the code of the first condition that failed, and a write of 1 to
IRQ.REJECT clears it. Both run on the ungated ``cfg_clk`` with a hold term,
as the pending bits do, so the field needs no clock gate. A PUSH is handled only while CLK_READY is high, where
``cfg_cmd_ready`` low means that the crossing holds a command, so that term
gives code 1.

Each reset is synchronized into the other domain, and both ends of every
crossing are held in reset while either domain is. The status sender sends
the current status as soon as the receiver is ready after either reset, so a
command that finished while ``cfg_clk`` was in reset is seen.

A status change reaches STATUS within 10 ``cfg_clk`` cycles (Agraffe-G2D
interface, Registers). The worst case at the rated clocks is a change just
after the sender has sent an earlier one. The earlier request takes three
``cfg_clk`` edges to be captured (two synchronizer stages and the capture),
its acknowledge comes back in three ``clk`` cycles (2.7 ns, less than one
``cfg_clk`` period), and the new request takes three more edges. The status
copy in ``g2d_regs`` and the read data register add two, which makes eight,
and the bound keeps two cycles for a synchronizer that settles late.

In reset the command sender clears its request toggle, and the receiver,
still in reset, copies the synchronized toggle into its acknowledge. Both
must have settled before the sender leaves reset and copies the
synchronized acknowledge back. With ``clk`` slow against ``cfg_clk``, a pulse
of four ``cfg_clk`` periods ends before the receiver's acknowledge has
changed, so the sender toggles its request once more and the receiver takes
the staged registers as a command. The shortest reset pulse is therefore
given in periods of both clocks (Agraffe-G2D interface, Ports).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Resets

   ================  =====================================================  =====================================================
   reset             ``clk`` domain                                         ``cfg_clk`` domain
   ================  =====================================================  =====================================================
   ``rst_n`` alone   everything returns to reset: queue emptied, the        registers and LAST_REJECT keep their values; a
                     running command and partial tiles dropped, all         CMD_PUSH is not acknowledged from two ``cfg_clk``
                     stream ``tready`` and ``tvalid`` low while in reset    cycles after ``rst_n`` falls until the ``clk`` side
                                                                            is ready again; one acknowledged before then is
                                                                            dropped with the queue; STATUS is updated once
                                                                            after the reset ends
   ``cfg_rst_n``     the queued and running commands go on; a command       registers, STATUS (LAST_REJECT too) and IRQ return to
   alone             still in the crossing is dropped                       their reset values; the register port does not
                                                                            acknowledge while in reset; STATUS is updated once
                                                                            after the reset ends, without an interrupt
   ================  =====================================================  =====================================================

After a ``clk`` reset the fetch and write-back engines restart their streams
from a tile boundary, and software issues its commands again.

Scan
~~~~

Every flop is a scan flop, the spare flops included. The flow stitches
eight chains by placement: chains 0 to 6 hold the ``clk`` flops and chain 7
the ``cfg_clk`` flops, so no lockup latch is needed. The integration notes
give the chain lengths (Agraffe-G2D integration, Scan).

In the RTL the chain ports are present, ``scan_out``
is tied low and ``scan_in`` is unused. In ``scan_mode`` the reset and data
synchronizers are bypassed and the clock gates pass the clock.

Module ports
~~~~~~~~~~~~

Every ``clk`` module has ``clk``, ``rst`` (active high, synchronous) and
``scan_mode`` inputs, and every ``cfg_clk`` module ``cfg_clk``, ``rst`` and
``scan_mode``. A valid/ready pair transfers in a cycle where both are high. A
pulse is high for one cycle and comes from a register. The command and status
words are the packed structures ``command_t`` and ``status_t`` of ``g2d_pkg``:

.. table:: command_t (140 bits, most significant field first)

   ============  ======  ======================================
   field         bits    notes
   ============  ======  ======================================
   dy            17      16.16
   dx            17      16.16
   y0            28      16.16, rotated surface, without padding
   x0            28      16.16, rotated surface, without padding
   src_height    13      pixels
   src_width     13      pixels
   height_tiles  7       minus one
   width_tiles   7       minus one
   alpha         8
   rotation      2
   ============  ======  ======================================

.. table:: status_t (19 bits, most significant field first)

   ============  ======  ==========================================
   field         bits    notes
   ============  ======  ==========================================
   done_count    16      commands finished since the ``clk`` reset
   queue_level   2       commands waiting, not yet started
   busy          1       a command running or waiting
   ============  ======  ==========================================

.. table:: g2d_axis_skid (parameter WIDTH)

   =====================  ===  =================================================
   port                   dir  notes
   =====================  ===  =================================================
   s_valid, s_data        in   upstream side
   s_ready                out  registered; low in reset
   m_valid, m_data        out  registered; m_valid low in reset
   m_ready                in
   =====================  ===  =================================================

.. table:: g2d_hdr_fifo

   =====================  ===  =================================================
   port                   dir  notes
   =====================  ===  =================================================
   wr_valid, wr_data[31]  in   a header word
   wr_ready               out
   rd_valid, rd_data[31]  out  from a two-word prefetch
   rd_ready               in
   rd_last                out  with rd_valid, on every 16th word read since reset
   =====================  ===  =================================================

The FIFO holds 256 words in its ``g2d_sram_256x32`` (instance ``u_ram``). A
read has priority over a write when the prefetch has a free place.

.. table:: g2d_unpack (parameter SOURCE, 1 or 0)

   ====================================  ===  ===========================================================
   port                                  dir  notes
   ====================================  ===  ===========================================================
   hdr_valid, hdr_ready, hdr_data[31:0]  io   header words from the FIFO
   data_valid, data_ready,               io   beats from the stream slice
   data_data[127:0]
   job_valid, job_ready                  io   one job per page
   job_page                              in
   job_rotation[1:0]                     in   SOURCE only
   job_bx0, job_bx1, job_by0,            in   window in blocks, padded rotated surface, 10 bits each;
   job_by1                                    SOURCE only
   job_tx0, job_tx1, job_ty0,            in   stored tile range, 7 bits each; SOURCE only
   job_ty1
   job_nbx_m1, job_nby_m1                in   padded stored surface in blocks, minus one, 10 bits each;
                                              SOURCE only
   page_writable[1:0]                    in   the unpacker owns the page
   page_done, page_done_page             out  pulse in the cycle of the page's last write
   wr_page                               out
   wr_even_en, wr_even_addr[7:0],        out  even bank (SOURCE) or the destination page (not SOURCE)
   wr_even_data[127:0]
   wr_odd_en, wr_odd_addr[7:0],          out  odd bank; SOURCE only, else tied low
   wr_odd_data[127:0]
   ====================================  ===  ===========================================================

.. table:: g2d_src_fetch (parameter LANES)

   =======================================  ===  ========================================================
   port                                     dir  notes
   =======================================  ===  ========================================================
   job_valid, job_ready                     io   one job per output tile
   job_page                                 in
   job_x_start[21:0], job_y_start[21:0]     in   sampling start of the tile, window-relative, 6.16
   job_dx[16:0], job_dy[16:0]               in
   job_x_last[5:0], job_y_last[5:0]         in   last real column and row, window-relative, at most 35
   job_alpha[7:0]                           in
   src_owned[1:0], dst_owned[1:0]           in   the lanes own the page
   src_release, src_release_page            out  pulse as the tile's last read leaves R (both release
                                                 pulses come from ``advance`` through a few gates)
   dst_release, dst_release_page            out  pulse in the cycle of the tile's last destination read
   src_rd_page                              out  the page that src_rd_* address
   src_rd_ce[1:0], src_rd_addr_even[7:0],   out  bank 0 (even), bank 1 (odd); next state of stage R
   src_rd_addr_odd[7:0]
   src_rdata[511:0]                         in   macro page*2+bank in bits 128*i+127:128*i
   dst_rd_page, dst_rd_ce,                  out  next state of stage M
   dst_rd_addr[7:0]
   dst_rdata[255:0]                         in   page p in bits 128*p+127:128*p
   enc_room                                 in   from the encoder
   advance                                  out  enables every lane stage
   lane_a_left, lane_a_right,               out  LANES*32 bits each, from stage T
   lane_b_left, lane_b_right
   lane_px[LANES*6-1:0]                     out  horizontal phases, from stage T
   lane_py[5:0]                             out  vertical phase, from stage C
   lane_alpha[7:0]                          out  the command's alpha
   lane_dst[LANES*32-1:0]                   out  destination pixels, valid while the row is in S
   row_valid                                out  stage O holds a row
   =======================================  ===  ========================================================

.. table:: g2d_lane

   =====================================  ===  =====================================================
   port                                   dir  notes
   =====================================  ===  =====================================================
   advance                                in
   a_left, a_right, b_left, b_right       in   32 bits each; rows a and b, left and right column
   px[5:0], alpha[7:0]                    in
   py[5:0]                                in   one cycle ahead of the taps, registered in the lane
   dst[31:0]                              in   four cycles after the taps
   out_pixel[31:0]                        out  six cycles after the taps (stage O)
   =====================================  ===  =====================================================

.. table:: g2d_encode (parameter LANES)

   ====================================  ===  =====================================================
   port                                  dir  notes
   ====================================  ===  =====================================================
   row_valid, row_data[LANES*32-1:0]     in   a row part, taken at the end of the cycle
   room                                  out  registered
   out_valid, out_ready,                 io   to the ``out_`` slice
   out_data[127:0], out_last
   hdr_valid, hdr_ready, hdr_data[31:0]  io   to the output header FIFO
   tile_done                             out  pulse when a tile's beats and header words are out
   ====================================  ===  =====================================================

.. table:: g2d_seq

   ===========================================  ===  ===================================================
   port                                         dir  notes
   ===========================================  ===  ===================================================
   cmd_valid, cmd_ready, cmd_data (command_t)   io   from the crossing
   status (status_t)                            out
   src_job_* , dst_job_*                        out  to the unpackers, as their job ports
   lane_job_*                                   out  to the source fetch, as its job port
   src_page_done, src_page_done_page,           in   from the unpackers
   dst_page_done, dst_page_done_page
   src_release, src_release_page,               in   from the source fetch
   dst_release, dst_release_page
   src_owned[1:0], dst_owned[1:0]               out  owner flags, registered; 1 for the lanes
   tile_done                                    in   from the encoder
   ===========================================  ===  ===================================================

.. table:: g2d_cmd_cdc

   ===========================================  ===  =====================================================
   port                                         dir  notes
   ===========================================  ===  =====================================================
   cfg_clk, cfg_rst, clk, clk_rst, scan_mode    in   each rst covers both domains' resets
   cfg_cmd_valid, cfg_cmd_data (command_t)      in   ``cfg_clk``
   cfg_cmd_ready                                out  ready level high and nothing in flight
   cfg_cmd_pending                              out  a command sent and not yet taken
   cfg_clk_ready                                out  the ``clk`` receiver's ready level
   cfg_status_valid, cfg_status (status_t)      out  pulse with each status received
   clk_cmd_valid, clk_cmd_data, clk_cmd_ready   io   ``clk``, to the sequencer
   clk_status (status_t)                        in   sent whenever it differs from the last sent
   ===========================================  ===  =====================================================

.. table:: g2d_regs

   =========================================  ===  ==================================================
   port                                       dir  notes
   =========================================  ===  ==================================================
   reg_req, reg_we, reg_addr, reg_wdata       in   the register port
   reg_ack, reg_rdata, reg_irq                out  registered
   cmd_valid, cmd_data (command_t)            out  to the crossing
   cmd_ready, cmd_pending, clk_ready          in
   status_valid, status (status_t)            in
   =========================================  ===  ==================================================
