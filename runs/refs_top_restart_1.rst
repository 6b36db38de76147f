refs_top_restart_1
==================

The top layouts from the RTL of commit ``cf28f9b``, which mends two faults of
ring restarts that release 1.4 still had. The partition's RTL did not change,
and its layout is release 1.2's. Every layout below is ``make DESIGN=refs_top
holdfix THREADS=8``, and flat timing is ``make flat_timing`` on its result.
The last, G, is the layout of ``a7efed1``, signed off in closing run 7.

Cause
-----

``WR_PTR_N`` after a disable. The merge kept counting the old ring's answers
in its committed offset until the partition had drained, and sent each new
value back as an offset update. The APB side copied every update into
``WR_PTR_N``, and nothing in a disable or an APB reset told it to stop. The
restart now comes only after the last old answer, so with a fabric that
answers late the old ring's offsets reached ``WR_PTR_N`` after the enable,
and one of them could still be there after the new ring's first beat. With
the bench's fabric answering 1,500 to 1,600 cycles late, release 1.4 gave::

    ERROR ... WR_PTR_5 reads 0xc0 after a disable or APB reset, before any beat of the ring set up after it is answered (old ring committed to 0xc0)

The restart after an APB reset. The reset's disable spared a partition that
the merge held, and relied on the cleared values that follow the reset.
Those carried no restart flag, because only a disable write set it and the
reset had just cleared the enable. Behind a stalled fabric they were parked,
and the new ring's values replaced them before the beat was taken. The
replacement handed on the parked flag but not the parked clear enable, so the
merge applied the new base and size to the old offsets::

    ERROR ... first beat of partition 4 after the restart at 34001040, expected 34000000 (offset 0 of the ring set up last)

With a new size below the old offset the ring had no room ever again, and
the stream hung. The same rule had a third gap: a partition still held when
the APB reset ended was not disabled once its beat was loaded, so it could
be granted again on the old ring before the cleared values arrived.

Mend
----

Each restart that the APB side sends opens a 3-bit epoch, which travels with
the values. Beside the merge the epoch of the last value received goes back
with every offset, and an arrival counts as a change. ``WR_PTR_N`` reads 0
from a disable or an APB reset until an offset with the current epoch has
come back. The merge counts a partition as restarting as soon as its value
arrives, parked or not, and reports offset 0 until its offsets are 0 again.
Offsets come back in order, so the epochs still on their way lie between the
last heard and the current one, and a restart waits while that span would
wrap onto its own epoch. The Specification (Rings) shows that this cannot
happen at the functional clocks.

For the APB reset, the reset sets the restart flag as a disable does, a
parked clear enable is handed on as a restart flag, and a partition still
held when the reset ends is disabled once its beat is loaded, unless one of
its values has arrived first. Any one of the first two mends the case in
the fault report.

Bench
-----

Six runs were added, each failing on release 1.4's RTL and passing on
``cf28f9b``, and the bench's own ``WR_PTR_N`` check now takes only 0 from a
disable or an APB reset until the next ring's first answer. The tightened
check makes ``ring_restart`` fail on release 1.4 as well.

========================== ================================================== ========================================
Run                        What it does                                       First failure on release 1.4
========================== ================================================== ========================================
``ring_move_wr_ptr``       partition 5 moved while its first beats wait 1,500 ``WR_PTR_5 reads 0xc0``
                           to 1,600 cycles for their answers
``apb_reset_wr_ptr``       APB reset while partitions 0, 3 and 6 stream with  ``WR_PTR_0 reads 0x80``
                           late answers, rings set up again at once
``width_change_wr_ptr``    ``CTRL_2`` = 0x0200, 0x0400, 0x0401 behind a held  ``WR_PTR_2 reads 00000c00``
                           grant
``apb_reset_held_grant``   APB reset over partition 4's held beats, new ring  beat at ``34001040``; with 4 KB, no beat
                           of 64 KB and of 4 KB                               in 20,000 cycles
``apb_reset_short_hold``   the fabric released 0 to 80 ns after the APB reset ``WR_PTR_7 reads 0x8c0``, then 4 beats
                           ends, before any ring is set up                    of the old ring
``ring_move_twice``        two, four and ten moves of partition 1 in quick    ``WR_PTR_1 reads 0x80``
                           succession
========================== ================================================== ========================================

``apb_reset_short_hold`` also fails on ``cf28f9b`` with the held partition's
disable after the reset taken out (4 beats of the old ring where 3 may go).
Every entry of design.json passes on the RTL of ``cf28f9b``.

Layout
------

Layout A, the flow of release 1.4 on the new RTL, had 32,273 cells at
synthesis (787 more, most of them the epochs and the wider offset
handshakes) and ended at setup +9.8 ps and FF hold +9.7 ps in the flow.
The sign-off crossing check then failed in all four modes::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: scan_lockup_1 (apb_clk) to u_part0.scan_in[1] (core_clk), scan_lockup_2 (apb_clk) to u_part0.scan_in[2] (core_clk)

The scan stitch cuts the top's flops into 32 slices along the band, APB
flops first in each, and ends each slice with a lockup latch clocked like
its last flop. With about a hundred more APB flops, slices 1 and 2 at the
west end held APB flops only, so partition 0's scan inputs came from an
APB-clock latch. Such a slice now takes the westmost core flop of the next
slice that can spare one (``e4cda63``, layout B): the crossing check passes
21 of 21, and the chains have 1,856 to 1,860 bits.

Layout B failed flat timing by 20.2 ps, from ``u_merge.ready[2]`` to the
word registers of ``u_relay2``, where the flow read +21.3 ps. Flat timing
reads the relays' clocks about 33 ps earlier than the top's own timing with
the partition views (the trunk stages towards the relays' regions are 5 to
8 ps slower there, with equal wires and loads), and the path carried three
hold buffers (172 ps) with 61 ps of hold to spare. The hold-fix stage takes
hold buffers off setup paths only under 20 ps. Layouts C to G change only
that stage:

======= =========================================================== ========= ============
Layout  Hold-fix stage                                              Flat      Flat hold FF
                                                                    setup
======= =========================================================== ========= ============
B       trim of paths under 20 ps, then the padded hold repair      -20.2     +10.4
C       trim of paths under 60 ps                                   -20.4     +10.4
D       as C, repair of missed ends only                            +13.4     -10.4
E       as C, padded repair, trim again, repair of missed ends only +13.3     -10.2
F       as E, second trim keeping 20 ps, last repair to 15 ps       -20.4     -6.9
G       as E, paths from input ports left out of both trims         +13.3     +10.4
======= =========================================================== ========= ============

In C the padded repair put three buffers in front of
``u_relay3.main_word[9]`` on the path from ``u_merge.ready[3]``, and in F the
stricter second trim kept them. D lost the padding that carries hold through
the last routing, and the flow's hold ended at -3.0 ps. In D and E the flat
hold misses were on ``axi_bid`` into ``u_merge.response_part``, input ports
whose hold flat timing reads about 7 ps tighter than the flow, and whose
buffers the trims of C to F had taken. G keeps them (``a7efed1``).

Layout G has setup +15.3 ps and hold +9.2 ps FF in the flow, hold buffers at
8.62% of 8,674.9 um2 of cells, a global route that ends 2,859 tracks over
the adjusted capacity (release 1.4: 1,691) and no detailed-route or antenna
violation. Flat timing passes in all four modes: setup +13.3 ps, hold +30.8
ps SS and +10.4 ps FF, core skew 73.1 ps SS and 53.1 ps FF.

Not shown
---------

The wait of a restart for its epoch is never reached at the functional
clocks, so no run reaches it, and ``ring_move_twice`` cannot show a fault
of the epoch's width. The bench's window for a renewed ``WR_PTR_N`` (16 core
and 10 APB cycles) is wider than the bound of Interface, APB registers (24
core and 6 APB cycles).
