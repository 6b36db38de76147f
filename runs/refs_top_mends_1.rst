refs_top_mends_1
================

The first top layouts from the RTL with the ring, reset, width, round-robin
and TAP mends (commit ``d4b7742``) and STATUS bit 2 in the RTL. The
partition's RTL did not change, and its layout is release 1.2's, byte for
byte. Every run below is ``make DESIGN=refs_top holdfix THREADS=8`` from the
floorplan, and flat timing is ``make flat_timing`` on its result.

Partition balance
-----------------

The ECO round stopped after 8 rounds with "62 partitions still apart". Its
loop delays every partition that is more than half a buffer (14 ps, slow
plus fast) behind the latest one, and a buffer moves a copy by about 28 ps.
The copies started 38.5, 38.2, 2.8, 0.0, 48.9, 58.9, 83.7 and 84.1 ps behind
the latest. Those gaps do not fit within half a buffer of any common point,
so each round some copy overtook the latest and the target moved with it::

    round 0: 38.5 38.2 2.8 0.0 48.9 58.9 83.7 84.1 ps behind the latest
    round 3: 0.7 0.0 18.9 16.1 10.4 19.8 19.8 19.7 ps behind the latest
    round 7: 9.7 9.0 0.0 22.3 19.4 2.6 2.6 2.6 ps behind the latest

The loop now measures every copy against the copy that was latest at the
start (``f286b25``). It ends in 3 rounds with 24 buffers, every copy within
half a buffer either side of ``u_part3``.

Port gates
----------

With the balance mended, the layout's setup ended at -0.6 fs at sign-off
(``signoff run --only slack,clocks,electrical`` on the layout of
``f286b25``)::

    fail setup/func/SS: -0.000616 ns (at least 0), axi_awready to u_merge.g_out_word[6].u_port_gate.u_icg/ENA

The clock gates of the AXI data registers took their enable from the readies
through about 236 ps of logic and wire, and sat about 125 ps ahead of the
top's mean clock arrival, from which the input budget counts. The tree
builder had made ``g_out_word[6]``'s gate an ``ICGx8DC`` with 122 ps of
setup. The DC gates' setup at SS is about 47 ps longer than that of the
plain ones, so the ECO round now swaps each port gate for the plain
``ICGx5`` (``1df5394``). That took the flow's setup to +10.9 ps, but flat
timing failed::

    FAIL func/slow: setup WNS -77.6 ps, TNS -925.0 ps
    FAIL func/slow: core skew 135.1 ps over 100

The ECO round still gave many gates one or two delay buffers, and the patch
stage one more, so their registers came 60 ps later than release 1.2's
(latest top register 751.6 ps against 691.9 ps). The AXI data outputs then
missed their budget against the chip's mean arrival, and the top's own
spread reached 99.7 ps. The delays cannot help on the whole: the budget
counts from the top's mean arrival, which the 512 data registers behind the
gates dominate, so a buffer moves the reference with the gate. Moving the
two readies to the middle of the AXI pin region (``1fd4a67``; the pin placer
had put them at its west end, 250 um from the eastern gates) cut the worst
enable miss at the ECO round from 43 to 37 ps, and flat timing still failed
(-38.0 ps, core skew 123.6 ps).

The data registers now take the load as a select in front of each flop
(``34edf15``), so the enable is timed against the registers' own clock and
no gate sits early in the tree. Only the strobe registers keep their gate,
whose enable has 83 ps or more.

Results
-------

The four layouts add one change each: A the fixed balance reference
(``f286b25``), B the gate swap (``1df5394``), C the readies at the middle
(``1fd4a67``) and D the selects (``34edf15``). D is the layout of
``813e666``, and C was run before D, with the gates still in.

============================== ======= ======= ======= =======
Figure                         A       B       C       D
============================== ======= ======= ======= =======
top setup, holdfix (ps)        -0.0    +10.9   \-      +17.2
top hold FF, holdfix (ps)      +10.5   +10.3   +9.2    +11.2
port delay buffers             \-      74      \-      0
flat setup (ps)                \-      -77.6   -38.0   +8.1
flat core skew, SS (ps)        \-      135.1   123.6   65.5
top spread, flat SS (ps)       \-      99.7    103.7   65.5
============================== ======= ======= ======= =======

A dash is a figure that was not read. The holdfix summary prints -0.0 where
only latches that borrow time are left, so C's setup is not given.

Layout D has 31,486 cells at synthesis (500 more, the
selects), hold buffers at 8.57% of 8,342.2 um2 of cells, a global route that
ends 1,691 tracks over the adjusted capacity (release 1.2: 4,143) and no
detailed-route or antenna violation. Flat timing passes in all four modes:
setup +8.1 ps, hold +35.1 ps SS and +11.4 ps FF, core skew 65.5 ps SS and
65.6 ps FF. Its sign-off is closing run 6.

Not shown
---------

The reset crossings that the mends put behind two-flop synchronizers were
not shown faulty before the mends. The sign-off crossing check passed on
release 1.2 (closing runs 4 and 5) with the same reset logic, so as
configured it cannot show the fault, and the bench's sweeps of the reset's
fall over the clock phase (``reset_phase_core`` and ``reset_phase_apb``)
pass before and after the mends, because a zero-delay simulation gives every
flop the same value at an edge.
