Trial synthesis at two and four lanes
=====================================

The full RTL (commit 578f51e) was synthesized by the flow (``make trial``,
Yosys with ``-noabc``, no adder map, LVT, RVT and SLVT libraries at the slow
corner) at both lane counts, to set ``LANES`` as the plan asks: to the value
that brings the synthesized cell count nearest 50,000.

.. table:: Synthesized netlist (Yosys ``stat``, before scan swap)

   =====  ========  ===================  =====================
   LANES  cells     standard cell area   with the nine macros
   =====  ========  ===================  =====================
   4      82,095    10,397 um2           19,877 um2
   2      55,998     7,303 um2           16,783 um2
   =====  ========  ===================  =====================

Two lanes is nearer 50,000, but gives one block every 8 cycles, and the
specification's rate limit is 4.00 cycles a block (``bench_unity_cycles_per_block``
at most 4.0). We keep four lanes. The count is under the specification's
ceiling of 100,000 cells (and 150,000 for the synthesized netlist), but 64%
above the plan's estimate.

Where the cells are, from the units' own synthesis runs (Yosys generic
``synth`` or the flow's ASAP7 speed mapping, so only a guide):

.. table:: Cells by unit against the plan

   ==========================  ============  =========================
   unit                        plan          measured
   ==========================  ============  =========================
   lanes (4)                   28,000        29,000 to 34,000
   source fetch                3,000         8,500 to 9,300
   unpackers (2)               8,000         12,900 to 16,100
   encoder                     5,000         5,800 to 7,800
   sequencer, registers, CDC   3,000         4,400
   ==========================  ============  =========================

The source fetch carries the 512 capture flops of stage C and the 512 tap
flops of stage T that the lane pipeline needs, and each unpacker about 2,000
flops of word window, held block and assembly. The size against the plan's
estimate stays open.
