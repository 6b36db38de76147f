Integration notes
=================

Drizzly-REFS is handed to the chip as one hardened block, ``refs_top``, a
strip of 1,466.8 x 179.28 um that sits between the row of eight encoder
cores and the memory fabric. It holds eight placements of the hardened
partition ``refs_part`` (170.64 x 147.15 um each), ``u_part0`` at the west
end to ``u_part7`` at the east end, so that each partition sits right under
the core it serves. The south band under the partitions carries the relays
and the stream merge, and the west end holds the APB registers, the BIST
controller and the TAP. Ports, formats, registers and resets are specified
in Interface, and the design and its budgets in Specification.

Both levels are routed to GDS at full size. The figures here come from
closing run 8, signoff_closing_8 (release 1.5, the layout of ``8ba6c3b``),
unless a figure names another run. In that run both levels pass the whole
sign-off. The final netlists of the chip hold 276,354 cells, spare cells
included (``make chip_targets``).

Placing the strip
-----------------

The block is placed unmirrored (R0), with its north edge facing the core row
and its south edge facing the memory fabric. Its pins were placed for that
orientation, and the bump pattern below is registered to its lower left
corner.

============== ========================================= ======= ==========================================
Edge           Pins                                      Layer   Position (um, from the lower left corner)
============== ========================================= ======= ==========================================
north          ``tinN_*``, then ``srchN_*``              M5      x = 104.0 to 147.8, plus 178.85 for each N
north          ``core_clk``                              M7      x = 751.44
north          ``core_rst_n``                            M5      x = 752.46
south          ``axi_*`` (636 pins)                      M5      x = 633.5 to 833.3
west           ``tap_*``                                 M4      y = 10.7 to 12.1
west           ``scan_en``, ``test_mode``                M4      y = 15.1 and 22.0
west           ``scan_in[31:0]``, ``scan_out[31:0]``     M4      y = 22.1 to 28.2
west           ``apb_*``                                 M4      spread over the whole edge
============== ========================================= ======= ==========================================

The partitions stand on a pitch of 178.85 um from x = 40.18 um, with
channels of 8.2 um between them. Each north group lies over the middle of
its partition. For example, core 3 connects to ``tin3_*`` at x = 640.5 to
669.1 um and to ``srch3_*`` at x = 667.7 to 684.3 um, straight above
``u_part3`` (x = 576.7 to 747.4 um), so its wires run straight down. The
exact pin order along each edge is the one in the block's LEF abstract.

The block routes signals on M2 to M7 and covers its whole area with its
M8 and M9 supply mesh, so no chip wire can cross it. Chip routes between
the core row and the fabric go around its ends. The APB bus, the TAP and
the scan ports must reach the west end.

Power
-----

Bumps and straps
~~~~~~~~~~~~~~~~

The block is fed from bumps on a 50 um pitch over its whole area, VDD and
VSS in a checkerboard. The die holds 30 columns by 4 rows, 120 bumps in all.
Bump (c, r) is centred at x = 8.40 + 50c um and y = 14.64 + 50r um, and it
is VDD when c + r is even. Bump (0, 0) at (8.40, 14.64) is therefore VDD and
bump (1, 0) at (58.40, 14.64) is VSS. The grid assumes a pad of 16 um. The
straps of the grid are these:

============== ========== ============ =====================================================
Layer          Direction  Width (um)   Arrangement
============== ========== ============ =====================================================
M9             vertical   2.0          VDD and VSS straps alternate 3.125 um apart, each net
                                       on a 6.25 um pitch, so three straps of the bump's own
                                       net lie under every pad, 1.5625, 4.6875 and 7.8125 um
                                       from its centre
M8             horizontal 2.0          the same pattern, tying the M9 straps together
M7             vertical   0.544        each net every 10 um over the top's own cells and
                                       every 5 um over the partitions, down to the
                                       partitions' M6 straps and the top's own grid
M6             horizontal 0.288        the top's own cells, on a 5.4 um pitch, over M5
                                       straps of 0.12 um
============== ========== ============ =====================================================

The supply steps down one via level at a time, with a cut pitch of 0.114 um
on V8 and 0.078 um on V7 and V6. A partition takes its supply on its M6
straps, which are its supply pins, from the M7 straps above it.

The grid centres the bump array on the die and places its straps from the
first bump, so the chip's bump map must keep this registration and
polarity. A chip that moves the bumps or changes their pitch must have the
grid built again with them (the pitch is a setting of the top's power grid
stage), and ``make power_sources`` then writes the feed points that the drop
analysis uses. Those are three points on each strap under a pad, at its
centre and 5 um to either side along the strap.

IR drop
~~~~~~~

The requirements allow a static drop of 3% per rail at 1.25 times peak
power. Drop scales with current, so this is 2.4% at peak. The drops of the
two levels add, and the 2.4% is shared between them. The block's share runs
from the bumps down to the cell rails. The drop in the package and in the
bumps themselves belongs to the chip.

============= =============================== =============== ================================ ==========================
Level         From, to                        Share at peak   Measured at peak                 Run
============= =============================== =============== ================================ ==========================
``refs_top``  bumps to the partitions' M6     1.8% (12.6 mV)  1.19% VDD, 1.15% VSS at sign-off signoff_closing_8
              pins and the top's cell rails                   (0.73% and 0.77% with each       (``make ir_pins``
                                                              partition's current at its pins) for the pins)
``refs_part`` M6 pins to cell rails           0.6% (4.2 mV)   0.37% (2.56 mV)                  signoff_closing_8
============= =============================== =============== ================================ ==========================

Both analyses are static and assume the following:

* The power is that of the sustained workload, which runs every partition at
  full rate with a search read every cycle, on the final netlists at the
  typical corner and 0.7 V. We take it as the peak.
* Each SRAM draws its typical Liberty power (2.98 to 3.06 mW at the
  workload) plus the difference that the limits give (0.05 mW, and 2.0 mW
  for ``fakeram_256x128``), so that it counts at least the specification's
  estimate of 3 mW (5 mW) once. A partition draws 37.8 mW, of which 28.3 mW
  is in its SRAMs, and the whole block 317.6 mW (316.5 mW in release 1.2).
  Up to release 1.0 the
  estimate was counted on top of the Liberty power (61.4 mW a partition,
  505.5 mW in all), and the drops were pessimistic by that much.
* The partition's analysis feeds it over its whole M6 pin area.
* Sign-off's top analysis loads each partition's current at one node, tied
  to the centre of each of its 27 M6 pin straps, so a partition's current
  enters along one column. Those columns are its worst nodes (1.19% and
  1.15%). The project's own check draws each partition's current at the 864
  nodes of its pins, as the partition's own analysis sends it there.

With the current at the pins, and the partition's own drop added, the sum
is 1.10% on VDD and 1.01% on VSS, under the 2.4% at peak. The chip's bump map must keep the pattern above, since the
straps are placed from it. The whole analysis and its history are in the run
record refs_top_ir.

Clocks
------

``core_clk`` enters at the middle of the north edge, over the channel
between ``u_part3`` and ``u_part4``. It runs down the channel on M7 to the
band, where an H-tree with a ``BUFx12f`` every 89 um splits at the middle,
quarter and eighth points and reaches the eight partition clock pins through
nine equal stages. A region buffer beside each partition leaf drives the
top's registers of that stretch, and a centre region drives the merge, the
APB unit and the core port reset synchronizer (refs_top_route_1,
signoff_closing_8). Inside each partition a ``BUFx12f`` at
the clock pin drives the root of its tree. ``apb_clk`` and ``tap_tck`` stay
in the west end.

The figures below are the clock arrival at every register and SRAM clock
pin, from the clock pin of ``refs_top``, on the routed layouts of both
levels. The core clock comes from flat timing 7 of the closing run and is
taken over all 57,808 pins of both levels, midway between early and late
arrival.

============ ======== =================================== ====================== =========================
Clock        Period   Arrival, slow corner (ps)           Arrival, fast (ps)     Run
============ ======== =================================== ====================== =========================
core_clk     0.943 ns mean 614.9, from 582.9 to 647.5     mean 388.9, 358.1 to   flat timing 7
                      (skew 64.6)                         416.8 (skew 58.7)
apb_clk      5 ns     mean 277 at the APB registers       mean 171               signoff_closing_1, top
tap_tck      20 ns    mean 304 at the TAP registers       mean 204               signoff_closing_1, top
============ ======== =================================== ====================== =========================

Each partition copy holds 21.2 ps of core skew at the slow corner, and the
copies start from 594.2 ps (``u_part7``) to 626.3 ps (``u_part3``). The
top's own registers span 62.3 ps. The 64.6 ps of the whole chip is inside
the requirements' 100 ps. The partition alone has 177.3 ps of insertion
delay and 15.7 ps of skew at the slow corner.

The port budgets count from the mean arrival at the block's registers (see
Port budgets), so the chip must clock the cores' port registers, and the
fabric's AXI registers, at that mean. The chip's tree must therefore reach
those registers about 615 ps after it reaches the block's ``core_clk`` pin
at the slow corner, and about 389 ps after at the fast corner. For example,
a core whose port registers were clocked at the same time as our pin would
lose about 615 ps on every north output at the slow corner, more than the
whole 380 ps budget.

Port budgets
------------

A budget is the time used outside the block, in the same cycle, for inputs
and outputs alike. It counts from the mean clock arrival at the block's own
registers of that clock, not from the clock pin, so the block's insertion
delay is not charged to the chip. Only the spread of the port registers
around their mean is left, and sign-off bounds it to 47.15 ps. The partition
has 10.7 ps and the top 13.4 ps (signoff_closing_8). The core port reset
synchronizer, which gates the AXI port's valids and ready, counts among the
port registers, and the top clocks it from the merge's region for that
reason. The budgets assume a
``BUFx4_ASAP7_75t_L`` driving every input, 5 fF on every north and south
output and 10 fF on every west output.

================ ================================ ================ ================ =======
Level            Ports                            Max in           Max out          Min
================ ================================ ================ ================ =======
``refs_top``     ``tinN_*``, ``srchN_*``          380 ps           380 ps           0
``refs_top``     ``axi_*``                        470 ps           470 ps           0
``refs_top``     ``apb_*``                        2.25 ns          2.25 ns          0
``refs_top``     ``tap_*``                        10 ns            10 ns            0
``refs_top``     ``scan_*``, ``test_mode``        5 ns (shift)     5 ns (shift)     0
``refs_part``    ``tin_*``, ``srch_*``            420 ps           440 ps           0
``refs_part``    ``cs_*``, ``cfg_*``, ``bist_*``  471.5 ps         471.5 ps         0
``refs_part``    ``scan_*``, ``test_mode``        half the period  half the period  0
================ ================================ ================ ================ =======

``tap_tdo`` changes on the falling edge of ``tap_tck``, and its budget
counts from that edge. In scan shift every functional port of ``refs_top``
gets half of the 10 ns shift period as well. The partition's north budgets
are the top's 380 ps plus the top's port buffer and wire, as derived in
Specification, Ports and budgets. On the routed top the tightest of these
paths is ``tin4_valid`` into ``u_part4``, with 19.9 ps to spare at sign-off
and 6.4 ps flat in release 1.0 (flat timing 7), and 4.8 ps flat in release
1.1 (signoff_closing_3). Three hold buffers on the input take 82.8 ps of
that path (run record release_1_1_records). In release 1.4 the tightest is
``tin6_valid`` into ``u_part6``, with 25.4 ps flat (signoff_closing_6).

The resets are bounded from their pins, ignoring clock latency:
``core_rst_n`` to one core period (943 ps) at every synchronizer and
``apb_rst_n`` to one APB period. ``tap_trst_n`` has 10 ns, and must be
released with ``tap_tms`` high, as IEEE 1149.1 asks, so that the TAP stays
in Test-Logic-Reset whichever edge sees the release first.

Resets
------

Each clock domain has its own active-low reset, and each can be asserted
alone, at any time. The outcome of each reset alone is specified in
Interface, Resets. In short:

============== ========== ======================================= ==================================================
Reset          Domain     Release                                 What it clears
============== ========== ======================================= ==================================================
``core_rst_n`` core_clk   two ``core_clk`` edges, through a       partitions, relays, merge and BIST controller, the
                          synchronizer in each partition and one  rings' write offsets, and the AXI interface
                          at the top                              (it is the fabric port's ARESETn)
``apb_rst_n``  apb_clk    two ``apb_clk`` edges                   the APB registers, which disables every partition
``tap_trst_n`` tap_tck    at once, no synchronizer                the TAP only. A BIST run in progress goes on
============== ========== ======================================= ==================================================

Every ready output is low from the moment its reset is asserted until the
cycle after the synchronizer releases. At power-up all three resets are
asserted and can be released in any order. ``core_rst_n`` must also reset
the memory fabric's AXI port and the cores, because a core reset abandons a
write in progress and drops the search reads in flight. ``tap_trst_n`` has
no pull-up and must be driven.

After a core reset the APB side sets ``STATUS`` bit 0 and clears the read
and write pointers. The bit is set when a core reset begins while the APB
domain is out of reset. A core reset that is still asserted when the APB
reset ends is not reported, so the bit is clear after power-up. That loses
nothing, because after an APB reset software sets every ring up again.

Software
--------

A ring is set up while its partition is disabled. Software writes
``RING_BASE_N``, ``RING_SIZE_N`` and the width in ``CTRL_N``, then sets the
enable bit. It reads ``WR_PTR_N`` to find new data and writes ``RD_PTR_N``
as it consumes it. ``RD_PTR_N`` must be a multiple of 64 below
``RING_SIZE_N`` and must never pass ``WR_PTR_N``. The register map and the
timing of the crossing to the core clock are in Interface, APB registers.

To move a partition to another ring, software disables it, sets the new ring
up and enables it again, at once. It need not wait for the old beats to be
answered, which it cannot see, and need not write ``RD_PTR_N``: the disable
returns it to 0, and the first beat after the enable goes to offset 0 of the
new ring. The disable also returns ``WR_PTR_N`` to 0, and it then reads 0
until the first beat of the new ring is answered, so software consumes the
records between ``RD_PTR_N`` and ``WR_PTR_N`` as before and never meets an
offset of the old ring. Records of the old ring that ``WR_PTR_N`` had not yet
shown at the disable are never shown, so software disables a partition only
after ``WR_PTR_N`` has passed the last record that it needs. The same holds
after an APB reset, which disables every partition.

STATUS bit 2 records a refused access, because the system's APB bridge does
not pass ``apb_pslverr`` on. Software that checks its accesses reads STATUS
after a sequence of them and clears bit 2 by writing ``0x4``, which leaves
bits 0 and 1 as they are. A read of STATUS in the access right after a
refused one already shows the bit. An APB reset clears it and a core reset
does not.

The memory fabric sees only single-beat writes of 64 bytes, with
``axi_awvalid`` and ``axi_wvalid`` raised together. The next beat can be
offered in the cycle after both handshakes of the last one, so a fabric that
is always ready takes a beat every cycle.

Test
----

The block has full scan with clock gating, launch-on-capture at-speed test
and memory BIST through the TAP. No ATPG has been run on it yet, so pattern
counts and fault coverage are not known. What follows is the setup that the
constraints and the gate-level checks assume.

============ ============= =========== ====================================================
Mode         ``test_mode`` ``scan_en`` Clocks
============ ============= =========== ====================================================
``shift``    1             1           ``core_clk`` and ``apb_clk`` at 10 ns, in phase
``capture``  1             0           ``core_clk`` at 0.943 ns, ``apb_clk`` at 5 ns
``bist``     0             0           as in functional operation
============ ============= =========== ====================================================

Scan chains
~~~~~~~~~~~

``refs_top`` has 32 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain i
starts with slice i of the top's scan flops, passes a lockup latch and ends
with chain i mod 4 of ``u_partK``, where K is i / 4 rounded down. Chains 0
to 3 therefore end in ``u_part0`` and chains 28 to 31 in ``u_part7``. A
slice holds 359 or 360 flops, APB flops first and then core flops grouped by
clock region. A lockup
latch (``DLLx1_ASAP7_75t_R``) sits at every change of clock domain or clock
region and in front of each partition chain.

================================== ======================================== ==================
Figure                             Value                                    Run
================================== ======================================== ==================
chip chains                        32, of 1,856 to 1,860 flops (mean        signoff_closing_8
                                   1,858.7), 59,479 flops in all
lockup latches                     68 (70 in release 1.4)                   signoff_closing_8
partition chains                   4, of 1,492, 1,492, 1,492 and 1,491      signoff_closing_8
                                   flops
shift of the longest chain         1,852 cycles, 18.52 us at 100 MHz        signoff_closing_1
================================== ======================================== ==================

The chain definitions (``make chains`` at each level) give each chain's
ports, length, and flops and latches in shift order. Chip chain 0, for
example, starts at ``u_apb.apb_prdata[5]`` on ``apb_clk`` and ends with the
1,492 flops of chain 0 of ``u_part0``. Every scan flop has only a QN output,
so the data is inverted at each flop, and a chain with an odd number of
flops delivers its pattern inverted. The TAP flops and the flops of the
reset synchronizers are not on any chain.

Shift
~~~~~

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. The tester
drives ``core_clk`` and ``apb_clk`` in phase, because the chains pass from
one domain to the other through lockup latches and the shift constraints
time the two clocks as one domain. ``tap_trst_n`` is held low for the whole
scan test, so the TAP and its BIST start request stay in reset, and
``core_rst_n`` and ``apb_rst_n`` are high during shift. The gate-level shift
simulation runs in exactly this setup, and every chip chain shifted its
pattern through in the expected number of cycles, with every flop in its
place (``make verify`` in signoff_closing_1). The functional outputs toggle
during scan, so the cores and the fabric must ignore them while
``test_mode`` is high.

Capture
~~~~~~~

Capture is launch-on-capture, as described in Scan Based Delay Testing,
section 3.1, Launch from Capture. After the last shift cycle ``scan_en``
goes low, and ``test_mode`` stays high. ``scan_en`` is timed only at shift
speed, with half of the 10 ns period, so it must settle before the launch
pulse. Two ``core_clk`` pulses 0.943 ns apart then launch and capture. The
capture constraints time the core and APB domains at their functional
periods and treat the paths between them as asynchronous crossings. A
capture procedure therefore pulses one domain, or the patterns mask the
flops that capture from the other domain.

With ``test_mode`` high the raw ``core_rst_n`` and ``apb_rst_n`` bypass the
reset synchronizers and reach the registers' synchronous resets and the
ready outputs directly. ATPG may use them as inputs, but the tester must
hold each raw reset steady from before the launch pulse until after the
capture pulse. The capture constraints bound the raw ``core_rst_n`` paths by
the 10 ns shift period on that condition, since the reset crosses the strip
in more than one core period. Flat timing of the chip in capture mode
passes with this bound (+6.4 ps in flat timing 7, +4.8 ps in
signoff_closing_3, +5.1 ps in signoff_closing_4, +8.1 ps in
signoff_closing_6, +13.3 ps in signoff_closing_7, +11.0 ps in
signoff_closing_8).

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 64 SRAMs at once, at speed on ``core_clk``, and is
started and read out through the TAP. It needs ``core_clk`` running,
``core_rst_n`` released, ``test_mode`` and ``scan_en`` low, and no
functional traffic. It overwrites every SRAM, so it is run before
functional traffic starts. Functional traffic can start after a run without
a reset. The testbench runs it straight after reset, with no traffic before
or after.

===== =========================================== ========================================
Step  TAP operation                               Effect
===== =========================================== ========================================
1     ``tap_trst_n`` pulse, or five TCK cycles    Test-Logic-Reset, IDCODE selected
      with TMS high, then Run-Test/Idle
2     IR scan of ``1000`` (BIST_CTRL)             the IR captures ``0101`` on the way
3     DR scan of one bit, ``1``                   the run starts at the falling edge of
                                                  TCK in Update-DR
4     IR scan of ``1001`` (BIST_STATUS)
5     DR scans of 16 bits, until bit 0 is 1       reads 0 until the run is done
===== =========================================== ========================================

The status word has bit 0 done, bit 1 fail, bits 4:2 the lowest failing
partition, bits 7:5 the SRAM in it and bits 15:8 the first failing address.
A passing run reads ``0x0001``. For example, ``0xC8EB`` reads as done and
failed, partition 2, SRAM 7 (``u_bank1``) and address 200. The SRAM numbers
are in Interface, BIST and TAP.

On the final netlists of the whole chip (the routed top with eight copies of
the routed partition) the status was read 3,681 core cycles after the first
TAP step of the start sequence, passing, against a limit of 50,000. Three
runs with a stuck bit in one SRAM each reported its partition, SRAM and
address (``make verify`` in signoff_closing_1). The run itself takes under
2,700 core cycles, and the rest is TAP traffic at 50 MHz, 21.2 core cycles
to each ``tap_tck`` cycle.

Hand-off views
--------------

Both levels are handed off as the same set of views, made from their final
layouts. ``make signoff`` leaves those layouts in ``build/refs_part`` and
``build/refs_top``, and ``make handoff`` then writes the views into
``build/handoff``, one folder for each level, with a manifest. It starts from
the committed scripts and the final databases only, and builds nothing of the
layout again. ``PART_BUILD`` and ``TOP_BUILD`` point it at other folders
that hold the same files. None of the views is committed.

Each file name starts with the name of its level.

================================================ =========================================================
File                                             Contents
================================================ =========================================================
``.gds``                                         the layout, with the kit's cells and, at the top, the
                                                 partition merged in at its eight placements
``.lef``                                         abstract with signal pins, supply pins and obstructions
``_slow.lib``, ``_typ.lib``, ``_fast.lib``       timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and
                                                 FF 0.77 V 0 C
``.v``                                           routed netlist without supplies, taps, fillers or decaps
``_pg.v``                                        routed netlist with ``VDD`` and ``VSS`` and every
                                                 physical cell
``.spef``                                        parasitics of the routed netlist, for all three corners
``_func.sdc``, ``_shift.sdc`` and two more       constraints of one mode each (``func``, ``shift``,
                                                 ``capture``, ``bist``), complete in itself
``_pins.txt``                                    pin order along each edge
``_chains.txt``                                  scan chain definitions with the test setup
``_spares.txt``                                  spare cells with cell, place, tie net and clock net
``_tap.txt``                                     TAP instruction map and BIST sequence (``refs_top`` only)
================================================ =========================================================

The manifest (``manifest.txt``) lists every file with its size and sha256,
the run (``handoff-`` and the time it was made), the command, the commit and
whether the tree held uncommitted changes, and the sha256 of each database,
parasitics file and view that it was made from.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only that corner's
libraries loaded, because with several corners loaded the fast model gets the
slow clock-to-output. The constraints are those of ``func`` without the
driving cell on the inputs, which the chip provides. The top's model times
the partitions by the partition's model of the same corner.

Integration times the block in the functional modes, ``func`` and ``bist``,
which have the same port timing. To carry the scan ports too, ``scan_en`` is
left free in both levels' models (and ``bist_mode`` in the partition's), so a
model holds the functional arcs together with the setup of ``scan_in`` and
``scan_en`` and the clock-to-output of ``scan_out``. A chip timing its shift
mode at 100 MHz can use the same model, because an arc does not depend on the
period. ``test_mode`` stays at 0. With ``test_mode`` at 1 the raw resets pass
the reset bypasses and reach the ready outputs in the same cycle. Those
capture paths and the rest of test-mode timing are handed over as the
``shift`` and ``capture`` constraints, to be timed on the netlist with its
parasitics.

The model writer leaves out path exceptions with ``-through`` or ``-to``, and
says so. A model is then tighter than the constraints on those paths, for
example on ``scan_out``, which the at-speed modes bound at 5 ns.

Every SRAM arc in the models rests on the kit's typical-only SRAM views and is
an estimate.

Constraints
~~~~~~~~~~~

Each SDC is the sign-off constraint file of its mode as one file. The files
that it reads are written in place, every variable is replaced by its value,
and the comments go along. The sign-off installation's SDC procedures, which
the constraints source, are not read. The budget reference that they return is written out as the register
clock pin that it resolves to, with a comment that gives the pin, the mean
clock arrival and the pin's own arrival at each corner. The pin is chosen on
the final layout with the extracted parasitics and all three corners loaded,
as the register nearest the mean at every corner. Sign-off picks its pin in
each corner alone, so its reference differs from the file's by the offset
that the comment gives, a fraction of a picosecond on these layouts. For
example, ``refs_top`` counts its ``core_clk`` budgets from a beat register of
the merge, about 609 ps after the clock port at SS and 381 ps at FF.

``make handoff`` reads each file back in a bare OpenSTA session with only the
netlist and the slow libraries (the partition's model for its instances at
the top). The check fails when that session warns or stops, when the file
reads another file, and when the constraints that it holds differ from those
that the layout session held after reading the sign-off files.

Parasitics, netlists and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extraction rules hold a single RC corner, so one SPEF of each level
serves SS, TT and FF, as it does in sign-off. It is the file that the last
layout stage extracted from the final database.

The top's GDS is its final layout with the partition's own GDS merged in. The
hand-off checks that the top holds the partition at eight placements and that
every cell under the partition equals the partition's GDS, shape for shape.
It also checks that the signal ports, their directions and the supplies agree
across the abstract, the three models, both netlists and the pin order, and
that only the ``_pg.v`` netlist holds physical cells.

The partition's abstract has its signal pins on M5 at the north and south
edges and its M6 straps as supply pins, and blocks M1 to M6 over its whole
area. The top's abstract blocks M1 to M9. Its supply pins are the M9 straps
that the bumps land on, beside the short pin shapes that the grid leaves at
the die edges on M1, M2, M6 and M8. The layout keeps the M9 straps as special
wiring without pins, so the abstract session adds them as pins before it
writes the abstract. Without them the chip would see M9 as blocked
everywhere.

Pin order and chains
~~~~~~~~~~~~~~~~~~~~

The pin order lists every signal pin with its edge, its place along that edge,
direction, layer and the centre of its shape in microns from the lower left
corner of the die. North and south run west to east, west and east south to
north. A last table gives the supply shapes of each net and layer.

The chain definitions start from the chains that ``make chains`` traces on
the final netlist. Each chain line gives its ports, its length in flops, its
lockup latches and whether ``scan_out`` shows the data inverted. Every flop
inverts, since the scan flops of the kit have only QN. Below it come the
chain's flops in shift order, numbered from ``scan_in``, each with the clock
port that reaches it and its edge. A lockup latch follows the flop that it
holds for, with the clock level at which it is open, and at the top the
partition chain at the end of a chip chain is given as a range of positions.
The test setup is written at the head of the file:

============== ===================================================================
Signal         Value
============== ===================================================================
``test_mode``  1 for the whole test
``scan_en``    1 to shift, 0 for the capture pulses (launch on capture)
``core_clk``   10 ns in shift, at-speed pulses in capture
``apb_clk``    10 ns in shift, in phase with ``core_clk``
``tap_trst_n`` 0, so the TAP, which is on no chain, stays in Test-Logic-Reset
resets         ``core_rst_n`` and ``apb_rst_n`` 1 in shift, and held steady for a
               whole shift period around each capture pulse, because ``test_mode``
               passes them straight through the reset bypasses
============== ===================================================================

Spare cells
~~~~~~~~~~~

The spare list gives every spare cell of the level, cluster by cluster, with
its cell, the lower left corner of its place in microns, its orientation, the
tie net on its inputs (``spare_N_lo``) and, for a flop, the clock net that
clocks it: the leaf net of the nearest register, or, for a cluster more than
40 um from every register, the last net of the cluster's own feed of
``BUFx4f`` buffers (``clock_spare_N_K_clk``). Specification, Spare cells,
gives the clusters' contents and spacing.

A metal-only change takes the nearest spare cells of the kinds it needs and
leaves every cell where it is. The run record refs_top_eco1 gives one such
change with its scripts. The netlist is edited on the final database:
each input that is used leaves its cluster's tie net, and a net that loses a
pin is drawn again whole. A pin that joins an existing net is a branch of
it. The router would move neighbours and reroute tapped nets whole if it
ran on the database itself, so a scratch session reads the edited DEF, makes
every other net special with its wiring as special wires, routes only the
new nets, the redrawn ones and the branches, and the branches are spliced
onto the held wiring. A spare flop already sits on the clock tree, so only
D, QN, and for a flop that joins a chain, SI and SE need new wires. The
stage writes the list of the spares it uses (``used_spares.txt``), which the
chain and spare checks and the hand-off read. Sign-off's ``frozen`` check
with ``keep = ["base_layers"]`` and the untouched layers then shows that no
cell moved and no mask above the change's changed.

The top's south band has little routing headroom for such a change. Its
global route ends 2,859 tracks over the adjusted capacity in release 1.5
(1,691 in release 1.4, 4,143 in release 1.2, with its tightest area at x =
705 um in the band),
while detailed routing is clean (run records refs_top_band_7 and
refs_top_mends_1). A change whose new wires cross the band there
may need more than the incremental route, and is best judged at its global
route before it is committed.

The spare flops' clocks are not balanced with the design's registers. On
release 1.5's top their arrival spans 628.3 to 864.7 ps at the slow corner
against a register mean of 645.3 ps, the latest at the ends of the longest
feeds (flat timing in signoff_closing_8). A change that puts a spare flop into a path
times it with the clock it has, and where that is too late or too early,
moves its clock pin in the same metal change to a leaf net nearer the
registers it talks to.

TAP instruction map
~~~~~~~~~~~~~~~~~~~

The map is written from the RTL of the TAP, the BIST controller, the
synchronizer and the collar, with the clock periods of the constraints. It
reads the opcodes, the IDCODE, the instruction register's capture value, the
length of each data register from its shift statement, the status fields
from the status concatenation, the SRAM numbers from the collar and the
March elements from the controller's operation table. A form that it does not
know stops it, so the map cannot drift from the RTL unnoticed. From the same
sources it counts the run, 2,599 ``core_clk`` cycles from the start request
reaching the core to done (2 to synchronize, 3 of set-up, 2,560 of March,
32 to drain and 2 to collect), and the whole sequence from Run-Test/Idle.
That is at least 36 ``tap_tck`` cycles plus the run, 3,363 ``core_clk``
cycles, and 3,669 with ``BIST_STATUS`` polled back to back as the testbench
does, which is the figure that the testbench measured on the RTL.

Checks
~~~~~~

``make handoff_bad`` shows that each check of the hand-off fails a faulty
input: constraints that source the sign-off installation's procedures, that name a missing
reference register or that leave out one exception, an abstract with one pin
renamed, and a partition GDS with one shape removed.

Estimates and open items
------------------------

These figures rest on estimates or were not checked, and the table says
what would replace each.

============================================ ============================================ ==========================================
Item                                         Where it counts                              Replaced or closed by
============================================ ============================================ ==========================================
SRAM timing, typical Liberty only, derated   every SRAM path, in the timing of both       characterized SRAM views
by 10%                                       levels and the partition's views
SRAM power, typical Liberty power and at     power (37.8 mW a partition, 317.6 mW in      characterized SRAM power
least the 3 mW and 5 mW estimates            all) and every IR figure
partition power along one column in the      sign-off's IR figure of the top, at the      an analysis with the partition's own grid
top's IR analysis                            partitions' load columns (1.19% and 1.15%,   and current map
                                             against 0.73% and 0.77% with the current
                                             at the pins)
crosstalk                                    not modelled in flat timing (flat timing 1)  a flat timing run with coupling
deck                                         run on the 530 windows that the sign-off     a full-die run
                                             command draws, of 2,646 (signoff_closing_6)
ATPG                                         not run, no pattern count or coverage        an ATPG run on the final netlists
============================================ ============================================ ==========================================
