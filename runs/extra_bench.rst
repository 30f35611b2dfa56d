Extra bench
===========

The testbench's largest surface is 580x601 (case ``tall``), so no tile
window of its runs is cut at a limit that sets bit 11, and a sequencer that
loses bit 11 of the limit where it cuts a window's last block row passed
every run. The extra bench (``tests/extra``) runs case ``far``: one command in
each rotation on a 2090x2075 surface, whose windows are cut at the last real
row and column (limits 2074 to 2111) and whose second tile starts past one
of them.

Results
-------

``make test-bench`` on commit 44abf0e, which runs ``signoff run
signoff/agraffe_g2d.toml --only lock,design,bench,mutants,coverage,faults``
with 14 jobs, in 6 min 22 s:

.. table:: Results

   ========  ===========================================================================
   check     result
   ========  ===========================================================================
   lock      3 of 3
   design    14 of 14
   bench     16 of 16 (the testbench's 12 runs; the extra bench is not part of it)
   coverage  99.9% of lines (1,004 of 1,005), 99.8% of branches (414 of 415), with the
             extra bench; by the testbench alone, which binds at a release, the same
   mutants   30 of 30 and 20 of 20, with the extra bench; by the testbench alone the same
   faults    2 of 2: with ``window_row_bit11`` or ``window_column_bit11`` planted, the
             extra bench stopped with no output beat ("case far: outputs stopped")
   ========  ===========================================================================

The line and branch left out are the same one in both counts
(``rtl/g2d_seq.sv`` line 159, a ``case`` default).

Scratch runs
------------

On copies of the RTL, not committed, the extra bench was built with
Verilator and the macro models of sign-off's coverage run, and run on case
``far`` and on a copy of the testbench's case ``tall``:

.. table:: Scratch faults

   ======================================================  ===========  ===========
   fault (``rtl/g2d_seq.sv``, ``[11:2]`` to ``[10:2]``)    case far     case tall
   ======================================================  ===========  ===========
   ``by1``, the row fault                                  fails        passes
   ``bx1``, the column fault                               fails        -
   ``bx0``, start past the last column                     fails        passes
   ``by0``, start past the last row                        fails        passes
   ``x_room``                                              fails        passes
   ``y_room``                                              fails        passes
   ======================================================  ===========  ===========

The first scratch bench started its streams on a rising ``clk`` edge, and the
stream modules, which present their first beat when started, then raced the
design: every case failed, the testbench's too. The bench now starts them
after a falling edge, and on the clean RTL it passed ``far`` and copies of the
testbench's ``tall``, ``small``, ``edges`` and ``rot90_quad``.
