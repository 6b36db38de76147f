refs_top static IR drop
=======================

Route 4 ended SIGNOFF OPEN on static IR drop alone: 3.77% on VDD and 3.98%
on VSS against the top's share of 1.8%. This record follows the drop to its
causes on the route 4 layout, then gives the grid changes and the runs that
judged them. All figures up to the last section are at the workload power
of sign-off as the limits of release 1.0 gave it (61.4 mW a partition,
507 mW in all), which counted each SRAM's estimate on top of its Liberty
power, with the bumps as the only sources. The last section gives the
figures with each SRAM's power counted once.

Where a partition's current enters
----------------------------------

The command loads each partition as one instance. Its voltage file has one
row for it, on a node at the partition's centre::

    u_part0,VDD,M1,125.4960,97.3740,0.674686

In the resistor network of the same analysis (written by OpenROAD's
``write_pg_spice`` for the same layout, powers and feed points), that node
is tied by 1 mohm to one node on each of the partition's 27 M6 supply
straps, all at the centre column x = 125.496 um::

    R482514 ITermNode_M1_125496_97374 Node_M6_125496_27174 R=1.000000e-03
    R482515 ITermNode_M1_125496_97374 Node_M6_125496_32574 R=1.000000e-03

So the whole 87.7 mA of a partition enters the top's grid along one column
of 27 nodes, and each strap carries its share sideways to the nearest M7
straps. The command's current file shows it at the column node of one strap
(0.80 mA from the west, 2.94 mA from the east)::

    M6,116.6050,97.3740,M6,125.4960,97.3740,8.014e-04
    M6,125.4960,97.3740,M6,126.6050,97.3740,2.942e-03

The partition itself draws its current over the whole length of those
straps, at the 864 nodes where its own M5 straps meet them. Its own run's
current file gives the current at each node (8 to 190 uA).

Splitting the worst drop
------------------------

The network was solved again outside the command, with the command's
resistances, loads and feed points, to read the voltage of every node. This
re-solve is a diagnostic, not part of the flow, and it is not committed. It
gives 26.24 mV at the worst partition node, against the command's 26.4 mV.

========================================= ===================== ===============
Part of the path, VDD, route 4            node drop (mV)        share
========================================= ===================== ===============
M9 above u_part4, bumps to the partition  18.5 to 19.4          about 19 mV
M8 above u_part4                          18.8 to 21.0          about 2 mV
M7 down to the centre column              21.1 to 23.2          about 5 mV
M6 column node (the command's load point) 26.2                  local 5 to 7 mV
top cells, north strip (1015.9, 173.6)    16.1 (M9 above: 16.8) \-
top cells, partitions unloaded            3.7 band, 2.1 north   \-
========================================= ===================== ===============

Three quarters of the drop was in the M8 and M9 mesh between the bumps and
the partitions, which carries the partitions' current in a real chip too. The
north strip's 2.30% was the same mesh: the strip's cells sat 0.8 mV above
the M9 strap over them, and with the partitions' current left out they read
2.1 mV. Each net had a 1.6 um strap every 10 um on M8 and on M9, 16% of the
layer at 0.401 ohm a square, about 2.5 ohm a square for the mesh, with
about 13 mA a bump.

Grid changes
------------

* M8 and M9 straps are 2.0 um wide, the deck's widest, every 6.25 um for
  each net, 1.125 um apart. Each net covers a third of both layers, and the
  pitch divides the 50 um bump pitch, so every bump has three straps of its
  own net under it. The feed points grew from 336 to 540 on VDD and 538 on
  VSS. The top's M7 stays at 10 um.
* Over the partitions, M7 straps come every 5 um. With M7 at 10 um, the east
  end of a partition's VSS pin strap lay 6.4 um from the nearest VSS M7 strap
  (u_part1, x = 387.8 um), and the check below read VSS 0.3 points worse than
  VDD there.

The activity, placement, workload and bump pitch are unchanged.

The command's load point
------------------------

With the partition current drawn at its pins, the drop is checked by
``make ir_pins`` (``scripts/check_ir_pins``), which runs OpenROAD's own drop
analysis on the layout that sign-off exported, with the top's cells at
sign-off's power per instance, and each partition replaced by 864 small sinks
on its M6 pin straps, each drawing the current that the partition's own run
sends through that node. It holds the top grid to 1.8%, and its sum with the
partition's own drop to 2.4%. ``make ir_pins_bad`` runs it on the same grid
with the M8 and M9 straps half as wide (about route 4's conductance), which
must fail; from release 1.1 the failing case is M7, M8 and M9 four times as
resistive (last section). The P&R tool's own drop analysis could not stand in: on the route 4
layout, powers and feed points it read 1.69% where sign-off read 3.77%.

=================================== =========== =========== =========== ===========
Run                                 command     command     own check   own check
                                    VDD         VSS         VDD         VSS
=================================== =========== =========== =========== ===========
route 4 (1.6 um every 10 um)        3.77%       3.98%       3.24%       3.36%
  top's own cells                   2.30%       1.86%       \-          \-
new M8/M9, M7 at 10 um (trial x)    2.04%       2.68%       1.61%       1.92%
  top's own cells                   0.99%       1.22%       \-          \-
new M8/M9, M7 at 5 um over the      1.93%       1.86%       1.30%       1.20%
partitions (rebuilt top, h4)
  top's own cells                   0.98%       1.28%       \-          \-
same, M8 and M9 half as wide        \-          \-          2.11%       1.85%
(``make ir_pins_bad``)
=================================== =========== =========== =========== ===========

With the current drawn at the pins, the sum with the partition's own drop is
1.69% on VDD and 1.60% on VSS, under the 2.4% at peak (3% at 1.25 times
peak). On the rebuilt top the command's worst nodes are the partitions' load
columns, 13.5 mV at ``u_part2`` on VDD and 13.0 mV at ``u_part4`` on VSS::

    u_part2,VDD,M1,483.1920,97.3740,0.686488
    u_part4,VSS,M1,840.8880,96.9900,0.012998

and no other node is over 1.8%: the worst of the top's own cells read
6.8 mV on VDD (a filler in the band at (835.5, 15.9) um) and 8.9 mV on VSS
(``output2737`` in the north strip). That is the case the pending row
describes, and the row's reason starts with ``tool:``.

Each SRAM counts its typical Liberty power (about 2.9 mW) and the
specification's estimate (3 or 5 mW) on top of it, because the locked
limits of release 1.0 gave the estimate as ``power.macro_mw``, which the
command adds to each instance. A partition so draws 52.0 mW in its SRAMs
against the specification's 28 mW, and every drop above is that much
pessimistic.

Release 1.1: each SRAM's power counted once
-------------------------------------------

The locked limits now give only the difference over the Liberty power
(0.05 mW a small SRAM, 2.0 mW a 256 x 128 bank), so that each SRAM counts at
least its estimate once. On the same grid, activity, workload, placement and
bump pitch (run record release_1_1_records, and closing run 3):

=================================== =========== =========== =========== ===========
Run                                 command     command     own check   own check
                                    VDD         VSS         VDD         VSS
=================================== =========== =========== =========== ===========
release 1.1 top (37.7 mW a          1.19%       1.15%       0.74%       0.74%
partition, 315.9 mW in all)
same, M8 and M9 half as wide        \-          \-          1.18%       0.99%
same, M7, M8 and M9 four times as   \-          \-          2.21%       1.78%
resistive (``make ir_pins_bad``)
=================================== =========== =========== =========== ===========

The command's worst nodes are still the load columns, 8.33 mV at ``u_part2``
on VDD and 8.02 mV at ``u_part4`` on VSS, now under the 1.8%, and the
pending row was removed since nothing failed under it. Each partition draws
53.8 mA, and the partition's own drop is 0.37%, so the sums at the pins are
1.08% and 1.11% against 2.4%. The half-width case now passes, so
``make ir_pins_bad`` takes the case with M7, M8 and M9 four times as
resistive, which fails on VDD (2.21% against 1.8%, and 2.55% against 2.4%
with the partition).

The closing runs' figures are in their records.
