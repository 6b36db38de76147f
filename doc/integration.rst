Integration notes
=================

Drizzly-REFS is handed off as one hardened block, ``refs_top``, which fills
the strip between the core row and the memory fabric (first outline 1,428 x
177 um). It contains eight placements of the hardened partition ``refs_part``,
one under each encoder core, with ``u_part0`` at the west end. The partition
is handed off as well, so that its views can be checked on their own. Ports,
formats, registers and resets are specified in Interface, and the design and
its budgets in Specification.

Views
-----

Both levels are built by make from a clean checkout and handed off with the
same set of views.

======================== =============================================================
View                     Contents
======================== =============================================================
GDS                      the layout, with the partitions merged in at the top
LEF                      abstract with pins, obstructions and supply pins
Liberty                  timing model at the slow (SS, 0.63 V, 100 C) and fast corners
Verilog netlist          the routed netlist, scan chains stitched
SPEF                     parasitics of the routed netlist
SDC                      constraints for ``func``, ``shift``, ``capture`` and ``bist``
chain definitions        order, length and clock of every scan chain
======================== =============================================================

The SRAM macros have typical-only Liberty views, so the timing models of both
levels derate them by 10% and every figure that rests on them is an estimate.

Pins and sides
--------------

=============== ===================================================================
Edge            Pins
=============== ===================================================================
north           ``tinN_*`` and ``srchN_*``, each group right above ``u_partN``
north middle    ``core_clk`` and ``core_rst_n``, over the channel between
                ``u_part3`` and ``u_part4``
south middle    ``axi_*``
west            ``apb_*``, ``tap_*``, ``scan_in``, ``scan_out``, ``scan_en``,
                ``test_mode``
=============== ===================================================================

The pin order along each edge is the one in the LEF abstract of ``refs_top``.
Along the north edge the eight groups follow the partitions from west to east,
each in the order of the partition's own north pins, so the wires from a core
to its partition run straight down. The block uses every metal layer up to M9,
and no chip wire can cross it.

The partition has its tile input and search pins on the north edge, and its
stream link, configuration, BIST, scan, clock and reset pins on the south
edge, with ``core_clk`` at the middle of the south edge.

Clocks and resets
-----------------

============== ======================================= =====================================================
Port           Connect to                              Note
============== ======================================= =====================================================
``core_clk``   the cores' clock, 1.06 GHz              the neighbouring cores must be clocked from the same
                                                       tree, because the north budgets assume it
``core_rst_n`` the core reset, active low              also the AXI reset (ARESETn) of the fabric port,
                                                       which must reset with it
``apb_clk``    the APB clock, 200 MHz                  asynchronous to the others
``apb_rst_n``  the APB reset, active low               independent of the core reset
``tap_tck``    the test clock, 50 MHz                  asynchronous to the others
``tap_trst_n`` the TAP reset, active low               must be driven, as there is no pull-up
============== ======================================= =====================================================

Every reset can be asserted asynchronously and alone. What software sees after
each of them (empty rings, ``STATUS`` bit 0, the configuration to write again
after an APB reset) is given in Interface, Resets.

Port budgets
------------

A budget is the time used outside the block. It counts from the mean clock
arrival at the block's port registers, so the block's own clock insertion
delay is not charged to the chip, provided the chip clocks the registers at
the other end from the same tree. The budgets assume a
``BUFx4_ASAP7_75t_L`` driving every input, and 5 fF on every north and south
output and 10 fF on every west output.

================ ================================ ================ =================
Level            Ports                            Max in and out   Min in and out
================ ================================ ================ =================
``refs_top``     ``tinN_*``, ``srchN_*``           380 ps           0
``refs_top``     ``axi_*``                        470 ps           0
``refs_top``     ``apb_*``                        2.25 ns          0
``refs_top``     ``tap_*``                        10 ns            0
``refs_top``     ``scan_*``, ``test_mode``        5 ns             0
``refs_part``    ``tin_*``, ``srch_*``            420 ps           0
``refs_part``    ``cs_*``, ``cfg_*``, ``bist_*``  471.5 ps         0
``refs_part``    ``scan_*``, ``test_mode``        5 ns             0
================ ================================ ================ =================

``tap_tdo`` changes on the falling edge of ``tap_tck``, and its budget counts
from that edge. In scan shift the functional ports of ``refs_top`` get half of
their shift period as well. The partition's north budget of 420 ps is the
top's 380 ps plus an estimated 40 ps for the top's port buffer and wire, and
is corrected from the top's placement.

Scan
----

``refs_top`` has 32 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain
starts with a slice of the top's scan flops, passes a lockup latch and ends
with one chain of a partition. Chains are about 1,450 flops long
*(estimate)*, all within two flops of each other. The exact order and
length of each chain, and the clock of its first and last flop, are in the
chain definitions.

Scan shift runs at 100 MHz on ``core_clk`` and ``apb_clk`` with ``test_mode``
and ``scan_en`` high. Capture is launch-on-capture at speed with ``scan_en``
low, so ``scan_en`` needs no at-speed timing. ``tap_tck`` keeps its 20 ns
period in every mode, and the TAP flops are not on any chain.

The partition alone has 4 chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.

TAP and BIST
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
0x1E5F0001. The instruction map is given in Interface, BIST and TAP. Note that
``tap_tdo`` is driven to 0 outside Shift-IR and Shift-DR instead of being
released, so the block cannot share a TDO wire with another TAP. It must be
chained or multiplexed.

A BIST run tests all 64 SRAMs at once. From the TAP reset to the status read
it takes about 3,800 core cycles *(estimate)*. Functional traffic must be
stopped during a run.

Power
-----

VDD and VSS come from bumps on a 50 um pitch over the strip, in a
checkerboard, onto straps on M9 (vertical) and M8 (horizontal). The peak draw
is about 0.32 W *(estimate)*, with every partition at full rate and a search
read every cycle. The block's share of the static IR limit is 2.4% at peak,
counted from the bumps down to the cell rails, so the drop in the package and
bumps belongs to the chip's own share.

The partition alone has its supply pins on its M6 straps and expects them
fed from M7 over its whole area. Its share is 0.6% at peak.

Estimates
---------

These figures are still estimates and will be replaced by measured ones.

========================================= ==================== =================================
Figure                                    Estimate             Replaced by
========================================= ==================== =================================
outline of ``refs_top``                   1,428 x 177 um       the top's floorplan
outline of ``refs_part``                  166 x 145 um         the partition's first placement
peak power                                0.32 W               power from the sustained workload
top port buffer and wire, north           40 ps                the top's placement
chain length                              about 1,450 flops    the stitched netlists
BIST sequence                             about 3,800 cycles   the netlist simulation
========================================= ==================== =================================
