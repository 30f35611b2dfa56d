First pass with the clock tree hooks (run ``first``)
=====================================================

This run took the RTL of commit 1ee8891 through our new clock tree hooks
(commit da5ab77) and global routing, to find what the later stages would ask
of the design. Its detailed routing was stopped in the first iteration, at 70%
and 31 minutes, because the next run (``freeze``) needed the memory (24 GB
at eight threads) and carries the RTL fix that this run found.

Placement
---------

The placed design missed setup by 58.5 ps at the slow corner. All of the 40
worst endpoints were V-stage registers of the lanes, and every one of their
paths started at the single T-stage register of the vertical phase in the
source fetch, which drove the phase selects of all four lanes:

.. code-block:: text

   Startpoint: u_src_fetch.lane_py[4]$_DFF_P_
   Endpoint: u_lane[2].v_left_q[30]$_DFF_P_
        4   20.3   78.5   78.0   78.0 ^ u_src_fetch.lane_py[4]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        2    9.7   26.8   52.5  130.5 ^ place16141/Y (BUFx6f_ASAP7_75t_L)
       17   21.0   96.9   49.6  180.1 ^ place16140/Y (BUFx3_ASAP7_75t_L)
       34   29.6  129.4  105.2  285.4 ^ place16139/Y (BUFx3_ASAP7_75t_L)
   ...
                             -58.5   slack (VIOLATED)

The phase reaches 256 interpolation rows, and 285 ps of the period went to
its buffer tree. Commit 5a730d6 gives each lane its own copy of the phase,
registered in stage T on the lane's gated clock, so that synthesis cannot
merge the copies.

Clock tree
----------

The tree was sized against M5 wires with BUFx12, BUFx8 and BUFx4, and the nine
SRAM clock pins joined the nearest leaf of the register tree afterwards
(drivers 7.6 to 32.5 um away). Repair after the tree started from -154 ps
(clock gate enables and the V stage) and ended at -14.3 ps on four V-stage
endpoints. Hold repair inserted 4,748 buffers, nearly all on scan-in pins.

Global routing
--------------

Global routing finished with no overflow on any layer, and repair with the
global-route parasitics left -22.7 ps (TNS -0.094 ns) on the V stage.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              749324        188951           25.22%             0 /  0 /  0
   M3              965721        347901           36.03%             0 /  0 /  0
   M4              757600         90086           11.89%             0 /  0 /  0
   M5              789601        153413           19.43%             0 /  0 /  0
   M6              629105         39554            6.29%             0 /  0 /  0
   M7              404895         36417            8.99%             0 /  0 /  0

.. image:: pictures/congestion_first.png
   :width: 320

The picture (``scripts/congestion_picture.py``) shows each gcell's busiest
layer against its tracks. The busiest edges use 76% of the tracks on M3, M4
and M5, in the two logic channels between the macro columns, and 67% on M7
beside the reserved strips.

Detailed routing
----------------

The first iteration had 8,162 violations at 70%, which is usual for the
first pass of the router. The run was stopped there, so this run has no
routed database, DRC count or sign-off result.
