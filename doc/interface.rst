Agraffe-G2D interface
=====================

This document gives what is seen at the ports and registers of
``agraffe_g2d``. The formats of tiles, blocks and headers, and the sampling
and blend rules, are in the specification (Agraffe-G2D specification).

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - north
     - main clock, 1.125 GHz
   * - ``cfg_clk``
     - in
     -
     - north
     - register port clock, 250 MHz, asynchronous
   * - ``rst_n``
     - in
     -
     - north
     - ``clk`` domain reset, active low, asynchronous
   * - ``cfg_rst_n``
     - in
     -
     - north
     - ``cfg_clk`` domain reset, active low, asynchronous
   * - ``scan_en``
     - in
     -
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     -
     - north
     - test mode
   * - ``scan_in[7:0]``
     - in
     -
     - north
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - north
     - scan chain outputs
   * - ``src_tdata[127:0]``
     - in
     - ``clk``
     - west
     - source tile words
   * - ``src_tvalid``
     - in
     - ``clk``
     - west
     -
   * - ``src_tlast``
     - in
     - ``clk``
     - west
     - last beat of a tile
   * - ``src_tready``
     - out
     - ``clk``
     - west
     -
   * - ``srch_tdata[31:0]``
     - in
     - ``clk``
     - west
     - source header words
   * - ``srch_tvalid``
     - in
     - ``clk``
     - west
     -
   * - ``srch_tlast``
     - in
     - ``clk``
     - west
     - 16th header word of a tile
   * - ``srch_tready``
     - out
     - ``clk``
     - west
     -
   * - ``dst_*``
     - as ``src_*``
     - ``clk``
     - west
     - destination tile words
   * - ``dsth_*``
     - as ``srch_*``
     - ``clk``
     - west
     - destination header words
   * - ``out_tdata[127:0]``
     - out
     - ``clk``
     - east
     - output tile words
   * - ``out_tvalid``
     - out
     - ``clk``
     - east
     -
   * - ``out_tlast``
     - out
     - ``clk``
     - east
     -
   * - ``out_tready``
     - in
     - ``clk``
     - east
     -
   * - ``outh_tdata[31:0]``
     - out
     - ``clk``
     - east
     - output header words
   * - ``outh_tvalid``
     - out
     - ``clk``
     - east
     -
   * - ``outh_tlast``
     - out
     - ``clk``
     - east
     -
   * - ``outh_tready``
     - in
     - ``clk``
     - east
     -
   * - ``reg_req``
     - in
     - ``cfg_clk``
     - north
     - register request
   * - ``reg_we``
     - in
     - ``cfg_clk``
     - north
     - write when high
   * - ``reg_addr[11:0]``
     - in
     - ``cfg_clk``
     - north
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - north
     -
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - north
     - one-cycle acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - north
     - read data, valid with ``reg_ack``
   * - ``reg_irq``
     - out
     - ``cfg_clk``
     - north
     - interrupt, active high

Both resets are asynchronous to the clocks and are synchronized inside the
block. Each reset pin must be held low for at least four ``cfg_clk`` periods
plus four ``clk`` periods (20 ns at the rated clocks), with both clocks
running and ``clk`` no slower than ``cfg_clk``. A shorter pulse, or a slower
``clk``, can let one end of the command crossing leave reset before the
other end has settled, and the ``clk`` domain can then take a command that
nobody pushed after the reset, or run the command in flight twice.

Streams
-------

All six streams are AXI4-Stream without ``tkeep`` or ``tuser``, and a beat
moves in a cycle where ``tvalid`` and ``tready`` are both high. A source
keeps ``tvalid``, ``tdata`` and ``tlast`` stable until the beat moves. Every
stream port is registered inside the block, so ``tready`` and the outputs
come straight from flops. While the ``clk`` domain is in reset the block
holds every ``tready`` and ``tvalid`` low.

Order of tiles
~~~~~~~~~~~~~~

For each output tile of a command, in raster order of the rectangle, the
fetch engine sends on ``src_`` the source tiles that the tile's window
overlaps (one, two or four), in raster order of the stored surface, and on
``dst_`` the destination tile. Each tile's 16 header words go on the matching
header stream. The block writes each output tile on ``out_`` and its headers
on ``outh_``, in the same order. The four input streams are independent of
one another, and a stream may run ahead of the others as far as the block's
buffers allow. This holds also before the command's PUSH. Back-pressure on
one stream never changes the data of another; it only delays it.

The write-back engine must accept ``out_`` without waiting for ``outh_``,
since a tile's header words leave only as its blocks are encoded. ``outh_``
may fall behind ``out_`` by up to 16 tiles, which the output header FIFO
holds. Beyond that ``out_`` stalls too.

Register port
-------------

A transfer starts in a ``cfg_clk`` cycle where ``reg_req`` is high and
``reg_ack`` is low. The master holds ``reg_req``, ``reg_we``, ``reg_addr``
and ``reg_wdata`` until it sees ``reg_ack``, which is high for exactly one
cycle, the cycle after the transfer starts (for a PUSH held by rule 1 of
Command push, the cycle after CLK_READY is seen high). ``reg_rdata`` is valid
in that cycle for a read. The master may start the next transfer in the cycle after
``reg_ack``. A read of an undefined address returns 0, and a write there is
acknowledged and ignored. Addresses are byte addresses of 32-bit registers;
bits 1:0 are ignored.

While ``cfg_clk`` is in reset the port acknowledges nothing. That reset
lasts until the second ``cfg_clk`` edge after ``cfg_rst_n`` rises, and a
transfer that starts before that edge, or is held through the reset, gets
``reg_ack`` in the cycle that begins at the third edge. A PUSH whose
transfer ``cfg_rst_n`` cuts before the master has seen ``reg_ack``, or whose
``reg_ack`` comes after ``cfg_rst_n`` has fallen, may or may not have been
queued. If it was queued, it runs like any other command and is counted in
STATUS.

Registers
---------

.. table:: Register map

   =======  ==========  ======  ==================================================================
   address  name        access  fields
   =======  ==========  ======  ==================================================================
   0x000    ID          RO      0x47324402, of which bits 7:0 are REVISION (0x02)
   0x004    CTRL        RW      bit 0 DONE_IE, bit 1 REJECT_IE
   0x008    STATUS      RO      bit 0 BUSY, bits 2:1 QUEUE_LEVEL, bit 3 CMD_PENDING,
                                bit 4 CLK_READY, bits 6:5 LAST_REJECT, bits 31:16 DONE_COUNT
   0x00C    IRQ         W1C     bit 0 DONE, bit 1 REJECT
   0x010    MODE        RW      bits 1:0 ROTATION, bits 15:8 ALPHA
   0x014    RECT        RW      bits 6:0 WIDTH_TILES, bits 22:16 HEIGHT_TILES, each minus one
   0x018    SRC_SIZE    RW      bits 12:0 WIDTH, bits 28:16 HEIGHT, in pixels
   0x01C    X0          RW      bits 27:0, 16.16
   0x020    Y0          RW      bits 27:0, 16.16
   0x024    DX          RW      bits 16:0, 16.16
   0x028    DY          RW      bits 16:0, 16.16
   0x02C    PUSH        WO      any write queues the command held in MODE to DY
   =======  ==========  ======  ==================================================================

Bits not named read as 0. All registers reset to 0 with ``cfg_rst_n``.

ID is a constant, which ``cfg_rst_n`` does not change. Bits 31:8 read
0x473244 ("G2D" in ASCII) in every release. Bits 7:0 are the revision,
0x01 in releases 1.0 and 1.1 and 0x02 from release 1.2 on, so ID reads
0x47324402. From release 1.3 each revision bit is set in metal by a pair of
tie cells, and a metal-only change can give the block a new revision
(Agraffe-G2D specification, Revision bits).

MODE to DY stage a command. They can be written at any time, also while
commands run, since a command is copied when it is pushed.

STATUS shows the ``clk`` domain as of the last status update, which arrives
at most 10 ``cfg_clk`` cycles after a change at the rated clocks. BUSY is high while a command runs or
waits, QUEUE_LEVEL counts the commands waiting in the ``clk`` domain (0 to 2),
and DONE_COUNT counts the commands finished since the last ``clk`` reset,
modulo 65536. CMD_PENDING is high from a PUSH until the ``clk`` domain has
taken the command into its queue. CLK_READY is high while the ``clk`` domain
is out of reset and can take commands.

LAST_REJECT tells why the most recent rejected PUSH was rejected. It gives
the first condition of rule 2 under Command push that held, in that rule's
order:

.. table:: LAST_REJECT

   =====  ===========================================================
   value  meaning
   =====  ===========================================================
   0      no PUSH rejected since the last clear or ``cfg_rst_n`` reset
   1      CMD_PENDING was high
   2      WIDTH or HEIGHT of SRC_SIZE was out of range
   3      DX or DY was out of range
   =====  ===========================================================

A write of 1 to IRQ.REJECT clears it to 0. An accepted PUSH and a ``rst_n``
reset alone leave it as it is. CMD_PENDING, CLK_READY and LAST_REJECT are
current in the transfer after the one that changed them, whereas BUSY,
QUEUE_LEVEL and DONE_COUNT wait for the next status update. LAST_REJECT is
new in release 1.2, and earlier releases read 0 there.

IRQ.DONE is set by a status update whose DONE_COUNT differs from that of the
previous update. The first update after a ``cfg_clk`` reset sets nothing.
IRQ.REJECT is set by a rejected PUSH. ``reg_irq`` is high while a bit of IRQ
and the matching bit of CTRL are both set. With DONE_IE set and the queue
otherwise idle, ``reg_irq`` rises at most 5 ``cfg_clk`` cycles after the
later of the command's last ``out_`` beat and last ``outh_`` beat. It can
also rise before them, since a command counts as done once its last beat
has entered the ``out_`` slice and its header words the output header FIFO.
With ``outh_tready`` held low, DONE therefore comes before the last header
words have left.

Command push
~~~~~~~~~~~~

A write to PUSH is handled as follows, in this order:

1. While CLK_READY is low, the write is not acknowledged. It is acknowledged
   and handled once the ``clk`` domain is ready again.
2. The command is rejected, IRQ.REJECT set and LAST_REJECT written, when
   CMD_PENDING is high, or when WIDTH or HEIGHT of SRC_SIZE is 0 or above
   4096, or when DX or DY is 0 or above 0x10000.
3. Otherwise the command is sent to the ``clk`` domain and CMD_PENDING rises.

CMD_PENDING high means that the crossing still holds an earlier command,
whether or not the queue behind it is full. It rises with every accepted
PUSH and falls once the ``clk`` domain has taken the command. A PUSH that
starts in the cycle after an accepted PUSH's ``reg_ack`` is therefore
rejected with LAST_REJECT 1, even with the queue empty. At the rated
clocks and with room in the queue, CMD_PENDING falls at most three
``cfg_clk`` cycles after that ``reg_ack``. Software
waits for CMD_PENDING to fall before each PUSH. The ``clk`` domain holds two
waiting commands and the crossing a third, so while a command runs at most
three pushes are accepted, each after CMD_PENDING has fallen, and CMD_PENDING
then stays high until one has started.

Where requests meet
-------------------

.. table:: Simultaneous requests

   ==============================================  ===============================================================
   case                                            outcome
   ==============================================  ===============================================================
   a staging register written while a command      the running and queued commands are unchanged; the next PUSH
   runs                                            takes the new value
   PUSH while CMD_PENDING is high                  rejected, IRQ.REJECT set, LAST_REJECT 1, nothing else changes
   PUSH that starts in the cycle after an          rejected with LAST_REJECT 1, since CMD_PENDING is high even
   accepted PUSH's ``reg_ack``                     with the queue empty; at the rated clocks and with room in
                                                   the queue, CMD_PENDING falls at most three ``cfg_clk`` cycles
                                                   after that ``reg_ack``
   PUSH that fails several conditions of rule 2    LAST_REJECT gives the first in the rule's order
   write of 1 to IRQ.REJECT and a rejected PUSH    they are separate transfers on the register port, so
                                                   LAST_REJECT shows the later of the two: 0 after the clear,
                                                   the code after the PUSH
   PUSH held while CLK_READY is low                acknowledged once the ``clk`` domain is ready, then accepted or
                                                   rejected by rule 2 with its code in LAST_REJECT
   IRQ written with a 1 in the cycle that a        the new event wins: the bit stays set
   status update sets the same bit
   ``out_tready`` low while input streams run      the inputs are accepted until the page buffers and the
                                                   header FIFOs are full, then their ``tready`` falls; no data
                                                   is lost or reordered
   header stream ahead of its data stream          up to 16 tiles of headers are held in each header FIFO
   ``rst_n`` alone                                 see the specification's table of resets
   ``cfg_rst_n`` alone                             see the specification's table of resets
   ==============================================  ===============================================================
