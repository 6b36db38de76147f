Interface
=========

This page gives what is seen at the ports and registers of ``refs_top`` and
``refs_part``, with every number that verification needs.

Samples and levels
------------------

A picture is a multiple of 32 samples wide and high, at most 4096 wide. Luma
samples are 10 bits. A partition builds two more levels from it:

* the quarter level, 8 bits, half the width and half the height. Quarter
  sample ``q(y, x)`` is ``min(255, (s(2y, 2x) + s(2y, 2x+1) + s(2y+1, 2x) +
  s(2y+1, 2x+1) + 8) >> 4)``. The sum of four white samples is 4092, which
  rounds to 256 and is saturated to 255.
* the sixteenth level, 8 bits, a quarter of the width and height. Sixteenth
  sample ``e(y, x)`` is ``(q(2y, 2x) + q(2y, 2x+1) + q(2y+1, 2x) +
  q(2y+1, 2x+1) + 2) >> 2``, which never exceeds 255.

A tile is 32 x 32 full samples, 16 x 16 quarter samples and 8 x 8 sixteenth
samples. Tiles come in raster order over the picture, and the 64 blocks of
4 x 4 samples of a tile in raster order inside it. Block ``(br, bc)`` of a
tile (row and column 0 to 7) gives 2 x 2 quarter samples and one sixteenth
sample.

Tile input data
---------------

``tin_data[159:0]`` holds one block. Sample ``(r, c)`` of the block (row and
column 0 to 3) is ``tin_data[40*r + 10*c +: 10]``. ``tin_sop`` is set on the
first block of a picture and ``tin_eop`` on its last. The picture width in
tiles (``cfg_width_tiles``, 1 to 128) is taken at each block that has
``tin_sop`` set and holds for that picture. The height follows from
``tin_eop``: the picture ends with the tile that holds the block marked
``tin_eop``, which must be the last block (63) of a tile that ends a tile row.

Prediction
----------

Each level finer than the sixteenth is predicted from the next coarser one by
bilinear upsampling. For a fine sample at row ``y`` and column ``x`` of the
tile, the coarse sample nearest to it is ``(a, b) = (y >> 1, x >> 1)`` and
the second nearest row and column are ``a2 = a - 1`` for even ``y`` and
``a + 1`` for odd ``y``, and likewise ``b2`` from ``x``. Then::

    p = (9*C(a, b) + 3*C(a, b2) + 3*C(a2, b) + C(a2, b2) + 8) >> 4

A full sample is predicted as ``4*p`` from the quarter level, and a quarter
sample as ``p`` from the sixteenth level. Residuals are the sample minus its
prediction: 11 bits signed for the full level (-1020 to 1023) and 9 bits
signed for the quarter level (-255 to 255).

``C(a, b)`` is the coarse sample of the tile, with indices that leave it
resolved as follows (``N`` is 16 for the quarter level and 8 for the
sixteenth level):

* ``a = N`` or ``b = N`` (below or right of the tile) is clamped to
  ``N - 1``.
* ``a = -1`` is the row above the tile, the bottom coarse row of the tile
  above. In the first tile row of the picture it is clamped to row 0.
* ``b = -1`` is the column to the left, the right coarse column of the tile
  to the left. In the first tile column it is clamped to column 0.
* ``(-1, -1)`` is the last sample of the row above the tile to the left. In
  the first tile row it is clamped to row 0, and in the first tile column to
  column 0 (the clamps apply one after the other, so the top-left tile of a
  picture uses ``C(0, 0)``).

The prediction never reaches past the picture, and never into a tile below
or to the right.

Rice coding
-----------

Each block gives 20 residuals in this order: the 16 full-level residuals in
raster order of the block, then its 4 quarter-level residuals in raster
order. A tile gives 1280 residuals, block after block. Each residual ``r`` is
mapped to ``m = 2r`` for ``r >= 0`` and ``m = -2r - 1`` otherwise, which is
at most 2047.

The residuals of a tile are coded in groups of LANES (the design's parameter,
2 to 5) in stream order. Where LANES does not divide 1280 the last group of
the tile is short. All codes of a group use one parameter ``k`` (0 to 10).
The first group of every tile uses ``k = 2``. After a group whose mapped
residuals sum to ``S`` (over the ``n`` residuals of the group), the next
group uses:

* ``k + 1`` if ``k < 10`` and ``S >= n << (k + 1)``,
* ``k - 1`` if ``k > 0`` and ``2*S < n << k``,
* ``k`` otherwise.

The code of ``m`` with parameter ``k`` has the quotient ``q = m >> k``. For
``q < 12`` it is ``q`` one bits, a zero bit and the ``k`` low bits of ``m``
(``q + 1 + k`` bits). For ``q >= 12`` it is 12 one bits followed by ``m`` in
11 bits (23 bits). Codes never exceed 23 bits.

The sixteenth sample of each block travels raw: its 8 bits come right before
the code of the block's first residual.

Bit order
---------

Every field is written least significant bit first, and the stream fills each
64-bit word from bit 0 upwards. A code is the value ``((1 << q) - 1) | (rem <<
(q + 1))`` of ``q + 1 + k`` bits, or ``0xFFF | (m << 12)`` of 23 bits for an
escape, so its unary part comes first in the stream. The raw sixteenth sample
is an 8-bit field.

Tile record
-----------

A partition writes one record for each tile, in tile order:

1. a header word,
2. the bit stream of the tile (for each block: 8 raw bits, then its 20
   codes), with zero bits after its last code up to the end of the 64-bit
   word.

======== ==================================================================
Bits     Header field
======== ==================================================================
15:0     picture count, starting from 0 after reset, modulo 65536
31:16    tile row in the picture
38:32    tile column in the picture
39       set in the last tile of the picture
42:40    LANES
47:43    zero
63:48    0x5246
======== ==================================================================

The last word of the last record of a picture is marked with ``cs_last``.

Search banks
------------

The search banks hold the sixteenth level of the latest tile row. Word
``w = {column[6:0], row_pair[1:0]}`` holds sixteenth rows ``2*row_pair`` and
``2*row_pair + 1`` of the tile in column ``column``: sample ``(r, c)`` of the
pair (``r`` 0 or 1, ``c`` 0 to 7) is at bits ``[64*r + 8*c +: 8]``. Bit 0 of
``w`` selects the bank and bits 8:1 the bank word. The word of row pair
``p`` of a tile is complete when block ``(2p + 1, 7)`` of the tile is
accepted, and it is written as the ordering rules below say. It overwrites the
word of the tile in the same column one tile row up. A word that was never
written since power-up reads an undefined value.

A read of word ``w`` accepted at rising edge ``n`` gives ``srch_rsp_valid``
high at edge ``n + 4`` (the core samples it there) with the word in
``srch_rsp_data``. Responses come in order, one for each accepted read, and
``srch_rsp_valid`` is low in every other cycle.

Partition ports
---------------

All ports are on ``core_clk``. Inputs are registered right at the port and
outputs come from registers, except the ready outputs, which are their
register ANDed with the synchronized reset.

===================== ===== ===== ===================================================
Port                  Dir   Bits  Meaning
===================== ===== ===== ===================================================
core_clk              in    1     core clock, 1.06 GHz
core_rst_n            in    1     core reset, active low, asynchronous assertion
tin_valid             in    1     block valid
tin_ready             out   1     block accepted when valid and ready are high at an edge
tin_data              in    160   block samples
tin_sop               in    1     first block of a picture
tin_eop               in    1     last block of a picture
srch_req_valid        in    1     search read request
srch_req_ready        out   1     request accepted when valid and ready are high
srch_req_addr         in    9     search word: tile column (8:2), row pair (1:0)
srch_rsp_valid        out   1     read data valid, 4 cycles after acceptance
srch_rsp_data         out   128   read data
cs_valid              out   1     coded stream word valid
cs_ready              in    1     coded stream word taken when valid and ready are high
cs_data               out   64    coded stream word
cs_last               out   1     last word of a picture
cfg_width_tiles       in    8     picture width in tiles, 1 to 128 (0 acts as 1)
bist_mode             in    1     the BIST collar drives the SRAMs
bist_op               in    2     0 idle, 1 write, 2 read and compare, 3 clear results
bist_addr             in    8     BIST word address
bist_data             in    1     background: every bit written or expected
bist_fail             out   1     a compare has failed since the last clear or
                                  core reset
bist_fail_sram        out   3     the SRAM of the first failure, the
                                  lowest-numbered when several fail in one compare
bist_fail_addr        out   8     the address of the first failure
scan_en               in    1     scan shift enable
test_mode             in    1     scan test mode
scan_in               in    4     scan chain inputs
scan_out              out   4     scan chain outputs
===================== ===== ===== ===================================================

``cfg_width_tiles`` is sampled at the edge that accepts the block with
``tin_sop`` set, and may change at any other time. ``bist_op``, ``bist_addr``
and ``bist_data`` are ignored while ``bist_mode`` is low. ``bist_*`` inputs
and ``cfg_*`` come from register stages at the top and are taken one cycle
after they arrive.

A sender may drop ``tin_valid`` or ``srch_req_valid``, or change the block or
the address, before the transfer. Only the edge at which valid and ready are
both high counts.

Top ports
---------

The top has the partition's tile input and search ports eight times, with the
partition number after the prefix (``tin3_valid``, ``srch3_rsp_data``).

===================== ===== ===== ===================================================
Port                  Dir   Bits  Meaning
===================== ===== ===== ===================================================
core_clk              in    1     core clock
core_rst_n            in    1     core reset, also the AXI reset (ARESETn)
tinN_*, srchN_*       \-    \-    as the partition, N = 0 to 7
axi_awvalid           out   1     write address valid
axi_awready           in    1     write address ready
axi_awaddr            out   32    byte address of the beat, 64-byte aligned
axi_awid              out   3     partition number
axi_awlen             out   8     always 0 (one beat)
axi_awsize            out   3     always 6 (64 bytes)
axi_awburst           out   2     always 1 (INCR)
axi_wvalid            out   1     write data valid
axi_wready            in    1     write data ready
axi_wdata             out   512   beat data, stream word ``i`` at bits ``[64*i +: 64]``
axi_wstrb             out   64    byte strobes; all set except in a picture's last beat
axi_wlast             out   1     always 1
axi_bvalid            in    1     write response valid
axi_bready            out   1     write response ready
axi_bid               in    3     partition of the response
axi_bresp             in    2     response; a value other than OKAY sets the error flag
apb_clk               in    1     APB clock, 200 MHz
apb_rst_n             in    1     APB reset, active low
apb_paddr             in    12    byte address
apb_psel              in    1
apb_penable           in    1
apb_pwrite            in    1
apb_pwdata            in    32
apb_prdata            out   32
apb_pready            out   1
apb_pslverr           out   1
tap_tck               in    1     test clock, 50 MHz
tap_tms               in    1
tap_tdi               in    1
tap_tdo               out   1     changes on the falling edge of ``tap_tck``
tap_trst_n            in    1     TAP reset, active low, asynchronous
scan_en               in    1
test_mode             in    1
scan_in               in    32
scan_out              out   32
===================== ===== ===== ===================================================

AXI write channel
-----------------

Each partition fills a 512-bit beat with eight stream words. A full beat is
written as one AXI4 write of one beat. ``axi_awvalid`` and ``axi_wvalid``
rise together for a beat and each drops after its own handshake; the next
beat can be offered in the cycle after both handshakes are done. A partition whose beat ends
with a ``cs_last`` word sends it at once, with strobes for the words that it
holds, and the next picture starts in a new beat.

The partitions share the port round-robin: after a beat from partition ``i``
the next grant goes to the first partition after ``i`` (wrapping at 7) that
has a beat ready, is enabled and has room in its ring. Beats of one partition
go out in stream order. Responses are taken whenever they come
(``axi_bready`` is high outside reset), in order for each ``axi_bid``.

Rings
-----

Each partition writes into its own ring in memory: ``RING_BASE`` to
``RING_BASE + RING_SIZE - 1``. The merge keeps an issued offset (advanced by
64 at each beat's address handshake) and a committed offset (advanced by 64
at each response), both wrapping at ``RING_SIZE``. ``WR_PTR`` shows the
committed offset and ``RD_PTR`` is written by software as it consumes data.
Equal pointers mean empty. A beat may be issued only while ``(issued - RD_PTR)
mod RING_SIZE`` is at most ``RING_SIZE - 128``, so the ring holds at most
``RING_SIZE - 64`` bytes and a full ring never shows equal pointers. A
partition whose ring has no room is not granted, and its stream backs up to
``tin_ready``.

A disable (a write of ``CTRL_N`` with bit 0 clear while the partition is
enabled) returns ``RD_PTR_N`` and ``WR_PTR_N`` to 0. The merge grants the
partition no new beat, and a beat that it has already granted is disabled
once it has entered the AXI output stage. The issued beats complete, and the
issued and committed offsets then return to 0. An enable takes effect only
after that, so the first beat after it goes to offset 0 of the ring then
configured. From the disable on, ``WR_PTR_N`` reads 0 until the first beat of
that ring is answered, and then that ring's committed offset. The answers to
the old ring's beats never show in it. Software need not wait for the old
beats to be answered, nor write ``RD_PTR_N`` before it enables the partition
again. The stream is held, not dropped, while the partition is disabled.

APB registers
-------------

Every access takes one cycle in the access phase (``apb_pready`` high). An
address that is not listed reads 0 and sets ``apb_pslverr``; so does a write
to a read-only register.

========== ================ ===== ======================================================
Address    Register         Kind  Fields
========== ================ ===== ======================================================
0x000      ID               RO    0x52454653
0x004      STATUS           W1C   bit 0: a core reset happened; bit 1: an AXI response
                                  was not OKAY; bit 2: an access was refused with
                                  ``apb_pslverr``
0x100+32N  CTRL_N           RW    bit 0: enable; bits 15:8: width in tiles (1 to 128)
0x104+32N  RING_BASE_N      RW    bits 31:12; bits 11:0 read 0
0x108+32N  RING_SIZE_N      RW    bits 31:12 (at least 4 KB); bits 11:0 read 0
0x10C+32N  RD_PTR_N         RW    bits 31:6, the software read offset
0x110+32N  WR_PTR_N         RO    bits 31:6, the committed write offset
========== ================ ===== ======================================================

Bits that the table does not list read 0, and writes to them are ignored.
``RD_PTR_N`` must be a multiple of 64 below ``RING_SIZE_N`` and must not pass
the committed write offset. Another value gives a wrong room figure, but the
merge still writes only inside the ring, because the issued offset wraps at
``RING_SIZE_N``. A width of 0 in ``CTRL_N`` acts as 1.

``RING_BASE_N`` and ``RING_SIZE_N`` can be written only while the partition
is disabled (bit 0 of ``CTRL_N`` is 0 before the write). A write to either
while the partition is enabled is ignored and sets ``apb_pslverr``. A write
to ``CTRL_N`` always takes its enable bit, and takes its width field only
while the partition is disabled. A write that sets the enable may therefore
change the width in the same write. While the partition is enabled, a write
whose width field differs from the current width keeps the old width and
sets ``apb_pslverr``, but its enable bit still takes effect. Software
disables a partition by writing its current width with bit 0 clear (for
example ``0x0200`` for a width of 2 tiles).

STATUS bit 2 tells software that an access was refused, since the system's
APB bridge does not pass ``apb_pslverr`` on. It is set at the rising edge of
``apb_clk`` that ends an access with ``apb_pslverr`` high, which is the edge
at which ``apb_psel``, ``apb_penable``, ``apb_pready`` and ``apb_pslverr`` are
all high. An edge with ``apb_pready`` low does not set it, even while
``apb_pslverr`` is high. These accesses are refused:

* a read or write of an address that is not listed in the table,
* a write to ``ID`` or ``WR_PTR_N``,
* a write to ``RING_BASE_N`` or ``RING_SIZE_N`` while partition N is enabled,
* a write to ``CTRL_N`` whose width field differs from the current width,
  while partition N is enabled.

A write to STATUS with bit 2 of ``apb_pwdata`` set clears the bit, and a
write with bit 2 clear leaves it as it is. Each of the three bits is cleared
only by its own bit of the write data, so a write of ``0x4`` leaves bits 0
and 1, and a write of ``0x3`` leaves bit 2. A read returns STATUS as it
stands at the start of its setup phase, so a read of STATUS in the access
right after a refused one returns bit 2 set. A write to STATUS is never
refused, so a set and a clear of bit 2 never come at the same edge. Should
they meet, the set wins, as it does for bits 0 and 1.

``apb_rst_n`` clears bit 2 with the other registers, and ``core_rst_n``
leaves it as it is.

STATUS bit 0 is set within 4 ``apb_clk`` cycles after ``core_rst_n`` falls,
and bit 1 within the bound of ``WR_PTR_N`` below after the response that sets
it. An error response that comes within that bound before a core reset may be
lost with the reset, and one that comes before an APB reset does not set bit
1 after it.

A write takes effect in the core domain within 32 ``core_clk`` cycles plus 2
``apb_clk`` cycles after its access phase, which is 40.2 ns at the functional
clocks. The width always does. The exception for the other values is a
partition that the merge has already granted its next beat. That beat leaves
the grant only when the AXI output stage has room, which the fabric can delay
for any time with ``axi_awready`` or ``axi_wready`` low, so the partition's
other values wait for it and take effect within 8 ``core_clk`` cycles after
``axi_awvalid`` rises for that beat. The values of one partition cross
together, so the core side never sees a new base with an old size.
``WR_PTR_N`` is a copy that is renewed within 24 ``core_clk`` cycles plus 6
``apb_clk`` cycles after a response: a read returns the old or the new value,
never a mix. Several writes faster than the crossing are merged, and the core
side takes the last values. A disable is never lost in a merge, whether made
by a write or by an APB reset: the offsets still return to 0 before a later
enable takes effect, and ``WR_PTR_N`` follows the rule of Rings.

Ordering rules
--------------

Search read and bank write. A read accepted at edge ``r`` takes its bank in
the cycle after that edge. A completed bank word is ready to write 3 cycles
after the block that completes it is accepted (edge ``a``), and it takes its
bank in the first cycle from ``a + 3`` on in which no read takes that bank.
After it has waited 8 such cycles, ``srch_req_ready`` is low in the cycle
before edge ``a + 12``, so that no read is accepted there and the word is
written by cycle ``a + 12``. A read accepted
at edge ``a + 13`` or later returns the new word, a read accepted at edge
``a`` or earlier the old one, and one in between either. The next word of the
same bank is complete 32 blocks later at the earliest, and the next word of
the other bank 16 blocks later, so a word is always written before the next
one is ready. ``srch_req_ready`` drops for no other reason outside reset.

Coded-residual FIFO. Even stream words are kept in ``u_code0`` and odd words
in ``u_code1``. When a write and a read need the same SRAM in one cycle, the
write goes first and the read waits one cycle; a two-word output register
keeps ``cs_valid`` steady through it. The order of words on ``cs_data`` is
the order in which they were coded.

Round-robin. Given above. Partition 0 comes first after reset.

An APB access against a core value. Reads of ``WR_PTR_N`` return the last
renewed copy. A write of ``RD_PTR_N`` that frees room lets the partition
resume once it has crossed. A configuration write never reaches the merge in
the middle of a beat's address and data: the core side takes new values only
between beats.

Resets
------

Each clock domain has its own reset. A port never accepts a transfer while
the logic behind it is in reset: every ready is low from the moment its reset
is asserted until the cycle after the reset synchronizer releases. Counting
the rising edges of its clock from the release of its reset, a ready is low
at edges 1 to 3 and can accept a transfer from edge 4, or from edge 5 when the
release comes too close to edge 1 for the synchronizer. A pulse of one cycle
of its clock is enough for each reset.

``core_rst_n`` alone. Every partition and the merge return to their reset
state: tile counters, buffers, picture counts, the coded stream and beat
registers are emptied, and the search banks keep their words but may be
partly written. ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low
during reset; a write in progress is abandoned, as AXI4 requires the fabric
to reset with it. The issued and committed offsets return to 0. The APB side
sees the core reset, clears ``RD_PTR_N`` and ``WR_PTR_N`` to 0, sets
``STATUS`` bit 0, all at one edge, and sends every partition's configuration
again once the core reset has ended. Each partition's width is kept through
the core reset, so a picture presented from the first accepting edge after it
has its configured width. Data in flight is lost, and every ring reads empty.
Search reads accepted before the reset and not yet answered are dropped with
it, because the cores that issue them are reset by the same signal. STATUS bit
0 is set when a core reset begins while the APB domain is out of reset. A core
reset that is still asserted when the APB reset ends is not reported, so the
bit is clear after power-up.

A disable (Rings) returns ``RD_PTR_N`` and ``WR_PTR_N`` to 0 as a core reset
does, once the write is taken, and the offsets follow once the issued beats
are answered. Software need not write ``RD_PTR_N`` before it enables the
partition again.

``apb_rst_n`` alone. The APB registers return to 0, so every partition is
disabled as by a disable (Rings). The core side disables every partition as
soon as it sees the APB reset, except one that the merge has already granted
its next beat, which is disabled once that beat has entered the AXI output
stage, even if the APB reset has ended by then. The cleared values then
follow as an ordinary configuration update. Once the APB reset has crossed,
the width reads 0 and acts as 1, so the core starts no picture on a partition
until software has written its width again. No write ever goes to a ring that
was not configured after the reset, and ``WR_PTR_N`` reads 0 until the first
beat of a ring set up after the reset is answered.

``tap_trst_n`` alone. The TAP goes to Test-Logic-Reset with IDCODE in the
instruction register, at once and without a clock. Its first ``tap_tck`` edge
after release is obeyed. A BIST run that is in progress goes on and its
results stay readable.

BIST and TAP
------------

The TAP controller, the instruction register, IDCODE and BYPASS follow IEEE
1149.1. The block has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST
select BYPASS, and TDO is driven to 0 outside Shift-IR and Shift-DR instead
of high impedance. Boundary scan and the drive of the TDO pin belong to the
chip. The instruction register has 4 bits and captures ``0101``. TDI and TMS
are sampled on the rising edge of ``tap_tck``, and TDO changes on the falling
edge.

=========== ============= ====== ==================================================
Instruction Name          Length Data register
=========== ============= ====== ==================================================
0001        IDCODE        32     0x1E5F0001 (bit 0 is 1), default after reset
1000        BIST_CTRL     1      Update-DR with 1 starts a BIST run; captures 0
1001        BIST_STATUS   16     bit 0 done, bit 1 fail, bits 4:2 partition,
                                 bits 7:5 SRAM, bits 15:8 address
1111        BYPASS        1      captures 0
others      BYPASS        1      captures 0
=========== ============= ====== ==================================================

A BIST run applies March C- to every SRAM of every partition at once:
write 0 everywhere; ascending read 0 write 1; ascending read 1 write 0;
descending read 0 write 1; descending read 1 write 0; read 0 everywhere. Each
operation is one cycle. SRAMs of 64 words ignore addresses 64 to 255. A
run takes 10 x 256 operations plus the register stages, under 2,700
``core_clk`` cycles. A run starts at the falling edge of ``tap_tck`` in
Update-DR, also when ``tap_tck`` then stops low. The status shows the
lowest-numbered failing partition and that partition's first failure in test
order: its SRAM (the lowest-numbered one when several fail in the same
operation) and the address. Done stays set until the next start or a core
reset, which clears the status to 0. Functional traffic is not allowed
during a run. A start that arrives during a run is dropped, even when
``tap_tck`` then stops and the start is still held when the run ends, so the
status read after the run is that of the run. A start that the TAP still
holds when a core reset clears the BIST controller does not start a run
after the reset.

SRAM numbers in a partition: 0 ``u_tile0``, 1 ``u_tile1``, 2 ``u_code0``,
3 ``u_code1``, 4 ``u_lineq``, 5 ``u_lines``, 6 ``u_bank0``, 7 ``u_bank1``.

Test modes
----------

``test_mode`` high selects scan: clock gates are enabled by ``scan_en`` and
the reset synchronizers are bypassed by the raw reset. With ``test_mode`` and
``scan_en`` low the design works as described above. Scan chains are
described in the specification, and the tester setup in Integration notes,
Test.
