refs_top route 3
================

This is the top at the frozen RTL (commit ``0c123f4``) with a new power
grid, new constraints on the scan outputs, and delay in front of the AXI
output stage's clock gates. The flow is at commit ``014c124``, run with
``THREADS=4``. The sign-off run is whole, deck included, and we timed the
chip flat on the same layout (flat timing 5) and ran the gate-level checks on
its final netlists (verify_3).

Cause
-----

Route 2 left three things open: setup at the output stage's clock gates
(-26.4 ps), a deck run that never finished, and static IR drop.

The grid joined the partitions' M6 straps and the top's M6 straps to the M9
straps by stacked vias with one cut pitch, 0.114 um. On route 1's GDS the
deck found V6 cuts 34 nm apart, where it wants 45, and M7 pads as wide as the
M9 strap, over its 640 nm limit. M7 straps of 0.544 um now lie under the M9
straps, at the top and over each partition, and the supply steps down one
via level at a time, with a cut pitch of 0.078 um on V6 and V7 and 0.114 um
on V8.

The output stage's eight clock gates take ``axi_wready`` through the logic
that feeds all of their clones. The tree builder made 37 gates of the 8, and
the enable net needed five buffers in a row to reach them. The gates sit
about 100 ps ahead of their registers in the tree and need 114 ps of setup.
We tried three ways round it, each through the ECO round and judged on the
flow's slack, the hold-buffer share and flat skew:

========================================= ========= ============ ==========
Trial                                     ECO setup hold buffers flat skew
                                          (ps)      (top)        SS (ps)
========================================= ========= ============ ==========
delay before routing until +20 ps, 3 max  -5.7      10.10%       \-
the same, until -15 ps, no hold margin    0.0       6.23%        114.9
gates not cloned (``set_dont_touch``)     +5.0      10.95%       \-
delay on the routed database, until +5 ps +4.2      8.44%        72.8
========================================= ========= ============ ==========

Delay put in before routing had to allow for the placement estimates, which
read the enables up to 130 ps worse than the extracted wires, and so moved
512 registers by up to three buffers. Flat skew then passed the 100 ps limit.
Uncloned gates met setup with no delay, but the tree builder balanced their
subtrees poorly, and hold repair added 3,900 more buffers on the shift
paths. The last trial is route 3: the ECO round adds one buffer in front of a
gate's clock where its enable still misses by the extracted wires. Six of 37
gates took one.

``at_speed.sdc`` had a false path to ``scan_out``, which route 2's run
reported as matching no path. Without it, the chain ends miss the at-speed
output budget by 1.9 ns. It is now a ``set_max_delay`` of 5 ns, half of the
shift period, which the specification gives the scan ports.

Results
-------

Flow figures are the layout constraints' (all four modes together), sign-off
figures the worst over the four modes.

========================== ============= ============= ============= ===============
Figure                     route 2,      route 3,      route 3,      route 3,
                           sign-off      flow (ECO)    sign-off      flat timing 5
========================== ============= ============= ============= ===============
setup WNS, SS (ps)         -26.4         +4.2          -14.4         +4.1
setup endpoints missing    20            0             13            0
hold WNS, SS (ps)          +37.2         +26.0         +26.5         +26.0
hold WNS, FF (ps)          +10.2         +7.6          +7.4          +6.4
core skew, SS / FF (ps)    \-            \-            \-            72.8 / 60.4
router violations          \-            0             0             \-
deck                       not run       \-            pass          \-
hold buffers               9,030 (8.47%) 8,965 (8.44%) \-            \-
IR drop VDD / VSS          10.66% /      \-            3.76% /       \-
                           10.50%                      3.98%
========================== ============= ============= ============= ===============

``signoff run signoff/refs_top.toml --out build/signoff/refs_top -j 12
--record``, whole, on ``final.def`` and ``final.gds`` of this layout, ended
SIGNOFF FAIL: 27 checks passed, slack failed and ir was open on its pending
row::

    fail setup/func/SS: -0.014397 ns (at least 0), axi_wready to
         clone_1_u_merge_g_out_word_4__u_port_gate_u_icg/ENA; 13 of 25291 endpoints miss, by 0.08461 ns in all
    PASS  drc          3 of 3 items passed, 1767 s
            note: the deck ran on 530 of the die's 2646 windows; --seed draws others
            note: 357346 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 4457 s
            fail drop/VDD: 3.7647 % (at most 1.8), 26.4 mV at u_part4 (840.888, 97.374)
            fail drop/VSS: 3.981 % (at most 1.8), 27.9 mV at u_part7 (1377.43, 96.99)
    SIGNOFF FAIL refs_top (not signed off): 27 passed; failed: slack; open: ir

The deck passes on the 530 windows that the command draws. Exceptions,
constraints, crossings, equivalence and the RTL check pass. The setup misses
are four of the port gates and the tile input of ``u_part1``
(``tin1_valid``, -10.1 ps), whose path runs through three hold buffers into
the partition view's 215 ps setup time. Sign-off read the port gates up to
19 ps worse than the flow. The flow's constraints picked their reference
register for the port budgets before the extracted wires were read, and
chose one 10 ps earlier than sign-off's. Route 4 adds a patch stage for both.

The drop is now at the partition centres, where the analysis loads each
partition's 61.4 mW at one node. The top's own cells read up to 2.30% on
VDD and 1.86% on VSS, in the north strip above the partitions, so the top
misses its share of 1.8% on its own as well.

Gate-level checks
-----------------

``make verify`` on this top netlist (sha256 ``e6333105fc8b``, chains
``886db52c0b07``) and the partition's (``30c8e1fa4650``) passed: 32 chip
chains of 1,850 to 1,852 flops with 71 lockup latches shift exactly, 44
control bits are known after a reset from X, the TAP-started BIST passes
with its status read 3,681 core cycles after the start, three fault runs
report their partition, SRAM and address, and all eleven bench runs pass on
the chip netlists. Every check failed on its faulty inputs. ``make
chip_targets`` passed: hold buffers 3.90% of the partition, 8.44% of the top
and 4.81% of the chip, SLVT 0%, partition utilization 51.79%.

Not checked
-----------

The deck ran on the 530 windows that the command draws, not on all 2,646.
