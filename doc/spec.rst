Specification
=============

Drizzly-REFS keeps the reference pyramid for the hierarchical motion search of
eight encoder cores. Each core sends its reconstructed luma to the partition
beside it (``refs_part``). The partition averages it into an 8-bit quarter
level and an 8-bit sixteenth level, keeps the latest tile row of the sixteenth
level for the core's coarse search, and codes the full and quarter levels
losslessly as residuals against bilinear upsampling of the next coarser level.
A shared top (``refs_top``) merges the eight coded streams onto one 512-bit
AXI4 write port and holds the APB registers, the memory BIST controller and
the TAP.

``refs_part`` is hardened once and placed eight times, as ``u_part0`` to
``u_part7`` from west to east. ``refs_top`` treats the partitions as macros.
The design targets ASAP7 at 1.06 GHz. What is seen at the ports and registers
(formats, coding rules, register map, ordering rules and resets) is fixed in
Interface, and this page does not repeat it. Here we describe how the design
meets that contract, and derive its sizes and margins.

Both levels are routed to GDS at full size. The RTL is frozen at commit
``0c123f4``: from there on an RTL change needs a reason from a report, a
review or a failing test. Measured figures name the run that made them, and
the Measured section at the end collects them. Figures marked *(estimate)*
are still estimates, because they rest on the typical-only SRAM views or on
the SRAM power estimates.


Partition
---------

Data flow
~~~~~~~~~

Blocks of 4 x 4 samples arrive on the tile input in tile order (see Interface,
Samples and levels). ``refs_tin`` writes each block into the tile buffer that
is filling, and ``refs_avg`` forms the block's 2 x 2 quarter samples and its
sixteenth sample on the way in. The tile buffer word then holds all three
levels of the block. ``refs_bank_wr`` collects the sixteenth samples of the
tile and writes the search banks. When a tile buffer is full, ``refs_pred``
codes it block by block while the other buffer fills. ``refs_rice`` turns the
residuals into Rice codes, ``refs_pack`` packs the codes with the header and
the raw sixteenth samples into 64-bit words, and ``refs_cbuf`` queues those
words for the top.

========================= ================================================== ==============================
Unit                      Job                                                Rate
========================= ================================================== ==============================
``refs_tin``              input register, tile and block counters,           up to one block a cycle
                          ``tin_ready``, bottom rows of the filling tile
``refs_avg``              quarter and sixteenth means                        inline with the input
``refs_bank_wr``          search words of 8 x 2 sixteenth samples            one word per 16 blocks
``refs_search``           search port, bank arbitration, read pipeline       one read a cycle, 4 cycles
                                                                             latency
``refs_pred``             tile buffer reader, neighbourhood registers, line  one block per 20/LANES cycles
                          buffers, LANES residuals a cycle
``refs_rice``             zigzag map, Rice parameter, codes and escape       LANES codes a cycle
``refs_pack``             header, raw samples and codes into 64-bit words    one word a cycle
``refs_cbuf``             FIFO of coded words over ``u_code0`` and           one word a cycle each way
                          ``u_code1``
``refs_pbist``            BIST collar in front of the eight SRAMs            one operation a cycle
========================= ================================================== ==============================

A tile buffer word holds one block. Bits 159:0 hold its samples as on
``tin_data``, bits 191:160 its quarter samples (sample ``(r, c)`` at
``160 + 8*(2r + c)``), bits 199:192 its sixteenth sample, and the rest is zero.

Rate and the tile ping-pong
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block gives 20 residuals (16 of the full level and 4 of the quarter level),
and the coder handles LANES of them a cycle. A tile of 64 blocks then takes
``ceil(1280 / LANES)`` cycles to code. LANES is a parameter of ``refs_part``
from 2 to 5, and its default is 2. We synthesized the partition at every
setting and kept the one whose size comes nearest the estimate of 24,000
cells (run record LANES sizing at the first synthesis).

===== ============== =============== ======================= ========================
LANES Cycles a tile  Cycles a block  ``lanes x interval``    Cells after synthesis
===== ============== =============== ======================= ========================
2     640            10.000          20.000                  23,292
3     427            6.672           20.016                  24,998
4     320            5.000           20.000                  26,005
5     256            4.000           20.000                  27,553
===== ============== =============== ======================= ========================

Each lane costs about 1,400 cells on average, most of them in the Rice
coder, the packer's shifter and the residual queue.

The two tile buffers work as a ping-pong pair. ``refs_tin`` fills one at up to
one block a cycle while ``refs_pred`` codes the other. Once the pipeline is
full, the coder sets the input rate. At LANES = 2 a tile takes 640 cycles to
code, a block every 10 cycles. The coder reads the first blocks of the next
full tile before the current tile ends and runs from one tile into the next
with no bubble. It never waits for a next tile to finish the current one,
because at the end of a picture there is none. At LANES = 2 one lost cycle a
tile would still pass the limit (641 / 64 x 2 = 20.03), but at LANES = 4 it
fails (321 / 64 x 4 = 20.06), and we keep the whole range open.

At 1.06 GHz and LANES = 2 a partition takes 106 million blocks, or 1.7
billion samples, a second.

Prediction and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prediction rule and its edge cases are given in Interface, Prediction. A
tile needs the coarse rows above it, the coarse column to its left and one
corner sample. The left column is the right column of the previous tile, which
``refs_pred`` keeps in registers. The rows above come from the line buffers,
``u_lineq`` for the quarter level and ``u_lines`` for the sixteenth level,
each holding two words for each tile column of a picture up to 4096 wide.

To avoid losing a cycle between tiles, the line buffers are used in this
order:

1. While a tile fills, ``refs_tin`` keeps its bottom quarter row (16 samples)
   and bottom sixteenth row (8 samples) in registers and hands them over with
   the tile.
2. When the coding of the tile starts, ``refs_pred`` writes those rows into
   the line buffers at the tile's column in its first cycles.
3. During the coding of the tile it reads the rows above the next tile into a
   second register set, which becomes the current set at the tile change.
4. The last sample of each row above the current tile is kept as the corner
   sample ``C(-1, -1)`` of the next tile.

The next tile is the next column of the same tile row, or column 0 of the
next tile row after the last column. In a picture one tile wide the next tile
is in the same column, and its rows above are the ones written in step 2 of
the current tile, so the read in step 3 must come after that write. Reading
the rows at the start of each tile instead would cost one to four cycles a
tile and return stale rows in one-tile-wide pictures.

Means
~~~~~

The quarter mean saturates at 255 (see Interface, Samples and levels). Four
white samples sum to 4092 and round to 256, which would wrap to 0 in 8 bits
and show black in the search banks. The sixteenth mean needs no clamp.

Rice coder
~~~~~~~~~~

The code and the parameter rule are given in Interface, Rice coding. The
parameter update is a loop of one cycle, since each group's ``k`` depends on
the previous group's ``k`` and sum. We keep the loop short by comparing the
group's mapped sum ``S`` with both thresholds for all eleven values of ``k``
one stage earlier. The loop itself is then the ``k`` register and a select of
the up and down bits by ``k``. The comparisons must stay outside the loop. A
longer loop would either miss the clock or need a second cycle per group,
which halves the rate.

Records and the coded-residual FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``refs_pack`` writes one record for each tile in the format of Interface, Tile
record. A block codes to at most 8 + 20 x 23 = 468 bits, so the 64 blocks of a
tile fill at most 468 words, and the record with its header at most 469.
``refs_cbuf`` keeps words in two 256 x 64 SRAMs as one 512-word FIFO, even
words in ``u_code0`` and odd words in ``u_code1``, and can hold a whole
worst-case tile.

Both the write side and the read side alternate between the two SRAMs. When
the FIFO holds an even number of words and both sides stream, they meet on the
same SRAM in each cycle. The write then goes first and the read waits one
cycle. That wait makes the count odd, after which the two sides stay on
different SRAMs until the next stall changes the phase. An output queue of at
least two words behind the read keeps ``cs_valid`` steady through the lost
cycle.

Search banks
~~~~~~~~~~~~

``u_bank0`` and ``u_bank1`` hold the latest tile row of the sixteenth level
for the core's coarse search, with the word layout of Interface, Search banks.
A word covers two sixteenth rows of a tile column, and bit 0 of the search
address picks the bank. Row pairs 0 and 2 therefore go to ``u_bank0`` and row
pairs 1 and 3 to ``u_bank1``.

A read takes its bank first. ``refs_bank_wr`` holds one completed word and
writes it in the first cycle in which no read takes that bank. The word passes
a 3-cycle pipeline after the block that completes it is accepted, so it is
ready at edge ``a + 3`` when that block is accepted at edge ``a``. A word that
has waited 8 cycles drops ``srch_req_ready`` for one cycle and is written by
``a + 12``. The limit of 8 comes from the input rate. A word completes every
16 blocks. While a tile buffer is free, blocks can arrive at one a cycle, so
the next word can be ready at ``a + 19``, 7 cycles after the last one is
written. A limit of 32 would let a word wait past the next one. Under a read
every cycle on one bank the forced write costs the search at most one cycle
in 16. The exact rule, and what a read returns, is in Interface, Ordering
rules.

Because reads always win except in a forced cycle, an accepted read returns
after exactly 4 cycles, inside the 6 cycles that the cores allow.

Memories
~~~~~~~~

All eight SRAMs are single-port ASAP7 fakeram macros behind wrappers. The
order of the table gives the SRAM numbers used by BIST (0 to 7).

=========================== ===================== ========== ============== =================================================
Instance                    Macro                 Words x    Size (um)      Holds
                                                  bits
=========================== ===================== ========== ============== =================================================
``u_tile0``, ``u_tile1``    ``fakeram7_64x256``   64 x 256   33.25 x 46.80  one tile, one block a word
``u_code0``, ``u_code1``    ``fakeram_256x64``    256 x 64   16.72 x 42.00  coded words, even and odd, one 512-word FIFO
``u_lineq``                 ``fakeram_256x64``    256 x 64   16.72 x 42.00  quarter row above, 2,048 samples, 2 words a
                                                                            tile column
``u_lines``                 ``fakeram7_256x32``   256 x 32   8.36 x 42.00   sixteenth row above, 1,024 samples, 2 words a
                                                                            tile column
``u_bank0``, ``u_bank1``    ``fakeram_256x128``   256 x 128  16.72 x 84.00  latest tile row of the sixteenth level, 128
                                                                            columns by 4 row pairs
=========================== ===================== ========== ============== =================================================

The macros cover 2 x 1,556.1 + 3 x 702.2 + 351.1 + 2 x 1,404.5 = 8,379 um2 a
partition. Their Liberty views are typical only (read data about 218 ps after
the clock, about 50 ps of hold on each input). Timing derates them by 10%, and
figures that rest on them are estimates. The kit ships no simulation model for
``fakeram7_64x256``, and the project models all four macros itself.


Top
---

=============== ====================== ==================================================================
Unit            Placed                 Job
=============== ====================== ==================================================================
``refs_relay``  band, under each       register stages for the stream link and the BIST bus, and one
                partition              stage of the width broadcast
``refs_merge``  middle of the band     one 512-bit beat register a partition, round-robin, AXI4
                                       single-beat writes through a two-entry output stage, ring
                                       offsets
``refs_apb``    band, under            APB registers, their crossings to the core clock, and the
                ``u_part1`` and        configuration and offset buses along the band
                ``u_part2``, values
                applied beside the
                merge
``refs_bist``   band, beside the merge March C- over all 64 SRAMs, first failure kept
``refs_tap``    band, beside the merge IEEE 1149.1 controller, instruction map in Interface, BIST and TAP
=============== ====================== ==================================================================

Stream merge
~~~~~~~~~~~~

Each partition sends one 64-bit word a cycle over its link into a beat
register in ``refs_merge``. A full beat, or one closed by a ``cs_last`` word,
goes out as an AXI4 write of one beat (AWLEN 0), and the partitions take turns
round-robin over the beats that are ready. The channel rules are in Interface,
AXI write channel.

Single-beat writes are what keep the port fast. AXI4 does not interleave write
data. A burst of eight beats would therefore hold the W channel while the
partition's link refilled its beat register at 64 bits a cycle. With single
beats a beat register fills in 8 cycles and is emptied in one, so a partition
can send up to 512 / 9 = 57 bits a cycle and all eight together 455 bits a
cycle. The port takes 512 bits a cycle when the fabric is always ready. To
reach that, the merge must be able to issue a new beat in the cycle right
after both handshakes of the last one.

The AXI readies go only into a two-entry output stage beside the south pins.
Its first entry is the AXI output registers, and the second (the skid entry)
takes a beat that is loaded while the first still waits for a handshake. The
grant loads its beat whenever the skid entry is empty, and that flag is a
register, so the grant, the beat registers and the ring offsets never wait on
a ready in the same cycle. A ready reaches only the valids, the skid flag and
the load of the output registers. The data registers take that load as a
select in front of each flop, not through a clock gate, because a gate sits
early in the clock tree and would need the load a gate setup before its own
clock, which left the readies too little of the cycle. When the fabric is always ready, every beat goes straight into the
output registers, one a cycle, and the skid entry stays empty. When the
fabric stalls, one more beat is loaded into the skid entry, and it is offered
in the cycle after both handshakes of the beat ahead of it. A beat in either
entry has been issued and counts as used in the room rule.

The link rate sets how long a block's codes can be before the stream pushes
back. At LANES = 2 a block comes every 10 cycles and may use 10 x 57 = 570
bits. A block whose 20 residuals all escape takes 8 + 20 x 23 = 468 bits, so
at the default the link never slows the input. All eight partitions at that
worst case need about 8 x 469 / 10 = 375 bits a cycle, under the 455 that the
links carry and the 512 that the port takes. Smooth content codes to a few
bits a residual *(estimate)*. The margin shrinks with more lanes. At LANES = 4
a block may use only 5 x 57 = 285 bits, about 14 bits a residual, and noisy
content then slows the input through ``cs_ready`` and ``tin_ready``.

Rings
~~~~~

Each partition writes its stream into a separate ring in memory. The rules for
the issued and committed offsets and for room are given in Interface, Rings.
In short, equal pointers mean empty, the ring holds at most its size less 64
bytes, and a beat that is issued but not yet answered counts as used. A
partition whose ring has no room is not granted, and its stream backs up to
``tin_ready``.

``refs_apb`` stands in the band west of the merge (Floorplan), and only two
narrow buses on the core clock run from it to the merge. Each partition's
values (restart epoch and flag, enable, width, base, size and read pointer,
79 bits)
cross to the core clock through a request and acknowledge handshake of their
own. The core side reads a partition's holding register in that partition's
slot of a turn of eight cycles and sends it, with a 3-bit index, over the
configuration bus. Two register stages take it to the merge. There the values
are applied at once, unless the merge has already granted that partition its
next beat. In that case they are parked in one register until the beat is
offered on the AXI port, and the partition is kept out of the grant until
they are applied. The merge holds only one grant at a time, so one parked
value is enough. While a partition's values are on their way in, the merge
grants nothing if that partition's turn has come, so the round-robin never
passes over it. The width does not wait: it leaves the merge side as soon as
it arrives, as a broadcast with the index from relay to relay towards both
ends, and each relay keeps its own partition's width through a core reset.

The restart flag is set by a disable and by an APB reset, and kept until the
values leave the APB side. A parked value that a newer one replaces hands on
its flag, and its clear enable as a flag, so a disable that is merged with a
later enable is never lost. A flag, a clear enable or an APB reset makes the
merge count the partition as restarting from the cycle the value arrives,
parked or not. It is kept out of the grant until its granted beat has been
loaded and every loaded beat answered, then its offsets return to 0, and it
waits one more cycle while room and the next address follow them. While it
restarts it reports a committed offset of 0.

After a core reset all eight handshakes resend at once, so they cross in
parallel and only the bus puts them in turn, eight core cycles for all. A
single handshake shared by the partitions would need eight round trips of
about 18 ns, which is longer than the crossing bound in Interface, APB
registers.

The committed offsets come back the same way in reverse. The offset bus
passes one partition a cycle from the merge to the west end, with a flag for
an offset that changed since that partition's last slot and a flag for a
response that was not OKAY. At the west end each partition's own handshake
takes the offset of its slot to the APB clock when it has changed, and any
handshake carries a response error that is still to be reported to
``STATUS``.

Each restart that leaves the APB side opens a new epoch, a 3-bit count that
travels with the values. Beside the merge the epoch of the last value received
goes back with every offset, and the arrival of a value counts as a change, so
the new epoch comes back even while no beat is answered. ``WR_PTR_N`` reads 0
from a disable until an offset with the epoch of its restart has come back.
This keeps the answers of the old ring, which may still be on their way, out
of ``WR_PTR_N`` (Interface, Rings). The offsets of one partition come back in
order, so the epochs still on their way lie between the last one heard and the
current one. A restart waits while that span would wrap onto its own epoch,
which never happens at the functional clocks. An epoch comes back within about
80 ns of its restart's send: some 33 core cycles along the two buses, then at
most one earlier offset's handshake and its own, of five APB cycles each.
Seven further restarts of one partition need seven pairs of enable and disable
writes, which take at least 120 ns even when each send waits for the one
before. After a core reset the offsets that the core side sends for a
partition are marked invalid until one of its values has arrived again, so no
older epoch is left on the way, and an APB reset returns both sides to epoch
0.

BIST and TAP
~~~~~~~~~~~~

``refs_bist`` runs March C- on all 64 SRAMs in parallel. It broadcasts one
operation a cycle over the band to the collars of all partitions, and each
collar compares its read data and keeps its first failure. The controller then
collects the results through the relays. The operation set, the status word
and the instruction map are in Interface, BIST and TAP.

The TAP controller, the instruction register, IDCODE and BYPASS follow IEEE
1149.1. There is no boundary-scan register, so SAMPLE/PRELOAD and EXTEST
select BYPASS, and TDO is driven to 0 outside Shift-IR and Shift-DR. The TAP
is cleared directly by ``tap_trst_n`` and not through a synchronizer, so its
first ``tap_tck`` edge after release is obeyed. BIST start crosses to the
core clock through a synchronizer, and the status returns as a held value
qualified by a synchronized done.

The start request is a level that the TAP raises at the falling edge of
``tap_tck`` in Update-DR and holds until the core side has acknowledged it.
The controller starts a run only at the rising edge of the synchronized
request while it is idle. After a core reset it first takes the request as
it stands as acknowledged, so a start still held from before the reset does
not start a run. A start that arrives during a run
is dropped. This holds even when ``tap_tck`` stops low after the Update-DR and
the request is still up when the run ends. The run then finishes as usual and
done stays set, so the status read afterwards is that of the run. The
testbench (``+test=tap_bist``) stops ``tap_tck`` for 3,000 core cycles right
after such a start and expects status ``0x0001``.


Throughput and workload
-----------------------

The sustained workload of the testbench (``+test=workload``) runs all eight
partitions with the input always valid, a search read every cycle and an AXI
slave with no delays. Its pictures are smooth gradients with mild noise. At
LANES = 2 the content cannot lengthen the block interval, because even the
longest block fits the link (see Stream merge). It would matter at LANES = 4
and above.

The bench prints ``FIGURE lanes N`` and ``FIGURE block_interval_cycles X``,
where X is the largest over the partitions of the mean cycles between accepted
blocks in the sustained state. Their product must not exceed 20. The sign-off
limit stands at 20.05. That allows the rounding of 1280 / 3 over a tile at
LANES = 3 (20.016) and still fails a single lost cycle a tile at LANES = 4
(20.063).

The sustained state needs both tile buffers in use. The first two tiles of
the run go into empty buffers at up to one block a cycle, and the third is the
first that has to wait for a buffer freed by the coder. X is therefore taken
from the end of the third tile to the end of the last. For example, at
LANES = 2 the first tile ended at cycle 598 of the run, the second 64 cycles
later, the third 595 cycles after that, and every later tile 640 cycles after
the one before it.

The workload (``+test=workload``) runs 24 tiles on each partition, three
pictures of 4 x 2 tiles, and measured X = 10.000 cycles at LANES = 2. The
coder takes exactly 20 / LANES cycles a block, so the figure is 2 x 10.000 =
20.00 and meets the requirement with no cycle to spare. The bench also prints
the mean over windows one tile shorter at either end, so that a window that
has not settled shows up. All eight partitions gave the same figures:

=================== ==============
Window (tile ends)  Cycles a block
=================== ==============
3 to 24 (figure)    10.000
4 to 24             10.000
3 to 23             10.000
2 to 24             9.968
2 to 23             9.967
=================== ==============

A window that starts at the second tile takes in the short step to the third
and reads low. Earlier runs reported that window and a window from the first
tile (9.578), which do not give the sustained rate.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

============= ============ ============== =========================================
Clock         Period (ns)  Shift (ns)     Domain
============= ============ ============== =========================================
``core_clk``  0.943        10.0           partitions, relays, merge, BIST
                                          controller, core side of the crossings,
                                          configuration and offset buses
``apb_clk``   5.0          10.0           APB registers
``tap_tck``   20.0         20.0           TAP
============= ============ ============== =========================================

The three clocks are asynchronous to each other. Uncertainty is 28 ps for
setup and 8 ps for hold on all three clocks. Single bits cross through
two-flop synchronizers behind a wrapper, and multi-bit values through
handshakes built on them. After its own reset the receiving side of a
handshake takes the request as it stands as acknowledged, so a value that it
took before the reset is not taken again. The crossings hold for any ratio
of the three clocks, with each clock at its rated frequency or slower. The
bounds given in ns are at the rated clocks, and ``tap_tck`` may stop low.

Resets
~~~~~~

Each clock domain has a separate active-low reset, and the outcome of each
reset alone is given in Interface, Resets. The mechanism behind it is as
follows.

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a synchronizer, one in each partition and one for each domain at the
top. Registers behind them use a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Every ready output (``tin_ready``,
``srch_req_ready``, ``cs_ready``, ``apb_pready``, ``axi_bready``) is its
register ANDed with the synchronized reset. A registered ready alone would
still accept a transfer in the cycle the reset is asserted, and the sender
would wait for a response that never comes.

Each domain sees the other's reset as a level through a reset synchronizer
clocked in its own domain, and then through a two-flop synchronizer, so that
every effect of the other reset's asynchronous assertion happens at one edge.

``core_rst_n`` is also the AXI reset at both ends. The APB side sees a core
reset, clears ``RD_PTR`` and ``WR_PTR``, sets ``STATUS`` bit 0 and sends the
configuration of all partitions again once the reset has ended. An
``apb_rst_n`` alone clears the APB registers. The core side disables every
partition that is not held by a grant and clears the relays' widths as soon
as it sees the reset, and the cleared values follow as an ordinary
configuration update. A partition that is still held when the reset ends is
disabled once its beat is loaded, unless one of its values has arrived by
then. The merge grants the partitions no new beats, lets
their issued beats complete, returns their offsets to 0 and holds their
streams. No write can then reach a ring
that was not configured after the reset. The TAP flops are cleared by
``tap_trst_n`` directly, and a BIST run in progress carries on.

Modes
~~~~~

=========== ============= =============== ================================== =================================
Mode        ``test_mode`` ``scan_en``     Clocks                             Timed
=========== ============= =============== ================================== =================================
``func``    0             0               as above                           functional paths
``shift``   1             free            ``core_clk`` and ``apb_clk`` at    scan shift, scan enable
                                          10 ns, ``tap_tck`` at 20 ns
``capture`` 1             0               as in ``func``                     launch-on-capture at speed
``bist``    0             0               as in ``func``                     collar paths with ``bist_mode``
=========== ============= =============== ================================== =================================

Capture is launch-on-capture, so scan enable needs no timing at speed. With
``test_mode`` high the clock gates are enabled by ``scan_en`` and the reset
synchronizers are bypassed by the raw reset.


Ports and budgets
-----------------

Top budgets
~~~~~~~~~~~

===================== ============ =========================================== ==============
Interface             Edge         Ports                                       Budget
===================== ============ =========================================== ==============
tile input, search    north        ``tinN_*``, ``srchN_*`` over partition N    380 ps
core clock and reset  north middle ``core_clk``, ``core_rst_n``                \-
AXI4 write            south middle ``axi_*``                                   470 ps
APB                   west         ``apb_*``                                   2.25 ns
TAP                   west         ``tap_*``                                   half of 20 ns
scan                  west         ``scan_in``, ``scan_out``, ``scan_en``,     half of 10 ns
                                   ``test_mode``
===================== ============ =========================================== ==============

A budget is the part of the period used outside the block, for inputs and
outputs alike. Outputs come from registers and inputs go straight into
registers. ``tap_tdo`` is launched by a register on the falling edge of
``tap_tck``, and its output budget is counted from that falling edge. Counted
from the rising edge, as for the other TAP ports, the falling-edge launch half
a period later would leave the path no time at all.

The budget reference
~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. ``core_clk`` comes from the cores, and the neighbouring
core's registers are clocked from the same tree, so the insertion delay of
our tree appears on both sides of a port path and cancels. Only the spread of
our port registers around their mean is left, and the sign-off clock check
bounds it at each level. Hold on the north inputs is timed against the same
reference.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition budgets follow from the top's. Each north port is buffered once
in the north strip, right above the partition pin. On the first top placement
at the slow corner with the 5% derates, a top input port reached the partition
pin in 35 ps, and a partition output pin drove the top's output buffer and the
5 fF port load in 49 ps. We count 40 ps and 60 ps. A south-edge signal goes to
or comes from a relay register in the band right under the pin, so the period
is split evenly between the two sides.

================================================== =============== =============
Partition ports                                    Outside (max)   Left inside
================================================== =============== =============
``tin_*``, ``srch_*`` inputs                       420 ps          495 ps
``tin_ready``, ``srch_req_ready``, ``srch_rsp_*``  440 ps          475 ps
``cs_*``, ``cfg_*``, ``bist_*``                    471.5 ps        443.5 ps
``scan_*``, ``test_mode``                          half of 10 ns   \-
================================================== =============== =============

The inside figures take off the 28 ps of setup uncertainty. The minimum stays
0, which ignores the buffer delay and is pessimistic for hold. The 35 ps and
49 ps came from a placement with a stand-in abstract of the partition. On the
routed top with the partition's own views the split holds: the tightest
north path, ``tin4_valid`` into ``u_part4``, kept 19.9 ps at the top's
sign-off and 6.4 ps in flat timing of the whole chip in release 1.0
(signoff_closing_1 and its flat timing 7), 4.8 ps in flat timing in release
1.1 (signoff_closing_3), where three hold buffers on the input take 82.8 ps
of it (run record release_1_1_records). In release 1.4 the tightest north
path in flat timing is ``tin6_valid`` into ``u_part6``, with 25.4 ps
(signoff_closing_6).


Floorplan
---------

Partition
~~~~~~~~~

The partition area is set from its contents at 53% utilization, counting
standard cells, well taps and macros over the core on the final layout. The
floorplan measures the synthesized cells with every flop counted as the scan
flop it becomes, and sizes the core from that. The outline was set this way
at commit ``1b10f12`` and is now fixed, so that the top's floorplan and bump
list stay put as the RTL changes.

=========================================================== ============
Item                                                        Area (um2)
=========================================================== ============
cells after synthesis, 23,321, flops as scan flops          3,800
growth by clock tree, timing and hold repair, 16%           608
well taps                                                   150
macros                                                      8,379
total                                                       12,937
core at 53%, 12,937 / 0.53                                  24,410
core 168.48 x 144.99 (whole sites and rows)                 24,428
=========================================================== ============

With a 1.08 um margin on each side the partition is 170.64 x 147.15 um. The
core is 2.5 um wider than the first plan of 166 x 145 um. Placed at commit
``1b10f12``, cells, taps and macros fill 12,409 um2, or 50.8%. The routed
partition of the closing run (signoff_closing_1, built as refs_part route 3)
has 4,171 um2 of cells, 106 um2 of taps and the macros, which fill 51.8% of
the core. The cells grew by 10% over the 3,800 um2 of synthesis with scan
flops, less than the 16% we allowed.

Every macro stands at a partition edge with its pin edge toward the logic,
and a channel of at least 10 um in front of its pins. The fakeram pins are on
the left edge in R0 and on the right edge when mirrored (MY). Macros are R0 or
MY only, with a 2 um halo. x is measured from the west edge.

=============================== ======================================= ====================================
Macros                          Place                                   Pins face
=============================== ======================================= ====================================
``u_bank0`` MY, ``u_bank1`` R0  west and east edges, north              the channels beside the tile buffers
``u_tile0`` MY, ``u_tile1`` R0  north edge, 11 um in from the banks     the input and search logic at the
                                (x = 28.8 and x = 108.5)                north middle
``u_lineq`` MY, ``u_lines`` R0  west and east edges, south, under the   the coder
                                banks
``u_code0`` MY, ``u_code1`` R0  south edge, 11 um in from the line      the stream logic at the south middle
                                buffers (x = 28.8 and x = 133.4)
=============================== ======================================= ====================================

Down each side, a bank (84 um) and a line buffer (42 um) take 126 um of the
145 um height. The two tile buffers leave 46.5 um between them at the north
middle for ``refs_tin``, ``refs_bank_wr`` and ``refs_search``, right under the
north pins. The stream FIFO buffers leave 88 um at the south middle for
``refs_cbuf`` and the stream output, over the south pins. The coder fills the
56 um high middle between the tile buffers and the FIFO buffers. The partition
routes on M1 to M6.

The north edge carries 304 pins (164 of the tile input, 140 of the search
port). They are placed over the 46.5 um between the tile buffers, about 0.15 um
apart, which the vertical layers M3 and M5 can take. The south edge carries
the stream link, the configuration, the BIST bus, scan, the clock at its
middle and the reset.

Top
~~~

The strip between the core row and the memory fabric is about 8:1. The top's
die is 1,466.8 x 179.28 um, set by the floorplan from the partition's
abstract. The first plan of 1,428 x 177 um assumed partitions 166 um wide.

================ =================== ==========================================================
Region           Size (um)           Contents
================ =================== ==========================================================
west end         40.2 x 179.3        APB, TAP and scan pins, start of the top scan path, a
                                     column of spare cells
partitions       8 x (170.64 x       ``u_part0`` to ``u_part7`` in one row, 8.2 um channels
                 147.15)
south band       1,466.8 x 25.1      a relay under each partition, ``refs_merge`` and the
                                     applied configuration at the middle, AXI pins at the
                                     middle
north strip      1,466.8 x 5         one buffer for each north port, right above its partition
                                     pin, with a 2 um margin above
================ =================== ==========================================================

The plan put ``refs_apb``, ``refs_tap`` and ``refs_bist`` in the west end as
well. The placer puts them elsewhere, and timing needs it there (run record
refs_top_band_7). The registers of ``refs_apb`` stand at x = 338 to 557 um,
under ``u_part1`` and ``u_part2``, and only its read data path reaches back to
the APB pins. ``refs_bist`` and ``refs_tap`` stand at x = 616 to 696 um, beside
the merge, because the BIST command reaches the command stages of all eight
relays in one cycle. Held in the west end by a region, they missed setup by
397 ps at placement.

Partition origins sit on a 0.432 um grid, a common multiple of the site and
of the M5 and M7 track pitches, so that the partition pins line up with the
top's tracks. Across, the west end (40.18 um), seven partition pitches of
178.85 um, the last partition (170.64 um) and 4 um at the east end add up to
1,466.75 um, rounded up to whole sites. Up the strip, the band (25.11 um, whole
rows), a partition (147.15 um), the north strip (5 um) and the margin (2 um)
add up to 179.26 um, rounded up to whole rows.

Channels hold wires only, because their rows are too short for well taps. The
top routes east and west only in the band and the north strip, on M2, M4 and
M6, and crosses the partitions on M7 alone.

The band is sized by its busiest cut, just west of the middle, where these
wires run side by side:

================================================================ =======
Wires                                                            Count
================================================================ =======
stream links of ``u_part0`` to ``u_part3`` (67 each)             268
BIST command broadcast                                           12
BIST results of ``u_part4`` to ``u_part7`` (12 each)             48
width broadcast (valid, index, width)                            12
configuration bus (valid, index, 75 bits of values)              79
offset bus (valid, index, changed, error, 26-bit offset)         32
scan (16 chain inputs, 16 chain outputs, ``scan_en``)            33
total                                                            484
================================================================ =======

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 tracks a micron, or 21.9 at
60% use. The 484 wires need 22.1 um of the 25 um band *(estimate)*.

The routed release counts more than this table. On the clock-tree
database of the release layout, 715 nets cross the band at x = 730 um and
851 at x = 836 um, under the south pins of ``u_part4``, which is the
busiest cut of the band (run record refs_top_band_7). A net counts once
there, on whatever layer, and the nets of buffers that repair added count
with the net that feeds them.

========================================== =========== ===========
Nets                                       x = 730 um  x = 836 um
========================================== =========== ===========
stream links, relays and beat fill         415         405
clock tree and gated clocks                116         157
merge output stage                         48          138
beat registers                             37          52
merge gather (AND-OR mux)                  6           9
scan                                       36          30
BIST bus and results                       24          24
merge control                              18          18
width broadcast                            12          12
resets                                     3           6
total                                      715         851
========================================== =========== ===========

The table above leaves out the merge, and the merge is what fills the
middle of the band. The placer builds it as 64 slices, one for each bit of
the stream word, each holding that bit of every beat register, its mux and
its output registers. The gather therefore stays inside a slice, while
every partition's link and every word's gated clock reach all 64 slices.
M4 and M6 give 687 tracks a cut after the router's 25% reserve, so the
rest goes to M2 beside the cells' pin access, and the global route ends
about 1,400 tracks over its adjusted capacity while detailed routing
closes with no violation.

The north strip carries at most 18 nets at any cut, all between a north
port, its buffer and the partition pin, and none at the first cut east of
the west end. There the band carries 148 nets, 66 of them scan. The BIST
bus crosses that cut on 1 net, because ``u_bist`` and ``u_tap`` were placed
at x = 616 to 696 um beside the merge rather than in the west end.

The ring values of eight partitions (enable, width, base, size and read
pointer) and the eight write pointers coming back are 776 wires if each has
its own. Wherever ``refs_apb`` stands, some cut would then hold them beside
the links, the BIST bus and scan, about 1,170 wires or 53 um of band. They
therefore travel over the two buses described in Rings, one partition a cycle,
which leaves 118 wires with the restart epochs. With the buses the APB unit can sit at the west end
with the APB pins, so that the APB bus, the ``apb_clk`` tree and the APB reset
synchronizer stay local to them and only core-clock buses cross the band
(Design review, rows A1.1 to A1.3). The placer did not keep it there, as the region table
above says, and sign-off times the APB bus and its reset from the pins as
placed.

The first top placement on the partition's placed views ended global
placement with an overflow of 0.099. A trial global route outside the flow
ended with no overflow, its tightest spot at 117% in the band under the middle
partitions (run record Top placement). That placement had ``refs_apb`` beside
the merge and predates the two buses. With the buses the top routed on M2 to
M7 with no router violation in every run from refs_top_route_1 on, and the
global route's tightest spot in route 1 was 103%, in the band at (502.7,
20.5) um.


Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a logic fix after tape-out
can be made by metal alone. Placement puts them in at its end, after the
scan stitch in the partition and after the scan slices are cut at the top, so
no chain takes their flops. The design's cells are held in place while the
spares are legalized into free sites next to their grid points, so the
design's placement is the same as without them. Every spare is named ``spare_N_KIND`` (``spare_3_nand2``), and
the scan scripts and chain checks skip that prefix and count the spares on a
line of their own. A cluster holds these cells, 8.05 um of row or 2.17 um2:

================ ============================ ===== ============
Kind             Cell                         Count Area (um2)
================ ============================ ===== ============
inverters        ``INVx2``, ``INVx4``         1, 1  0.146
buffers          ``BUFx2``, ``BUFx4``         1, 1  0.175
NAND2, NOR2      ``NAND2x1``, ``NOR2x1``      1, 1  0.175
AOI22, OAI22     ``AOI22x1``, ``OAI22x1``     1, 1  0.292
XOR2             ``XOR2x1``                   1     0.175
2:1 mux          ``AO22x1``                   1     0.131
flop             ``SDFHx1``                   2     0.729
clock gate       ``ICGx1``                    1     0.262
ties             ``TIELOx1``, ``TIEHIx1``     1, 1  0.087
================ ============================ ===== ============

All are RVT cells (``_ASAP7_75t_R``), none of them an ``xp`` or ``x1p`` size
that the flow bars. The kit has no 2:1 mux outside those sizes, so ``AO22x1``
stands in for it, with the select and its inverse from a spare inverter.
The TIELO drives every input of its cluster on the net ``spare_N_lo``. The
TIEHI is left open for a change that needs a constant 1. Every cell but the
flops is ``dont_touch``, so that repair neither sizes nor removes it.

The flop is ``SDFHx1``, the type of 5,696 of the partition's 5,967 scan
flops. Like every flop on a chain it has only QN, so a spare taken into the
logic can also be linked into its chain by metal, between two neighbours,
without changing the chain's inversions. Its D, SI and SE inputs are tied
low. Its clock pin is connected, because the flow's check of the constraints
(``check_setup -no_clock``) and sign-off's ``constrained`` check fail an
unclocked register, and a tied clock pin makes one. The flops wait on the
clock port's net through placement. The clock stage takes them off before
the tree is built and then hangs each one on the leaf net of the nearest
register that a clock buffer drives, so a spare in use runs on the free clock
and needs no new clock wire. In the top's west end that register belongs to
the APB unit, and 23 of the top's 90 spare flops run on ``apb_clk``. Where
that register lies more than 40 um from the cluster, a branch on its leaf
would be too long: at the top's west end and east band, branches of up to
179 um gave 168 ps of clock slew at the spare flops against the 60 ps
limit (``ab985f4``). Such a cluster takes a feed of its own instead, a chain
of ``BUFx4f`` from beside that register to the cluster with one buffer every
40 um at most (``clock_spare_N_K``), so that the leaf gains a short stub and
one buffer input. On the layouts of ``4441ec5`` 16 of the top's clusters
take 74 buffers and 2 of the partition's 6 (the same on ``18c805c``). The spare flops have no timing
path, so their clock arrival is not balanced: flat timing reports it apart
from the core skew, from 627.5 to 893.2 ps at the slow corner on the
layouts of ``18c805c``, against a register mean of 640.7 ps, the latest at
the east end of the band. A change
that takes a far spare flop into the logic times it where it is, or moves
its clock pin to a nearer leaf in the same metal change (Integration notes,
Spare cells). As sinks of the tree the spare flops had moved the
partition's insertion delay from 647.4 to 660.8 ps, and the top then needed
12,705 hold buffers (11.9% of its cell area, over the 10% limit). The spare clock gate has its clock pin tied low with its enables, so
it has neither a clock nor a timing check, and it stays ``dont_touch``.

A cluster serves the rows within 40 um of it, measured as Manhattan distance
from the cluster's middle. A grid of pitch *p* by *q* leaves no point further
than *p*/2 + *q*/2 from a grid point. The partition's grid is 42 x 36 um
(39 um), which puts 16 points on its 168.48 x 144.99 um core. A point over
a macro is dropped, and one within a quarter pitch of free rows moves onto
them. Wherever a row point is then still more than 36 um from every cluster,
placement adds a cluster at the furthest such point, which leaves 4 um for the
cluster's own spread and legalization. At the top the band is 25.11 um high,
so one line of clusters along its middle at a pitch of 38 um stays within
19 + 12.6 = 31.6 um, and the 40.18 um wide west end takes a column of the
same grid, 25 um apart, within 21.2 + 12.5 = 33.7 um. The band needs 39
clusters over its 1,466.8 um and the west end 6 above them.

========= ======== =========== ========== ================= ===== ========================
Level     Clusters Spare cells Area (um2) Final cells (um2) Share Furthest row point (um)
========= ======== =========== ========== ================= ===== ========================
partition 25       375         54.3       4,230.1           1.28% 36.2
top       45       675         97.8       8,293.3           1.18% 31.6 band, 32.7 west end
========= ======== =========== ========== ================= ===== ========================

The figures are from the final layouts of commit ``18c805c`` (refs_part eco
and refs_top holdfix, ``make chip_targets``) and the placed layouts
(``make check_floorplan``). Repair
adds cells after placement while the spares keep their size, so both levels
were given more than 1% at placement to stay above the 1% that is required
on the final netlists. The spares add 0.2 points to the partition's
utilization, which ends at 52.1%.

The north strip has no spares. Its rows hold only the north port buffers, and
its furthest point is 185 um from a cluster in the band. Covering it would
take a cluster every 75 um, 20 in all (43 um2).


Clock tree
----------

``core_clk`` enters at the middle of the north edge and runs down the channel
between ``u_part3`` and ``u_part4`` on M7 to the band. There a balanced binary
trunk (center, quarter points, eighth points) reaches the eight partition
clock pins, each at the middle of its partition's south edge, over equal
lengths. With a partition pitch of 178.85 um the branches are 358, 179 and
89 um long, so each partition pin sits about 155 + 626 = 780 um of trunk from
the clock port *(estimate)*.

Identical partitions have equal insertion delays. The top's registers hang off
the trunk at a depth matched to that insertion delay, which keeps the relays
and the merge in step with the partition registers they talk to. Core skew
across the hierarchy must stay within 100 ps. The plan spends at most 40 ps
of it inside a partition, 20 ps between the eight trunk ends, and 40 ps on
matching the top's registers.

The routed trees come out as follows. A ``BUFx12f`` at the partition's
clock pin drives the root of its tree, so that the pin sees one cell input
and the partition's timing views show the top's clock buffers as flat timing
does (run record refs_part route 3). The partition's tree then has 177.3 ps
of insertion delay and 15.7 ps of skew at the slow corner on its own. At the
top a ``BUFx12f`` stands every 89 um along the trunk, so every partition
clock pin is reached through nine equal stages, and a region buffer beside
each partition leaf drives the top's registers of that stretch, with a
centre region for the merge, the APB unit and the core port reset
synchronizer, which must be clocked with the merge's port registers
(refs_top_route_1, signoff_closing_8). Flat timing
of the whole chip on the final layouts of the closing run (flat timing 7,
signoff_closing_1) gives these arrivals from the ``core_clk`` pin:

=========================== ============================ ============================
Clock pins                  Slow corner (ps)             Fast corner (ps)
=========================== ============================ ============================
all 57,808 of both levels   582.9 to 647.5, skew 64.6    358.1 to 416.8, skew 58.7
top registers               582.9 to 645.2, skew 62.3    358.1 to 405.1, skew 46.9
partition registers         594.2 to 647.5, skew 53.3    372.1 to 416.8, skew 44.7
one partition copy          skew 21.2                    skew 20.0
partition copies, earliest  594.2 (``u_part7``) to       372.1 (``u_part7``) to
pin                         626.3 (``u_part3``)          396.8 (``u_part3``)
=========================== ============================ ============================

Inside a partition the tree stays well within its 40 ps. The partition
copies start 32.1 ps apart at the slow corner, more than the 20 ps we aimed
at. The middle copies (``u_part2`` and ``u_part3``) are clocked latest and
the end copies earliest. The top's registers fall inside the partitions' span
except for 11.3 ps on the early side (582.9 against 594.2 ps, a register of
the APB unit's crossings). The total of 64.6 ps stays inside the 100 ps
limit.

With spare cells (release 1.2) the clock stage's balance on estimated wires
no longer held once routed: the four trunk stages west of the centre came
out 10 ps slower each than the eastern four, and the copies spread over
58 ps (run record ``refs_top_clock_8``). The ECO round therefore balances
the copies again on the extracted wires. All copies have the same view, so
it compares their pin arrivals, the late one at the slow corner plus the
early one at the fast corner, and puts a ``BUFx4f`` in front of the leaf
buffer and another in front of the region buffer of each copy that is more
than half a buffer (14 ps) behind the latest, so that the top's registers
beside a copy move with it. On the layouts of ``18c805c`` it took 34
buffers in four rounds. The hold fix then lifts the top's earliest leaves:
each leaf net with a register more than 31 ps ahead of the top's mean
slow-corner arrival gets one ``BUFx4f`` in front of its loads (seven leaves
of the APB unit on the layouts of ``a9a8598`` and ``9d96403``). Flat timing gives:

=========================== ============================ ============================
Clock pins                  Slow corner (ps)             Fast corner (ps)
=========================== ============================ ============================
all 57,808 of both levels   625.7 to 691.9, skew 66.2    382.9 to 427.1, skew 44.2
top registers               628.1 to 691.9, skew 63.8    382.9 to 427.1, skew 44.2
partition registers         625.7 to 657.1, skew 31.4    392.3 to 418.7, skew 26.3
one partition copy          skew 21.8                    skew 19.8
partition copies, earliest  625.7 (``u_part3``) to       392.3 (``u_part4``) to
pin                         635.3 (``u_part5``)          398.8 (``u_part2``)
=========================== ============================ ============================

The copies now start within 9.6 ps of each other. At the slow corner the
earliest pin is a register of ``u_part3`` and the latest an output-stage
register behind a port-gate delay; the total of 66.2 ps stays inside the
100 ps limit, 1.6 ps over release 1.1's 64.6 ps. Before the lift the
earliest was a register of the APB unit's crossings at 623.8 ps, and the
total 68.1 ps. The spare flops are
left out of these figures (Spare cells).

``apb_clk`` and ``tap_tck`` reach only the APB side of ``refs_apb`` and the
TAP, which stand west of the merge (Floorplan). The core-clock side of
``refs_apb`` is split between its handshakes, where it takes the values, and
the middle of the band, where it applies them.


Power
-----

Bumps on a 50 um pitch cover the strip, with VDD and VSS in a checkerboard.
They feed straps on M9 (vertical) and M8 (horizontal). Narrower M7 straps
under the M9 straps take the supply down one via level at a time to the
partitions and to the top's own grid, because a stack straight from M6 to M9
breaks the deck's width and cut spacing rules (refs_top_route_3). A
partition has rails on M1 and M2 and straps on M5 and M6, and its M6 straps
are its supply pins. The bump positions and strap sizes that the chip must
match are given in Integration notes, Power.

Peak draw is reached with all partitions at full rate and a search read in
each cycle. Before any layout we estimated it from the given SRAM figures
(3 mW an SRAM and 5 mW a 256 x 128 SRAM, 28 mW a partition) and our own
logic figures, about 38 mW a partition and 323 mW for the chip. The
sustained workload of the testbench does exactly this, and sign-off derives
the power from its activity on the final netlists at the typical corner:

=================================================== ================== ==============
Item                                                A partition (mW)   Chip (mW)
=================================================== ================== ==============
SRAMs *(estimate)*                                  28.3               226.4
partition logic and clock tree                      9.5                75.9
top logic, merge and relays                         \-                 15.1
total at peak *(estimate)*                          37.8               317.5
=================================================== ================== ==============

Both columns come from the sign-off of closing run 6 (signoff_closing_6,
release 1.4), which counts each partition of the top at the power of its
own run (37.79 mW). Release 1.2 read 316.5 mW for the chip
(signoff_closing_4). Sign-off counts each SRAM at its typical Liberty power
(2.98 to 3.06 mW at the workload) plus the difference that the limits give,
so that each counts at least the given estimate once: 28.3 mW a partition
against the 28 mW of the estimates. Up to release 1.0 the limits gave the
whole estimate on top of the Liberty power, and the figures were 52.0 mW of
SRAM power, 61.4 mW a partition and 505.5 mW for the chip.

Static IR drop must stay within 3% per rail at 1.25 times peak. Static drop
scales with current, which makes this 3 / 1.25 = 2.4% at peak. The drops of
the two levels add, and the 2.4% is shared as 1.8% for the top (from the bumps
to the partition pins) and 0.6% inside a partition (from its M6 pins to the
cell rails). The top takes the larger share because it carries the whole
chip's current sideways through the mesh, while a partition is fed from above
over its whole area. In a 0.7 V rail these shares are 12.6 mV and 4.2 mV.

The partition meets its share with 0.37% (2.56 mV) in closing runs 3, 4
and 6 (signoff_closing_3, signoff_closing_4 and signoff_closing_6). The top's grid was rebuilt after
route 4, which read 3.77% on VDD and 3.98% on VSS, three quarters of it in
the M8 and M9 mesh (run record refs_top static IR drop). In closing runs 3,
4 and 6 sign-off reads 1.19% on VDD and 1.15% on VSS at the top, within its
1.8%. The worst nodes are still the partitions' load columns, because the
analysis loads each partition's current along one column of its M6 pin
straps. With the SRAM estimates counted on top of the Liberty power (release
1.0) it read 1.93% and 1.86% there, and that figure stood open as a tool
row.

The project's own check (``make ir_pins``) draws each partition's current at
the nodes of its pins, as the partition's own analysis sends it there, and
reads 0.76% on VDD and 0.64% on VSS in closing run 4 (0.74% on each in
closing run 3). With the partition's own drop the sums are 1.10% and 1.01%,
under the 2.4% at peak. What the analyses assumed is listed in Integration
notes, Power.


Test
----

Scan
~~~~

All flops are scan flops except the TAP flops, which keep their state through
scan, and the reset synchronizer flops, which have an asynchronous clear.
Clock gates are ICG cells with their test enable on ``scan_en``. ``scan_en``
gets a buffer tree, since it spreads over more than a millimeter.

Each partition has 4 chains of equal length, stitched in placement order after
the first global placement. The top's scan flops form one path in placement
order, the west end first and then along the band, and that path is cut into
32 slices of equal length. Chip chain i runs from ``scan_in[i]`` through slice
i, a lockup latch and one partition chain to ``scan_out[i]``. Slice i joins
partition chain i mod 4 of ``u_partK``, with K = i / 4 rounded down, so the
joins run west to east in step with the slices. Inside a slice the APB flops
come first, then the core flops grouped by the clock region that clocks
them. A slice that would hold APB flops only takes the westmost core flop of
the next slice that can spare one, so that every partition chain is entered
from the core clock. A lockup latch is placed wherever a chain changes clock
tree or clock domain, which includes each join between a top slice and a
partition chain (Design review, rows A1.4 and A1.5).

The partition has 5,967 scan flops, all its flops but the two of its reset
synchronizer. Placed at commit ``1b10f12``, its 4 chains hold 1,492, 1,492,
1,492 and 1,491 flops. Four chains a partition fill the 32 chip chains
exactly. The top has 11,805 registers after synthesis in release 1.5. The
stitched chip chains hold 1,856 to 1,860 flops with 68 lockup latches in
release 1.5 (``make verify`` in signoff_closing_8), 1,852 to 1,853 flops
with 70 in release 1.4 (signoff_closing_6), 1,850 to 1,852 flops
with 71 in release 1.2 (signoff_closing_4) and 70 in release 1.1
(signoff_closing_3; the records of closing runs 1 and 2 gave 71, the figure
of verify_2 on an earlier layout, where their netlists hold 70). They differ by at most four flops, well inside 5% of the
mean (about 93 flops), and the longest is 140 flops short of the 2,000 limit, a
margin that the top would use up only with about 4,500 more flops. Chains
taken under each partition instead would be far out of balance, because the
merge's beat registers put most top flops under the middle partitions.
Shifting 1,852 flops at 100 MHz takes 18.5 us a pattern.

BIST
~~~~

March C- has 10 operations a word, which makes 2,560 for a 256-word SRAM. Each
operation takes one cycle and all SRAMs run at once, and a run takes under
2,700 core cycles with the register stages. SRAMs of 64 words ignore addresses
above 63.

From the TAP reset to the status read, the sequence is a reset (about 6
``tap_tck`` cycles), the load of ``BIST_CTRL`` and its start bit (about 14),
the run, and the load and shift of ``BIST_STATUS`` (about 30). One ``tap_tck``
cycle is 21.2 core cycles, which puts the TAP part at about 50 x 21.2 = 1,060
core cycles. The budget is under 10,000 core cycles, against a limit of
50,000. On the final netlists of the whole chip the testbench
(``+test=tap_bist``) read the status 3,681 core cycles after the start
sequence (``make verify`` in signoff_closing_1), against 3,670 on the RTL at
sign-off.

The read-out is checked by runs with a fault in one SRAM model, one bit of one
word reading as 0 (``+test=bist_fault``). A stuck-at-0 bit is first seen by
the ascending read-1 element at its own word, so the status must show fail,
the partition, the SRAM number and that word as the failing address, and the
bench checks each field. The bench's three fault runs and three more in the
gate-level checks of the whole chip together read every bit of the partition,
SRAM and address fields as 0 and as 1. A netlist with one bit of the kept
address stuck at 0 fails the fault run on its address, as it must.


TAP
~~~

The TAP runs on ``tap_tck`` alone and keeps its state through scan. TDO comes
from a register on the falling edge of ``tap_tck``, as IEEE 1149.1 asks, and
its output budget is counted from that edge (see Ports and budgets). The
testbench (``+test=tap_bist``) checks that TDO changes only on falling edges.


Hazards
-------

* The stream merge gathers from all eight partitions over 1.3 mm. The links
  are pipelined through the relays with flow control, never timed as long
  paths.
* The Rice parameter loop must stay a register and a select by ``k``.
* The search banks are shared with the bank writer. The fixed read latency
  holds only for accepted reads, and the forced write must be done by edge
  ``a + 12``, before the next word can be ready.
* Scan enable, BIST control and configuration cross more than a millimeter.
  Scan enable gets a buffer tree, and BIST and configuration get register
  stages.
* The band was planned about 88% full at its busiest cut, over the merge and
  the relays. The trial route of the first top placement reached 117% in the
  band under the middle partitions. The routed top's global route peaked at
  103% (refs_top_route_1), and detailed routing closed with no violation.
* In capture the raw ``core_rst_n`` passes the reset bypasses and takes more
  than a core period to cross the strip (flat timing 3). Its paths are
  bounded by the shift period, which holds only because the tester keeps
  the raw reset steady around every capture pulse (Integration notes,
  Test).
* At LANES = 4 and above the tile buffers allow no lost cycle at a tile
  change, and noisy content can push back through the link.
* The top has 31,486 cells, over its planned ceiling of 30,000 (synthesis
  in signoff_closing_6), and the chip about 218,050 against the 207,000 of
  the requirements. Both counts are before scan, clock tree and repair. The
  AXI output stage added 606 registers and 2,202 cells, and its load selects
  500 more.


Measured
--------

The figures below come from closing run 8, signoff_closing_8, a ``make
signoff`` from an empty ``build/`` that rebuilt both levels and ran the
sign-off command and the project's checks on the final netlists (release
1.5, the layout of ``8ba6c3b``). Both levels passed sign-off. The
partition's figures equal those of
closing run 4 (release 1.2), whose layout it keeps. Earlier figures name
their own run. The SRAM views are typical only, so every figure on an SRAM
path, and the power and IR figures, are estimates. The Runs table lists
every run, with a record of each.

=============================== ================================================ ==============================================
Figure                          Value                                            Source
=============================== ================================================ ==============================================
LANES                           2 (the parameter's default)                      LANES sizing at the first synthesis
partition after synthesis       23,321 cells, 5,969 registers, 3,361 um2 (3,800  synthesis at commit ``1b10f12``
                                um2 with scan flops)
partition outline               core 168.48 x 144.99 um, die 170.64 x 147.15 um  floorplan at commit ``1b10f12``
partition routed                setup +42.5 ps SS, hold +37.6 ps SS and +13.6 ps ``signoff_closing_8``, partition sign-off
                                FF over the four modes, utilization 52.05%, IR   passed whole
                                drop 0.37%, 4,230.1 um2 of cells, hold buffers
                                3.92% of them, spare cells 1.28% of them
partition chains                1,492, 1,492, 1,492 and 1,491 flops              ``signoff_closing_8``, ``make verify``
partition clock tree            177.3 ps of insertion delay and 15.7 ps of skew  ``signoff_closing_1``, partition sign-off
                                at its registers, slow corner                    (release 1.0 layout)
top after synthesis             32,273 cells, 11,805 registers, partitions as    ``signoff_closing_8``, synthesis
                                black boxes
top routed                      setup +15.5 ps SS, hold +32.2 ps SS and +8.0 ps  ``signoff_closing_8``, top sign-off
                                FF, deck passed, core-clock port-register spread passed whole
                                13.4 ps SS (limit 47.15), hold buffers 8.41% of
                                8,572.6 um2 of cells, spare cells 1.14% of them
top IR drop, sign-off           1.19% VDD and 1.15% VSS, at the partitions' load ``signoff_closing_8``, top sign-off
                                columns
top IR drop, at the pins        0.73% VDD and 0.77% VSS, with the partition's    ``signoff_closing_8``, ``make ir_pins``
                                drop 1.07% and 1.14%
chip, flat                      setup +11.0 ps SS, hold +21.0 ps SS and +8.2 ps  ``signoff_closing_8``, ``make flat_timing``
                                FF, core skew 79.2 ps SS and 39.1 ps FF
chip cells, final netlists      276,354, hold buffers 4.83% of cell area, no     ``signoff_closing_8``, ``make chip_targets``
                                SLVT cells
chip chains                     1,856 to 1,860 flops                             ``signoff_closing_8``, ``make verify``
block interval                  10.000 cycles in the sustained state, figure 2 x testbench, ``+test=workload``
                                10.000 = 20.00
BIST start to status read       3,681 core cycles on the final netlists          ``signoff_closing_8``, ``make verify``
partition power, workload       37.8 mW at the typical corner *(estimate)*       ``signoff_closing_8``, partition sign-off
chip power, workload            317.6 mW at the typical corner *(estimate)*      ``signoff_closing_8``, top sign-off
=============================== ================================================ ==============================================

The top came out at about twice its estimate of 15,000 cells, because of its
registers: the eight beat registers with their spare words, the two data
registers of the AXI output stage, the relay skids and the configuration
crossings. None can go without losing function. We planned about 30,000 cells
at the top, the output stage took it to about 31,500, and the restart
epochs of release 1.5 to 32,273. The chip then holds 8 x 23,321 + 32,273 =
218,841 cells before scan, clock tree and repair, and 276,354 in the final
netlists of closing run 8, spare cells included.

Nothing is open on the sign-off command's lists in closing run 8. The
weaknesses that stay are listed in Integration notes, Estimates and open
items.
