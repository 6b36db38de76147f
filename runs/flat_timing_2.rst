Flat timing 2
=============

We ran the flat timing again on a later top layout, with the same
partition (refs_part route 2) and the scripts at commit ``214782b``. The
top's routed and ECO'd layout is the one of refs_top route 1 (commit
``c946718``), copied at 15:27 UTC (netlist sha256 ``6bbc2750``). Since run 1 the top has its
port buffers back beside their pins, a shift mode without hold on the
functional core and APB crossings, and a rebuilt centre region of the
clock tree.

Results
-------

Figures in ps, columns as in run 1.

============ ========= ========== ========= ======== ========= ========== ======= =======
Session      Setup WNS Setup TNS  Hold WNS  Hold TNS Crossing  Crossing   Skew    Launch
                                                     setup     hold               capture
============ ========= ========== ========= ======== ========= ========== ======= =======
func SS      -56.0     -4,710     +28.0     0        +10.4     +96.1      60.2    47.9
func FF      \-        \-         +3.1      0        \-        +23.3      51.0    32.0
shift SS     +2,210    0          +28.0     0        +2,210    +96.1      60.2    47.9
shift FF     \-        \-         +3.1      0        \-        +23.3      51.0    32.0
capture SS   -410.5    -215,816   +28.0     0        -410.5    +96.1      60.2    47.9
capture FF   \-        \-         +3.1      0        \-        +23.3      51.0    32.0
bist SS      -56.0     -4,710     +28.0     0        +10.4     +96.1      60.2    47.9
bist FF      \-        \-         +3.1      0        \-        +23.3      51.0    32.0
============ ========= ========== ========= ======== ========= ========== ======= =======

=============================== ========== ========== =================
Figure                          Run 1      Run 2      Top alone, run 2
=============================== ========== ========== =================
setup WNS, func SS              -104.3     -56.0      -60.3
setup WNS, capture SS           -425.3     -410.5     \-
hold WNS, FF                    -10.3      +3.1       +7.6
hold WNS, shift SS              -317.6     +28.0      \-
crossing setup WNS, func SS     -38.2      +10.4      \-
core skew, SS                   103.7      60.2       \-
core skew, FF                   56.0       51.0       \-
mean clock arrival, top / all   582.9 /    580.0 /    \-
at SS                           616.9      564.4
hold buffers, top               9.22%      7.10%      7.10%
=============================== ========== ========== =================

Skew, hold and the crossing paths now pass. The partitions now start 6 ps
apart at most, and the top's registers and the partitions' share a mean
within 16 ps at SS, so the port budgets barely move between the top's view
and the flat one. Flat hold at FF is 4.5 ps below the top's own figure.
SLVT share (0%), hold-buffer area (4.50% of the chip) and partition
utilization (51.79%) pass.

Still failing
-------------

The func and bist setup misses are inside the top, from ``axi_awready`` to
the enables of the merge unit's clock gates (``u_merge.g_fill[1].u_spare_gate.u_icg``),
and the top's own timing reports them too.

The capture miss is the raw reset of run 1, unchanged and seen only flat::

      1.8 ^ core_rst_n (in)
    784.0 ^ u_part7/input1303/Y (BUFx4_ASAP7_75t_R)
    847.4 ^ u_part7/u_reset_sync.u_bypass/Y (AO22x2_ASAP7_75t_L)
   1323.6 ^ u_part7/u_search.waited[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    913.1   data required time (max_delay 943)
   -410.5   slack (VIOLATED)

It needs either a faster reset route at both levels or a capture-mode bound
that follows how the tester holds the raw reset. Neither level's own timing
can see it, because the partition's views are written with ``test_mode``
at 0.
