Partition placement
===================

The partition was taken through synthesis, floorplan, scan swap, power grid
and global and detailed placement by ``make place``, at the slow corner with
the func constraints and ideal clocks.

First run, LANES = 4
--------------------

The first full run used the RTL while the coder was still changing, from
about commit ``34adc80``. It gave 26,570 cells (6,128 registers, 4,214 um2 with
scan flops), a core of 174.64 x 144.99 um, 50.7% utilization, four chains of
1,531 or 1,532 flops, setup WNS +32.6 ps with TNS 0, and hold WNS -7.5 ps
before any hold repair. The floorplan check and the equivalence of the
placed netlist with the RTL passed.

The cell area was 17% over the plan's 3,600 um2, so the partition came out
8.6 um wider than the planned 166 um. That decided the first correction of
the top outline.

Second run, LANES = 2
---------------------

After the LANES sizing (``lanes_sizing.rst``) the partition has 23,321 cells
and 3,800 um2 with scan flops. The outline for 53% with 16% growth is
168.35 x 145.00 um, and it is now fixed at 168.48 x 144.99 um (whole sites),
so that the top's floorplan and bump list no longer move with each RTL
change. From commit ``1b10f12``::

    setup WNS      33.5 ps
    setup TNS       0.0 ps
    hold WNS       -7.4 ps
    instances     28163
    cell area   12408.6 um2 (cells, taps and macros)
    core area   24427.9 um2
    utilization    50.8 %

The four chains hold 1,492, 1,492, 1,492 and 1,491 flops. The worst setup
paths are in the coder's gather and residual stages, with 35 to 90 ps to
spare. The hold misses are the ones that the clock tree stage will repair,
since no hold repair runs before it.

Not run here: the clock tree, routing, fast-corner timing and IR drop.
