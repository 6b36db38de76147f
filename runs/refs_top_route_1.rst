refs_top route 1
================

We took the top from synthesis through scan, the clock trees, repair in all
four modes at both corners, routing on M2 to M7, the post-route ECO round,
fill and the GDS merge with the partition's layout, and ran sign-off on
``final.def`` and ``final.gds``. The partition came in as its routed views of
13:36 (commit ``6bfb834``), and the top RTL was the configuration-crossing
version of commit ``895da3b``. The layout figures below are from commit
``c946718``.

Scan
----

The scan stage swaps the 10,899 core and APB flops for scan flops after the
floorplan. The TAP keeps its state through scan, so its flops stay plain, as
do the reset synchronizers with their asynchronous clear. After global
placement the flops are sorted west to east into one path, cut into 32
slices of 340 or 341 flops, and slice i joins partition chain i (``u_part``
i/4, chain i mod 4). Inside a slice the APB flops come first, then the core
flops grouped by the clock region that will clock them, with the region of
the joined partition last. A lockup latch (``DLLx1``) sits at every change
of domain or region and in front of each partition chain, 69 in all. Chip
chains hold 1,831 to 1,833 flops, well within 5% of their mean and under
2,000.

Clock trees
-----------

On the netlists of the first trials, the stock tree builder over the whole of
``core_clk`` put the partition pins and the top's registers on one tree with
a latency of 470 to 812 ps and 342 ps of skew. Built over the top's registers
alone it reached the far ends of the strip through 10 to 15 levels, clocked a
clock gate 267 ps before its last register, and hold repair stopped at its
limit of 8,760 buffers.

The flow now builds its own trunk. A centre buffer in the band under the
channel between ``u_part3`` and ``u_part4`` feeds an H-tree with a
``BUFx12f`` every 89 um (half a partition pitch), splitting at the middle, the
quarter and the eighth points, so that every partition clock pin is reached
through nine equal stages. Beside each partition leaf a region buffer drives
the top's registers of that stretch, and the merge and APB unit, which hold
7,744 of the top's core registers, get a centre region fed from the trunk.
The tree builder then builds one tree a region, each with its clock gates,
from a clock set on the region buffer for the build alone.

Balancing first matched each region to its partition at the slow corner only.
Buffers scale with the corner much more than wire does, so at FF the top's
registers came ahead of the partitions' registers, and the north inputs,
whose minimum input delay counts from the top's registers, missed hold at the
partition pins by up to 52.4 ps (``tin0_data[70]`` at ``u_part0``), which cost
7,377 hold buffers. Balancing now brings the
sum of the slow and the fast gap within half a ``BUFx4f`` delay:

::

    region centre registers  662.1 /  366.3 ps ( 7744), partitions  634.1 /  384.2 ps, gap  -28.1 /   17.9 ps
    region 3      registers  642.0 /  371.4 ps (  575), partitions  633.5 /  383.9 ps, gap   -8.4 /   12.5 ps

The flat timing across both levels (run record Flat timing 2) read 60.2 ps of
core skew across the hierarchy, against the specification's 100 ps.

Routing
-------

The first detailed route left 69 violations: 63 between the AXI pins on the
south edge and the VSS rail and vias of the bottom row, and 6 where an M6
strap of the top ended 45 nm from the east edge of ``u_part5``. The core now
stops two rows short of the south and north edges, and the top's grid keeps
0.5 um clear of each partition. Detailed routing then closed with no
violation, and the ECO round also. Global routing ended 2,880 tracks over on
single gcell edges (at most 3 on one edge), its tightest spot at 103% in the
band at (502.7, 20.5) um.

Sign-off findings
-----------------

The first timing runs of sign-off showed three faults of the flow:

::

    fail slew/func/SS: 34 pins over; worst input76/A 3.706 ns (at most 0.32)
    fail hold/shift/SS: -0.34634 ns, u_apb.g_part[5].u_wr_crossing.acknowledge$_SDFFE_PP0P_/QN to
         u_apb.g_part[5].u_wr_crossing.u_acknowledge_sync.first$_DFF_P_/D
    fail slew/func/SS: 1 pins over; worst clock_region_centre_1/A 0.4449 ns (at most 0.32)

The placer had pulled the buffers of the scan ports toward their slices, up to
1.3 mm from the pins, and the port nets are kept as they are. The port buffers
now go back beside their pins after global placement. In shift, the
functional crossings between core and APB were timed as one clock group
while the two trees are 400 ps apart. Shift does not capture D pins, so their
hold is left out there, as at speed, while the chains' crossings through the
lockup latches into SI pins stay timed. The centre region's buffer stood at
the middle of its registers, 320 um from its feed, and the feed now runs to
it in trunk stages.

Results
-------

================================ ============== ============ ============ ============
Figure                           Placement      Clock tree   Routed       ECO
================================ ============== ============ ============ ============
setup WNS, SS (ps)               -0.9 (ideal)   -114.3       -91.8        -60.3
setup TNS, SS (ps)               \-             -22,999.7    -5,799.6     -6,053.3
hold WNS, SS (ps)                +36.1 (ideal)  +27.1        +8.7         +28.0
hold WNS, FF (ps)                \-             +7.1         -7.8         +7.6
router violations                \-             \-           0            0
hold buffers                     \-             \-           \-           7,048, 7.10% of cell area
cell area, cells only (um2)      4,959 (synth.) \-           \-           7,670
================================ ============== ============ ============ ============

The figures are the flow's own, from one SDC that times all four modes
together. Sign-off on the ECO layout (``build/toprun/nodrc1``, all checks but
``drc``, stopped before clocks, sdc, constrained, exceptions, routing and
record) passed every hold item in all four modes, the worst at +6.9 ps (FF), and
every electrical item:

::

    fail setup/func/SS: -0.080282 ns (at least 0), axi_awready to
         clone_4_u_merge_g_fill_0__u_spare_gate_u_icg/ENA; 475 of 24013 endpoints miss
    fail drop/VDD: 10.654 % (at most 1.8), 74.6 mV at u_part4 (840.888, 97.374)
    fail macros: 32 of 1616 macro inputs differ from the RTL: u_part7/scan_in[0], ...

Whole sign-off run
------------------

The whole run (``signoff run signoff/refs_top.toml --out build/toprun/full
-j 4 --record``) started at 16:03 on the same layout. By 17:05 it had passed
lock, size, structure, design, bench, coverage, placement, lvs, gatesim,
crossings, grid, macros, power, parasitics, electrical and corners, with
the constant-output entries of the kept scan registers ``axi_awaddr[5:0]`` and
``apb_prdata[2]``, ``[3]`` and ``[5]`` taken out of the configuration.
Equivalence and the RTL check stopped on the configuration, which had named
the partitions' scan inputs as inserted ports:

::

    ERROR rtl   error run: [[inserted]] ports: u_part*/scan_in* matches no port of the final netlist

The deck had checked 181 of its 530 windows of ``final.gds`` by 17:05, with
3,042 ``V6.S.1-2-3`` and 259 ``M7.W.2`` items among 118,785 at the M6-to-M9 via
stacks of the top's grid. Slack, clocks, the constraint checks, ir, routing,
levels, goals and record had not reported yet.

Open
----

The setup miss is in the RTL's timing, not the layout's: ``axi_awready`` and
``axi_wready`` reach the merge unit's clock gate enables and beat registers
through its beat-issue logic in the same cycle, within the 470 ps port
budget, and each gate is clocked about 150 ps ahead of its registers because
its 64-bit word spreads across the merge. The input would have to pass a
register first. The drop analysis loads each partition's 61.4 mW at one node
at its centre, which gives the 10.65%. The top's own cells read 1.4 to 1.8%
away from the partitions and up to 3.0% in the band right under the
partition centres. The macro-input difference comes from the stitch, which
feeds each partition chain from a lockup latch. The configuration now holds
those inputs at 0 for the comparison, which has not been rerun. The via
stacks of the grid need a wider cut pitch between M6 and M7, and the layout
a new deck run. All of these stand in the pending list.

The partition views are those of the routed partition of 13:36. The improved
views had not arrived when this run was made, so the top was not rerun on
them.
