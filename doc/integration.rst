Integration notes
=================

Drizzly-REFS is handed off as one hardened block, ``refs_top``, which fills
the strip between the core row and the memory fabric. Its die is 1,466.8 x
179.28 um, 38.8 um longer and 2.3 um taller than the first outline, because
the partitions came out wider than planned. It contains eight placements of
the hardened partition ``refs_part`` (170.64 x 147.15 um), one under each
encoder core, with ``u_part0`` at the west end. The partition is handed off as
well, so that its views can be checked on their own. Ports, formats,
registers and resets are specified in Interface, and the design and its
budgets in Specification.

Both levels are routed to GDS (runs refs_part_route_2 and
refs_top_route_4), and the RTL is frozen at commit ``0c123f4``. The partition
has 23,321 cells at synthesis and the top 31,058 with the partitions as black
boxes, about 217,600 for the chip before scan, clock tree and repair, and
268,647 in the final netlists. The partition's views come from its routed
layout, one corner a session, from constraints without a driving cell. Their
SRAM arcs rest on the typical-only SRAM views and are estimates.

Views
-----

Both levels are built by make from a clean checkout and handed off with the
same set of views.

======================== =============================================================
View                     Contents
======================== =============================================================
GDS                      the layout, with the partitions merged in at the top
LEF                      abstract with pins, obstructions and supply pins
Liberty                  timing model at the slow (SS, 0.63 V, 100 C), typical and fast
                         corners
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
south middle    ``axi_*``, within 100 um of the middle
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
after an APB reset) is given in Interface, Resets. Note that ``STATUS`` bit 0
is usually set after power-up as well, because the APB side sees the core
domain still in reset once its own reset ends. Software should clear it before
it relies on it. A core reset also drops the search reads in flight, so the cores must be
reset by the same ``core_rst_n``.

Software
--------

A ring is set up while its partition is disabled. Software writes
``RING_BASE_N``, ``RING_SIZE_N`` and the width in ``CTRL_N``, then sets the
enable bit. It reads ``WR_PTR_N`` to find new data and writes ``RD_PTR_N`` as
it consumes it. ``RD_PTR_N`` must be a multiple of 64 below ``RING_SIZE_N``
and must never pass ``WR_PTR_N``. The register map and the timing of the
crossing to the core clock are in Interface, APB registers.

The memory fabric sees only single-beat writes of 64 bytes, with
``axi_awvalid`` and ``axi_wvalid`` raised together. The next beat can be
offered in the cycle after both handshakes of the last one, so a fabric that
is always ready takes a beat every cycle.

Port budgets
------------

A budget is the time used outside the block. It counts from the mean clock
arrival at the block's port registers, so the block's own clock insertion
delay is not charged to the chip, provided the chip clocks the registers at
the other end from the same tree. The budgets assume a
``BUFx4_ASAP7_75t_L`` driving every input, and 5 fF on every north and south
output and 10 fF on every west output.

================ ================================ ================ ================ =======
Level            Ports                            Max in           Max out          Min
================ ================================ ================ ================ =======
``refs_top``     ``tinN_*``, ``srchN_*``          380 ps           380 ps           0
``refs_top``     ``axi_*``                        470 ps           470 ps           0
``refs_top``     ``apb_*``                        2.25 ns          2.25 ns          0
``refs_top``     ``tap_*``                        10 ns            10 ns            0
``refs_top``     ``scan_*``, ``test_mode``        5 ns             5 ns             0
``refs_part``    ``tin_*``, ``srch_*``            420 ps           440 ps           0
``refs_part``    ``cs_*``, ``cfg_*``, ``bist_*``  471.5 ps         471.5 ps         0
``refs_part``    ``scan_*``, ``test_mode``        5 ns             5 ns             0
================ ================================ ================ ================ =======

``tap_tdo`` changes on the falling edge of ``tap_tck``, and its budget counts
from that edge. In scan shift the functional ports of ``refs_top`` get half of
their shift period as well. The partition's north budgets add the top's port
buffer and wire to the top's 380 ps, as derived in Specification, Ports and
budgets. They rest on a top placement with a stand-in abstract of the
partition and are still estimates.

Scan
----

``refs_top`` has 32 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain
starts with a slice of the top's scan flops, passes a lockup latch and ends
with one chain of a partition. The partition chains hold 1,491 or 1,492
flops, and the top's slices add about 360 each, with 71 lockup latches in all, so
the chip chains hold 1,850 to 1,852 flops (run verify_4).
The exact order and length of each chain, and the clock of its first and last
flop, are in the chain definitions.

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

A BIST run tests all 64 SRAMs at once. On the final netlists of the whole
chip (the top and eight copies of the partition) the status was read 3,681
core cycles after the start sequence, passing, and runs with a stuck bit in
one SRAM reported its partition, SRAM and address (run verify_4). Functional
traffic must be stopped during a run.

Power
-----

VDD and VSS come from bumps on a 50 um pitch over the strip, in a
checkerboard, onto straps on M9 (vertical) and M8 (horizontal). The peak draw
is about 0.32 W *(estimate)*, and the partition's sustained workload draws
61.4 mW at the typical corner (refs_part sign-off), with every partition at full rate and a search
read every cycle. The block's share of the static IR limit is 2.4% at peak,
counted from the bumps down to the cell rails, so the drop in the package and
bumps belongs to the chip's own share.

The partition alone has its supply pins on its M6 straps and expects them
fed from M7 over its whole area. Its share is 0.6% at peak.

Estimates
---------

These figures are still estimates. The SRAM power and timing views are
estimates in every run, so every power, IR and SRAM-path figure is too.

=========================================== ==================== ====================================
Figure                                      Estimate             Replaced by
=========================================== ==================== ====================================
peak power                                  0.32 W               power from a peak workload
top port buffer and wire, north             35 ps in, 49 ps out  a budget split from the routed top
SRAM power and timing                       kit's typical views  characterized SRAM views
=========================================== ==================== ====================================
