refs_top route 4
================

Route 4 is the layout of route 3 with a patch stage on its routed database
(``flow/refs_top/patch.tcl``), at commit ``e0a7694`` with ``THREADS=4``.
Everything up to the ECO round is the same, and make rebuilt it to the same
database.

Cause
-----

Route 3's sign-off missed setup by 14.4 ps on 13 endpoints: port gates of
the AXI output stage behind ``axi_wready``, and the tile inputs of the
partitions behind their hold buffers. The flow had read all of them as met.
Its constraints pick the reference register for the port budgets, the one
nearest the mean clock arrival, when they are read. The ECO round read them
before the extracted wires and picked ``u_merge.loads[156]``, about 10 ps
earlier than sign-off's ``u_merge.axi_awaddr[12]``, so every input budget
looked 10 ps longer than sign-off's.

Fix
---

The patch stage reads the extracted wires first and the constraints after
them. Each port gate whose enable then has less than 15 ps left gets one more
buffer in front of its clock (17 of 37), and setup is repaired to a margin of
15 ps, then hold to 0, which adds 449 hold buffers. Only the changed nets
are routed again, with no router violation.

========================== ============= ============= ============= ===============
Figure                     route 3,      route 4,      route 4,      route 4,
                           sign-off      flow (patch)  sign-off      flat timing 6
========================== ============= ============= ============= ===============
setup WNS, SS (ps)         -14.4         +9.2          +9.8          +17.2
setup endpoints missing    13            0             0             0
hold WNS, SS (ps)          +26.5         +26.0         +26.5         +26.0
hold WNS, FF (ps)          +7.4          +7.6          +7.8          +6.1
core skew, SS / FF (ps)    \-            \-            \-            86.3 / 60.4
hold buffers (top)         8,965 (8.44%) 9,414 (8.83%) \-            \-
========================== ============= ============= ============= ===============

The worst setup paths at sign-off are now ``tin2_valid`` into ``u_part2``
(+9.8 ps) and the port gates (+10.3 ps and up). The extra clock buffers moved
up to 64 registers each, and flat skew rose from 72.8 to 86.3 ps, inside the
limit of 100 ps.

Sign-off
--------

``signoff run signoff/refs_top.toml --out build/signoff/refs_top -j 12
--record``, whole, deck included, on ``final.def`` and ``final.gds`` of this
layout, ended SIGNOFF OPEN: 28 checks passed, and only static IR drop is
open, on its pending row::

    PASS  slack        84 of 84 items passed, 1868 s
    PASS  drc          3 of 3 items passed, 1754 s
    OPEN  ir           0 of 2 items passed, 3107 s
            fail drop/VDD: 3.7656 % (at most 1.8), 26.4 mV at u_part4 (840.888, 97.374)
            fail drop/VSS: 3.9811 % (at most 1.8), 27.9 mV at u_part7 (1377.43, 96.99)
    SIGNOFF OPEN refs_top (not signed off): 28 passed; open: ir

The drop is as in route 3. The worst nodes are the partition centres, where
the analysis loads each partition's 61.4 mW at one node, and the top's own
cells read up to 2.30% on VDD (16.1 mV, in the north strip at y = 173.6 um)
and 1.86% on VSS. Both are over the top's share of 1.8%, so the grid over
the north strip needs more metal or more feed points, and the partition
current needs a closer look at how it enters the top's grid.

The deck ran on the 530 windows that the command draws, not on all 2,646.

Gate-level checks
-----------------

``make verify`` on this top netlist (sha256 ``55cd5693b7b8``, chains
``886db52c0b07``) and the partition's (``30c8e1fa4650``) passed again (run
verify_4): 32 chip chains of 1,850 to 1,852 flops shift exactly, 44 control
bits are known after a reset from X, the BIST status is read 3,681 core
cycles after the start, the three fault runs report their SRAM, and all
eleven bench runs pass. Every check failed on its faulty inputs. ``make
chip_targets`` passed: hold buffers 3.90% of the partition, 8.83% of the top
and 4.89% of the chip, SLVT 0%, partition utilization 51.79%.
