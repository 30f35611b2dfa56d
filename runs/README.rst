Runs
====

One row for each run that decided something, newest last. Timing is setup at
the slow corner (SS, 0.63 V, 100 C) from the flow's own reports, before
sign-off's extraction. A dash means the run did not reach that stage.

.. table:: Runs

   ==============  =========  ==============  ======  ========  ===  ======  ==========  =======================
   run             stage      WNS / TNS (ns)  hold    overflow  DRC  cells   area (um2)  record
   ==============  =========  ==============  ======  ========  ===  ======  ==========  =======================
   trial, LANES=4  synthesis  -               -       -         -    82,095  19,877      ``trial_synthesis.rst``
   trial, LANES=2  synthesis  -               -       -         -    55,998  16,783      ``trial_synthesis.rst``
   ``base``        placement  -0.480 / -72.8  -       -         -    77,235  20,457      ``placement_base.rst``
   ``base``        CTS        -0.079 / -21.9  -0.114  -         -    -       -           ``cts_base.rst``
   ``fp``          placement  -0.050 / -0.45  -       -         -    74,770  20,162      ``placement_slices.rst``
   ``fp``          CTS        +0.000 / 0      -0.035  -         -    -       -           ``placement_slices.rst``
   ==============  =========  ==============  ======  ========  ===  ======  ==========  =======================

Times are in ns. Area is cells and macros. The placed cell count leaves out the 6,629 tap
cells.
