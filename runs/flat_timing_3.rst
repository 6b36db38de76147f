Flat timing 3
=============

We ran the flat timing on the top laid out again with the merge's AXI
output stage (commit ``0c123f4``, built in ``build/refs_top_v2`` at 16:52
UTC, netlist sha256 ``2f67d75d``), with the same partition (refs_part route
2) and the top's constraints at ``6f9b721``. The scripts are those of run 2.

Results
-------

Figures in ps, columns as in run 1.

============ ========= ========== ========= ======== ========= ========== ======= =======
Session      Setup WNS Setup TNS  Hold WNS  Hold TNS Crossing  Crossing   Skew    Launch
                                                     setup     hold               capture
============ ========= ========== ========= ======== ========= ========== ======= =======
func SS      -22.1     -126       +29.5     0        +10.0     +77.6      78.5    60.3
func FF      \-        \-         +8.0      0        \-        +11.9      59.8    43.2
shift SS     +1,824    0          +29.5     0        +1,824    +77.6      78.5    60.3
shift FF     \-        \-         +8.0      0        \-        +11.9      59.8    43.2
capture SS   -508.8    -270,397   +29.5     0        -508.8    +77.6      78.5    60.3
capture FF   \-        \-         +8.0      0        \-        +11.9      59.8    43.2
bist SS      -22.1     -126       +29.5     0        +10.0     +77.6      78.5    60.3
bist FF      \-        \-         +8.0      0        \-        +11.9      59.8    43.2
============ ========= ========== ========= ======== ========= ========== ======= =======

=============================== ========== ========== =================
Figure                          Run 2      Run 3      Top alone, run 3
=============================== ========== ========== =================
setup WNS, func SS              -56.0      -22.1      -32.3
setup WNS, capture SS           -410.5     -508.8     \-
hold WNS, FF                    +3.1       +8.0       +8.6
core skew, SS                   60.2       78.5       \-
core skew, FF                   51.0       59.8       \-
hold buffers, top               7.10%      8.47%      8.47%
=============================== ========== ========== =================

Hold, skew and the crossing paths pass. The skew rose by 18 ps, because
the merge's new word registers are the latest top pins (623.0 ps at SS) and
the partition copies now start 49 ps apart (``u_part6`` at 544.5,
``u_part2`` at 593.1 ps). Flat setup in func is 10 ps better than the
top's own figure, since the mean that the port budgets count from lies
22 ps earlier flat (577.6 against 599.5 ps). SLVT share (0%), hold-buffer
area (4.81% of the chip, 8.47% of the top) and partition utilization
(51.79%) pass.

Still failing
-------------

Func and bist setup miss by 22.1 ps inside the merge unit, from
``u_merge.issued[131]`` to ``u_merge.room[5]``. The top's own timing reports
this path too.

The capture-mode raw reset of runs 1 and 2 is 98 ps worse. It now ends in
``u_part0``::

      1.7 v core_rst_n (in)
    873.0 v u_part0/input1303/Y (BUFx4_ASAP7_75t_R)
    933.5 v u_part0/u_reset_sync.u_bypass/Y (AO22x2_ASAP7_75t_L)
   1432.2 v u_part0/u_search.waited[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    923.4   data required time (max_delay 943)
   -508.8   slack (VIOLATED)

This stays open. It needs a reset route and a buffer tree behind the
bypass that take less than one period, or a capture-mode bound that
follows how the tester holds the raw reset around the capture pulses.
