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
   ``first``       placement  -0.059 / -0.92  -       -         -    74,764  20,353      ``first_pass.rst``
   ``first``       global rt  -0.023 / -0.09  +0.015  0         -    82,511  21,231      ``first_pass.rst``
   ``freeze``      placement  -0.015 / -0.07  -       -         -    74,074  20,320      ``rtl_freeze.rst``
   ``freeze``      global rt  -0.002 / -0.00  +0.015  0         -    83,113  21,282      ``rtl_freeze.rst``
   ``freeze``      routed     -0.009 / -0.01  -0.002  0         0    83,113  21,282      ``rtl_freeze.rst``
   ``freeze``      sign-off   -0.009 / -0.01  -0.001  0         0    83,113  21,282      ``rtl_freeze.rst``
   ``two_lanes``   placement  +0.018 / 0      -       -         -    54,048  17,624      ``two_lanes.rst``
   ``two_lanes``   global rt  +0.000 / 0      +0.015  0         -    61,014  18,403      ``two_lanes.rst``
   ``two_lanes``   routed     -0.014 / -0.05  -       0         0    61,014  18,403      ``two_lanes.rst``
   ``two_lanes``   sign-off   -0.014 / -0.05  +0.010  0         0    61,014  18,403      ``two_lanes.rst``
   ``trees``       placement  +0.017 / 0      -       -         -    54,192  17,640      ``placement_trees.rst``
   ``closure``     placement  -0.014 / -0.13  -       -         -    56,454  17,866      ``closure.rst``
   ``closure``     global rt  +0.014 / 0      +0.015  0         -    63,919  18,672      ``closure.rst``
   ``closure``     routed     -0.008 / -0.03  -       0         0    63,919  18,672      ``closure.rst``
   ``closure``     ECO        +0.006 / 0      +0.011  0         0    63,919  18,672      ``closure.rst``
   ``closure``     sign-off   +0.021 / 0      +0.011  0         0    63,919  18,672      ``closure.rst``
   ``m5tree``      global rt  +0.014 / 0      +0.015  0         -    -       -           ``m5_tree.rst``
   ``release``     ECO, 1st   +0.006 / 0      +0.011  0         0    63,919  18,672      ``release.rst``
   ``release``     global rt  +0.014 / 0      +0.015  0         -    63,919  18,672      ``release.rst``
   ``release``     routed     -0.008 / -0.03  -       0         0    63,919  18,672      ``release.rst``
   ``release``     ECO        +0.006 / 0      +0.011  0         0    63,919  18,672      ``release.rst``
   ``release``     sign-off   +0.021 / 0      +0.011  0         0    63,919  18,672      ``release.rst``
   ``rcfix``       routed     +0.021 / 0      +0.007  0         0    63,919  18,672      ``flow_extraction.rst``
   ``rcfix``       ECO        +0.021 / 0      +0.011  0         0    63,919  18,672      ``flow_extraction.rst``
   ``rcfix``       sign-off   +0.021 / 0      +0.011  0         0    63,919  18,672      ``flow_extraction.rst``
   trunk, att. 1   global rt  +0.014 / 0      +0.015  0         -    62,206  -           ``clock_trunk.rst``
   trunk, att. 2   global rt  +0.016 / 0      +0.015  0         -    62,499  -           ``clock_trunk.rst``
   ``trunk``       global rt  +0.015 / 0      +0.015  0         -    61,791  18,490      ``clock_trunk.rst``
   ``trunk``       routed     +0.017 / 0      +0.005  0         0    61,791  18,490      ``clock_trunk.rst``
   ``trunk``       ECO        +0.017 / 0      +0.008  0         0    61,791  18,490      ``clock_trunk.rst``
   ``trunk``       sign-off   +0.017 / 0      +0.008  0         0    61,791  18,490      ``clock_trunk.rst``
   release 1.1     sign-off   +0.017 / 0      +0.008  0         0    61,791  18,490      ``clock_trunk.rst``
   ``eco1``        ECO        +0.017 / 0      +0.008  -         0    61,809  18,492      ``eco1.rst``
   ``eco1``        sign-off   +0.017 / 0      +0.008  -         0    61,809  18,492      ``eco1.rst``
   release 1.2     sign-off   +0.017 / 0      +0.008  -         0    61,809  18,492      ``release.rst``
   ``spin``        global rt  +0.015 / 0      +0.015  0         -    63,375  18,704      ``spin.rst``
   ``spin``        ECO        +0.029 / 0      +0.003  -         0    63,375  18,704      ``spin.rst``
   ``spin``        sign-off   +0.029 / 0      +0.003  -         0    63,375  18,704      ``spin.rst``
   release 1.3     sign-off   +0.029 / 0      +0.003  -         0    63,375  18,704      ``release.rst``
   ``rev03``       sign-off   +0.029 / 0      +0.003  -         0    63,375  18,704      ``revision_trial.rst``
   ==============  =========  ==============  ======  ========  ===  ======  ==========  =======================

Times are in ns. Area is cells and macros. The routed row is the flow's
final report; the sign-off row is the sign-off command's, with hold at FF,
and its DRC column is the deck's count outside the rules that stock blocks
break too. Run ``release`` is release 1.0: its first build (commit f2c4026,
row "ECO, 1st") was stopped with the machine during sign-off, and its second
(commit 04439f1) is the release. Run ``trunk`` is the clock structure of
run record Clock trunk to sign-off, built from a clean checkout of commit
3ea2900; its first two rows are the attempts at global routing that came
before it, on release 1.0's placement. Release 1.1 (commit c8e1119) is its
clean build with the documents brought to its tree, and gave its figures. The diagnosis of release 1.0's tree
that led to it (run ``clockdiag``, ``clock_diagnosis.rst``) built no
layout. Run ``eco1`` is ECO 1 on release 1.1's final database (run record
ECO 1, ``eco1.rst``): its ECO row is the ECO script's own extraction, and
release 1.2 is its clean build of commit 010a354 (run record Releases,
``release.rst``), which gave the same database byte for byte. Run
``spin`` is the base-layer spin of release 1.3 with spare cells and
revision bits (``spin.rst``), a development build; its ECO row is the timing
ECO's threshold voltage swaps alone. Run ``rev03`` is the revision trial
on a copy of its routed database (``revision_trial.rst``), signed off in
part. Release 1.3 is the clean build of commit bdc11b5, made without a stop,
with its views and ``--release`` sign-off at commit fa51092 (run record
Releases); it gave run ``spin``'s database byte for byte. The extra bench and its faults (run record Extra bench) built no layout.
The cell counts leave out the tap cells (6,616 at four lanes, 6,003 at two).
