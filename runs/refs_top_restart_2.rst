refs_top_restart_2
==================

Two top layouts from release 1.5's RTL (commit ``cf28f9b``) after closing
run 7, whose top sign-off failed on the core clock's port-register spread.
Each is ``make signoff_top_build THREADS=8``, and flat timing is ``make
flat_timing THREADS=8`` on its result. The partition's layout is release
1.2's. The second, I, is the layout of ``8ba6c3b``, signed off in closing
run 8.

Cause
-----

The sign-off clock check holds every register on a port path within 5% of
the period (47.15 ps) of the mean clock arrival of those registers. In
closing run 7 one register of 626 was out::

    fail port_skew/func/SS/core_clk: 0.054005 ns (at most 0.04715), u_core_port_reset_sync.stage[1]$_DFF_PN0_/CLK at 0.7343, mean 0.6803; 1 of 626 port registers over

The other 625 are the merge's AXI output registers, clocked from the centre
region. The core port reset synchronizer drives the AXI valids and ready
through a few gates, so it is a port register too, but the rule of the
clock regions gave it the region of the nearest partition, ``u_part3``.
That region is balanced to its partition's clock pin and not to the merge's
registers, and its branch reached the synchronizer 54 ps after their mean.

Mend
----

Layout H (``20c33e7``) puts the synchronizer in the centre region with the
merge and the APB unit. The scan stitch and the clock tree follow the same
rule, so both changed. Its clock then comes 2.4 ps before the port
registers' mean at the slow corner in the flow's own timing, and all 626
lie between 30.3 ps before and 13.5 ps after the mean. Flat timing failed::

    FAIL func/slow: setup WNS -18.7 ps, TNS -39.7 ps

on three paths from the synchronizer to ``axi_bready``, ``axi_wvalid`` and
``axi_awvalid``. The top alone gave the first of them +66.6 ps. The output
budgets count from a register near the mean clock arrival. At the top
alone that register is one of the merge's, on the centre tree, and the
shared buffers give the path 62.9 ps of reconvergence credit. In flat
timing the mean falls on a partition register, 20 ps earlier, which shares
only the trunk and gives 12.3 ps. The path's own wires also read 15 ps
slower in flat timing. Repair saw 66 ps to spare and left an ``INVx1``
driving 8.6 fF and a ``BUFx2`` on the way to the three outputs.

Layout I (``8ba6c3b``) keeps H's regions, and the layout constraints give
the AXI outputs 100 ps more setup than sign-off asks, as they already gave
them 20 ps more hold for the same reason. In layout H every other AXI output
path had at least 131.7 ps to spare in the top's own timing, so only the
three reset-gated outputs are tightened in effect.

Results
-------

================================ =================== =================== ===================
Figure                           G (closing run 7)   H (``20c33e7``)     I (``8ba6c3b``)
================================ =================== =================== ===================
Flow setup, SS                   +15.3 ps            +16.3 ps            +11.3 ps
Flow hold, FF                    +9.2 ps             +8.4 ps             +8.0 ps
Hold buffers, share of top cells 8.62%               8.84%               8.41%
Global route overflow, tracks    2,859               not kept            1,789
Synchroniser's clock, SS         +53.1 ps from mean  -2.4 ps             +0.8 ps
Port registers, SS, from mean    \-                  -30.3 to +13.5 ps   -16.5 to +14.2 ps
Port registers, FF, from mean    \-                  -17.2 to +9.2 ps    -7.8 to +4.2 ps
Flat setup, SS                   +13.3 ps            -18.7 ps            +11.0 ps
Flat hold                        +30.8 SS, +10.4 FF  +33.9 SS, +9.2 FF   +21.0 SS, +8.2 FF
Core skew, flat                  73.1 SS, 53.1 FF    71.3 SS, 61.0 FF    79.2 SS, 39.1 FF
================================ =================== =================== ===================

The port-register figures are the flow's own timing of each final layout at
both corners, over the registers on paths to or from the AXI ports, with
late arrival at the slow corner and early at the fast one. The sign-off
check measures the same spread its own way, and closing run 8 gives its
result. In layout I the flat worst path is inside the merge, from
``u_merge.issued[136]`` to ``u_merge.next_address[155]``.

Not shown
---------

Layout H's global route overflow was not kept. The 100 ps is a margin for
the layout only: sign-off and flat timing keep the budgets of the
Specification. Why the path's wires read slower in flat timing than at the
top alone was not traced, and is part of the gap between the two that the
README lists.
