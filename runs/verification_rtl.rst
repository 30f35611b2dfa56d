Verification on the RTL
=======================

The bench, coverage and mutants were run by ``signoff run
signoff/agraffe_g2d.toml --only lock,design,bench,coverage,mutants`` on the
RTL of commit c8fa775, and the four-state reset check by
``scripts/xcheck.sh``.

.. table:: Results

   ======================  ==========================================================
   check                   result
   ======================  ==========================================================
   bench                   12 runs, all BENCH PASS, 2.5 s of simulation in all
   rate                    ``unity_cycles_per_block`` 4.00 (limit 4.0)
   coverage                99.9% of lines, 99.7% of branches
   mutants, general        29 of 30 caught (bar 26)
   mutants, control        19 of 20 caught (bar 14)
   four-state reset check  PASS: no control output unknown from late in reset on
   ======================  ==========================================================

The first mutant run (commit 578f51e, ten bench runs) caught 25 of 30 and
18 of 20. The survivors asked for a tall surface (block offsets of 128 and
more), random fractional starts and steps with upscaling, an even tile whose
last real row clamps, a run in test mode that checks that each reset acts
directly, and back-pressure on ``outh_`` until the output header FIFO stops
``out_``. The runs ``random``, ``edges`` (with the ``tall`` case), ``scan``
and ``stalls`` now catch them.

Two survivors are left, and neither changes anything that the interface
defines. The first inverts bit 1 of the vertical pass sum after its second
partial product. Every later partial product is shifted left by two or more,
so the bit only reaches bits 1:0 of the sum, and the result takes bits 13:6.
The second makes the status crossing send the unchanged status again after
every round trip. STATUS, IRQ and ``reg_irq`` read the same, and only a later
change can arrive one round trip late.

The four-state check was seen to fail once. On a copy of the RTL in which the
``out_`` slice's valid flop keeps its value in reset, it reports 103 cycles
with ``out_tvalid`` unknown and exits with status 1.

Not run yet: gate-level simulation (no final netlist), equivalence, the
crossing check and the scan shift simulation on the final netlist.
