Clock tree of release 1.0 (run ``clockdiag``)
=============================================

Release 1.0 meets every limit, but its clock costs more than a block of this
size should: a mean insertion delay of 372 ps at SS (42% of the 889 ps
period), 91.4 ps of skew over the clk registers, 2,629 clock cells in
483.5 um2 and 4,999 hold buffers. This record takes the tree apart on the
release's own database before anything is changed. The clock figures come
from ``scripts/clock_report.tcl`` on ``base_eco/6_final.odb`` of run
``release`` with sign-off's SS and FF parasitics (``parasitics/SS.spef`` and
``FF.spef`` of its sign-off run) and, for power, sign-off's table of
instance power at the workload (``power/instances.tsv``, variable
``CLOCK_POWER``). They equal sign-off's own figures: mean 372.3 ps, skew
91.4 ps, port skew 39.7 ps and 5.054 mW of clock power. The hold buffers
come from ``scripts/hold_pairs.tcl`` (``make hold-pairs``) at FF on the same
database with the flow's SPEF. The trials at the end ran the CTS stage on
the release's placed database.

Where the latency comes from
----------------------------

The clock report now splits every register's latency along its path into
the trunk (port to the first balance buffer or the head), the balance
buffers that our hook puts ahead of a head, the head itself (clock gate or
local buffer) and the subtree that the builder grows below it.

.. table:: Mean latency along the tree at SS, register-weighted (ps)

   ========  =====  ======  =====  =======  ====  =======  =======
   clock     heads  pins    trunk  balance  head  subtree  latency
   ========  =====  ======  =====  =======  ====  =======  =======
   clk       175    9,919   250.5  22.1     21.0  78.7     372.3
   clk, FF   175    9,919   150.7  12.1     11.1  47.1     221.1
   cfg_clk   14     370     79.3   0.0      21.2  58.3     158.8
   ========  =====  ======  =====  =======  ====  =======  =======

Two thirds of the latency is trunk. The builder draws an H-tree over the
175 heads (152 clock gates and 23 local buffers)
and splits it until a leaf has 15 sinks at most, which takes four buffered
levels at about 35 to 42 ps each at SS. It then pads every branch by its own
estimate of the subtree below, with 51 delay buffers. The trunk's arrival at
the heads spans 182 to 399 ps. The path to the encoder's block gate, which
has the deepest subtree, has four tree buffers and no delay buffer:

.. code-block:: text

     2    8.4   20.5   37.4  952.1 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     2   10.7   27.0   33.6  985.7 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
     2    9.0   24.2   35.3 1021.1 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
     3   13.1   28.7   38.8 1059.8 ^ clkbuf_4_7_0_clk/Y (BUFx8_ASAP7_75t_L)
     1    0.4    9.0   22.7 1082.5 ^ u_encode_u_block_gate_u_icg_balance_0/Y (BUFx2_ASAP7_75t_L)

The latest groups are late because of that padding, not because of their
placement or fan-out. The four slot gates of the destination window and the
destination skid's main gate (128 registers each, 394 to 397 ps) sit within
3.3 um of the centroid of their registers and have two-level subtrees of
70 to 74 ps. Their trunk is 301 ps, since the builder put four delay
buffers on their branch, three of them in a chain at one spot (``delaybuf_46``
to ``delaybuf_48`` at x = 50 um, y = 68 um). The latest group of all, the
16 registers of ``u_src_fetch.u_gate_f_address`` at 423 ps, has six delay
buffers on its branch, three of them running back and forth over 22 um.
The balance after the tree delays only early groups, so it cannot pull
these back.

Below the heads, 18 gates of 128 to 528 registers get a third level (4,165
registers, subtrees of 90 to 106 ps) and the other 152 two levels. Every
gated net gets a root buffer and at least two leaves, even for three
registers, and a local buffer with four registers gets three BUFx12 below it.

Clock cells
-----------

No project script counted the clock cells by kind before. The clock report
now does, with the area and, given sign-off's power table, the power of
each kind at the workload.

.. table:: Clock cells of clk and cfg_clk, release 1.0 (power at the workload, SS, mW)

   ===============  =====  ========  ========  =========  =======  =====
   kind             cells  area um2  internal  switching  leakage  total
   ===============  =====  ========  ========  =========  =======  =====
   tree buffers     1,458  313.6     2.055     1.453      0.083    3.592
   delay buffers    51     11.9      0.271     0.207      0.002    0.480
   balance buffers  102    7.4       0.100     0.081      0.001    0.181
   local buffers    25     2.6       0.045     0.012      0.000    0.058
   SRAM buffers     9      1.6       0.032     0.101      0.000    0.133
   dummy loads      820    103.4     0.443     0.000      0.033    0.476
   clock gates      164    43.0      0.107     0.022      0.004    0.133
   total            2,629  483.5     3.053     1.877      0.124    5.054
   ===============  =====  ========  ========  =========  =======  =====

The total is sign-off's clock power to the last digit. The 820 dummy loads
are inverters and buffers with no output net that the builder hangs on
leaves with few sinks, so that every leaf of a level drives about the same
load and its delay model holds. They cost a fifth of the clock-cell area and
0.48 mW, the internal power of their input pins, and on this design they do
not buy skew: built without them on the same placement, the tree came out
13 ps earlier with 19 ps less skew (trial ``e2`` below). Repair after the
tree resized some of them to SLVT, which adds leakage to a cell that does
nothing.

Hold buffers
------------

``make hold-pairs`` follows each hold buffer to the endpoints that it
serves, takes the launch register of each endpoint's worst hold path, and
sorts the buffer by the clock groups of launch and capture. It also
estimates how many the skew explains. An endpoint counts as explained when
its slack, less the delay of its hold buffers, plus the skew between
capture and launch (midway latencies), still reaches the 15 ps repair
margin.

.. table:: Hold buffers of release 1.0 by class and kind (explained by skew)

   ===============  ========  =========  ===========  ===========
   class            scan-in   RAM input  functional   total
   ===============  ========  =========  ===========  ===========
   same leaf        435 (2)   0          0            435 (2)
   same group       408 (4)   0          34 (14)      442 (18)
   between groups   318 (3)   23 (0)     2,086 (482)  2,427 (485)
   from a port      25 (0)    0          1,670 (9)    1,695 (9)
   total            1,186     23         3,790        4,999 (514)
   ===============  ========  =========  ===========  ===========

A better tree can remove at most the buffers between groups. The 435
scan-in buffers on one leaf are the chains' own flop-to-flop hops, and the
1,695 from ports come from the ports' minimum input delay of 0 against the
mean clock arrival, about six buffers a path. By the estimate, skew alone
explains 514 buffers, 173 of them between the destination skid's spare and
main gates (19.9 ps apart) and 80 on paths from ``u_src_buf[2]``, whose clock
leads the registers it feeds by 96 ps. The estimate takes midway
latencies, so it leaves out the on-chip variation that a hold check adds
along the parted part of two clock paths (5% each way). On the skid pair
that makes the effective skew 34 ps where the midway skew is 19.9 ps, so a
shorter tree removes more than the estimate says.

The scan-in buffers by chain: 726 of the 1,186 sit between flops on
different leaves, 318 of them between different groups, although the
chains are re-ordered by leaf after the tree (``flow/scan/scan_reorder.tcl``).

.. table:: Scan-in hold buffers by chain

   =====  =======  =========  ==========  ===========
   chain  buffers  same leaf  other leaf  other group
   =====  =======  =========  ==========  ===========
   0      129      20         106         34
   1      97       18         76          33
   2      144      50         91          53
   3      178      77         98          40
   4      153      54         94          41
   5      243      116        123         64
   6      220      97         119         44
   7      22       3          19          9
   =====  =======  =========  ==========  ===========

The 23 RAM-input buffers all feed ``u_hdr_dst.u_ram``. Its clock pin
arrives at 197.0 ps at FF against 220.8 ps for the registers that feed it,
so it leads them by 23.8 ps. The other eight SRAMs lead by more and need
none.

Trials on the placed database
-----------------------------

Each trial ran our CTS hooks and the builder on the release's
``3_place.odb``, without the timing repair, and was measured by the clock
report with the placement estimate of ``flow/rc.tcl``. The estimate reads
about 5% above sign-off (390.1 ps here for the release's tree against
372.3 ps), so only the differences count. Cells and area are every clock
cell of both clocks.

.. table:: CTS trials at placement, SS

   =====  ===========================================================  =====  =====  =========  =====  ========
   trial  change against release 1.0                                   mean   skew   port skew  cells  area um2
   =====  ===========================================================  =====  =====  =========  =====  ========
   e0     none                                                         390.1  97.5   38.2       2,628  483.5
   e2     no dummy loads                                               377.2  78.2   38.4       1,823  381.2
   e3     BUFx16f and BUFx24, clusters of 30 within 60 um              343.2  67.8   34.1       2,325  678.7
   e6     BUFx24 root, clusters of 30, no dummy loads                  366.0  57.3   28.4       1,693  527.6
   e10    e2 with gates over 192 registers cloned, gates at centroid   367.8  70.1   19.0       1,999  402.7
   e13    e10 without our balance                                      355.8  109.7  50.7       1,832  390.6
   e16    e13 without the builder's insertion-delay balance            330.0  136.1  58.6       1,788  380.3
   e19    e10 with an own trunk, a star of 12 branches                 336.0  79.6   52.5       2,035  399.7
   e20    e19 with gates over 96 registers cloned, 16 heads a branch   354.8  87.7   41.3       2,021  413.1
   e21    e20 with an own two-level H-tree as the trunk                359.1  55.6   26.4       1,880  402.7
   =====  ===========================================================  =====  =====  =========  =====  ========

Larger buffers cut the trunk by some 40 ps but spend 150 to 300 um2 on
it, more than the whole budget. The builder's latency balance is what keeps
the skew down (e13 against e16), and our balance takes another 40 ps of
skew out for 12 ps of mean (e10 against e13). An own trunk drawn as a star
from the centre left 90 ps between near and far branches, which the
balance then had to pay for. Drawn as an H-tree of two buffered levels
(e21) it halves the release's skew and port skew, but at the placement
estimate's 35 Ohm/um for every clock wire the trunk still takes about
225 ps, 65 ps of it in the port's own wire to the centre.

Not done here: the hold figures rest on the flow's SPEF, not sign-off's,
and on midway latencies. The trials were not routed; run ``trunk`` takes
the chosen structure through global routing and on to sign-off.
