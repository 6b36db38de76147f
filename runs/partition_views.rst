Partition timing views
======================

The top is signed off with the partition's Liberty views, one for each corner,
written by ``flow/refs_part/views.tcl`` from the routed partition. We
checked them twice: each arc against the same path on the partition's own
layout, and the top timed with them against flat timing of the same
netlists and parasitics. The partition is refs_part route 2 (``final.odb``,
netlist sha256 ``30c8e1fa4650``, views ``2f04a6e2`` slow, ``6e251e24``
typical, ``fd80fc04`` fast) and the top is refs_top route 4 (netlist
``55cd5693b7b8``, SPEF ``bda208a43da9``), both with their ``final.spef``.
The scripts are ``scripts/check_views_part.tcl``,
``scripts/check_views_top.tcl`` and ``scripts/check_views``, run by
``mk/views_check.mk``.

Views against the partition's layout
------------------------------------

The layout session reads the constraints exactly as the view session does
(func, no driving cell, scan enable and BIST select free) and measures each
output's arrival from the clock edge at ``core_clk``, and each input's
setup and hold as an arc: the data delay less the capture clock's latency
plus the register's check, worst over the registers it reaches. The view
is timed in a wrapper with the top's 5% derates, 5 fF on the outputs and an
ideal clock edge, as the layout session has. The view's delay arcs carry no
derate, and the top's constraints apply it. Its checks carry the partition's
derate already.

With test_mode low every arc agrees at every corner. The view is
pessimistic by at most 0.95 ps at slow, 0.65 ps at typical and 0.52 ps at
fast, and optimistic by at most 0.01 ps. The fast view has fast delays:
its latest clock-to-output is 296.4 ps, against 380.6 ps typical and
527.8 ps slow, each within a picosecond of the layout at that corner.

================ ======== ======== ========== ===========
Outputs, slow    Layout   View     Launching  Rest of
(worst, ps)                        register's the path
                                   clock
================ ======== ======== ========== ===========
``cs_*``         352.9    353.5    161.7      191.2
``srch_*``       526.9    527.8    160.5      366.4
``tin_ready``    509.3    510.0    160.5      348.8
``bist_*``       390.5    391.0    159.3      231.2
``scan_out``     370.7    371.3    159.8      210.9
================ ======== ======== ========== ===========

The gap to the partition's own port figures is its clock insertion delay.
A view arc counts from the clock pin, so it holds the 160 ps from the pin to
the launching register, while the port budgets count from the register
nearest the mean arrival (``u_pred.left_below_q1[6]``, 160.8 ps late at
slow) and see only the rest, 191 ps for ``cs_data``. The same split, with a
trial tree, gave the 380 ps against 214 ps noted at the top's placement.
At typical the clock part is 123.0 ps of 248.6 ps, at fast 101.2 ps of
189.5 ps.

With test_mode high (shift and capture) the raw reset passes the reset
bypass to every register and to ``tin_ready`` and ``srch_req_ready``, in
342.8 ps at slow. The views had no such arcs, because they are written with
test_mode at 0.

Top with the views against flat timing
--------------------------------------

Both models read the top's netlist and SPEF and the top's constraints for
each mode, and the flat one the partition's netlist and SPEF for each copy,
with the SRAM derate that the partition's constraints set. For each
partition pin we take the worst path through it whose end is captured (a
check or a port), and for the paths that meet no partition the worst path to
each endpoint. The port budgets count from the register nearest the mean
clock arrival, which is a top register with the views
(``u_merge.g_fill[2].g_word[2].word[38]``, 653.5 ps late at slow) and a
partition register flat (638.5 ps), since flat timing counts the partitions'
registers too. That moves the raw slack of port paths by up to 51 ps, so the
comparison takes that reference out of every port path (input arrival,
reference latency and reconvergence credit). Differences are view minus flat
on that slack, so a positive one is optimistic.

Func mode with the current views, worst slack of each class in ps:

============== ========= ========= ========= ====== ========= ========= ======
Class          Check     View, SS  Flat, SS  Diff   Diff, TT  View, FF  Diff
============== ========= ========= ========= ====== ========= ========= ======
top to part    setup     54.5      52.4      +2.1   +1.5      267.9     +1.1
top to part    hold      151.2     153.5     -2.4   -1.8      60.1      -1.3
part to top    setup     54.0      57.1      -3.1   -2.1      435.4     -1.4
part to top    hold      109.0     107.0     +2.0   +1.5      42.3      +1.1
top internal   setup     17.2      17.2      0.0    0.0       184.8     0.0
top internal   hold      26.0      26.0      0.0    0.0       7.6       0.0
port to part   setup     8.2       21.3      +1.9   +1.6      256.7     +1.2
port to part   hold      84.5      76.6      -2.4   -1.9      24.0      -1.4
port to part   max delay 300.1     163.4     +136.7 +104.5    615.4     +86.1
part to port   setup     47.2      56.6      -3.3   -2.2      262.3     -1.5
part to port   hold      81.1      101.8     +2.0   +1.4      25.8      +1.0
part to port   max delay 1704.2    1868.8    -164.5 -124.0    3057.0    -101.4
port to top    setup     14.8      29.9      0.0    0.0       221.9     0.0
port to top    hold      56.5      46.1      0.0    0.0       22.6      0.0
top to port    setup     92.5      41.0      0.0    0.0       240.9     0.0
top to port    hold      64.8      48.6      0.0    0.0       26.2      0.0
============== ========= ========= ========= ====== ========= ========= ======

The other modes give the same differences on the classes that cross a
partition, except on the raw reset (below). Paths that meet no partition
agree to 0.04 ps in every mode and corner.

Causes
------

The reset pin. The partition's reset arc is the recovery check of its reset
synchronizer, counted like any check from the synchronizer's clock, so it
subtracts about 160 ps of insertion delay (-113.2 ps at slow). The top
bounds ``core_rst_n`` by a maximum delay that ignores clock latency, so with
the view the reset had 137 ps (slow), 105 ps (typical) and 86 ps (fast) more
than flat timing gives it, in func and bist. In shift and capture the
missing test-mode arcs made it worse: 5.5 ns and 912 ps on the reset pin,
and 81 ps through ``u_part7/tin_ready`` in shift.

The clock pin. The partition's clock port is on the south edge at
x = 85.3 um and its root buffer ``clkbuf_0_core_clk`` stands at (74.1,
78.3) um, so 89.6 um of wire (1.71 kOhm, 9.7 fF) runs unbuffered from the
pin. The view can only carry it as 11.95 fF on the pin, so the top's buffer
that drives the pin is timed against the whole capacitance, where flat
timing sees the wire's resistance shield most of it::

    view  58.36  489.39 ^ clock_leaf_3_1/Y (BUFx12f_ASAP7_75t_L)
    flat  55.75  486.79 ^ clock_leaf_3_1/Y (BUFx12f_ASAP7_75t_L)

With the views the clock reaches the eight partition pins 2.5 to 2.6 ps
later at slow (2.1 to 2.2 ps on the early side), 2.0 to 2.1 ps at typical
and 1.5 to 1.7 ps at fast. That makes the views optimistic on setup into
the partitions and on hold out of them, by up to 2.1 and 2.8 ps on single
paths at slow. The views themselves are right here, as the layout
comparison shows, and ``views.tcl`` can't mend it.

Two differences are pessimistic and stay. The clock-to-output arcs hold the
insertion delay, which the top's maximum delay to ``scan_out`` ignores flat,
so that bound reads 164.5 ps worse with the views. In capture the ready
outputs keep their func arcs beside the test-mode ones, up to 44 ps worse.

Fix
---

``views.tcl`` now writes two more models with ideal clocks, with test_mode
at 0 and at 1, and takes the reset's arcs from them. The reset pin gets
their checks in place of its own (27.3 ps at slow with test_mode low,
621.2 ps high), and the ready outputs get the test-mode arcs from
``core_rst_n``. Every new arc carries ``when`` on test_mode, which case
analysis at the top decides, so func and bist see only the first set. The
timer of these checks and the one that sign-off runs both honor it: in a
wrapper the reset reaches ``tin_ready`` only with test_mode at 1 (294 ps at
slow).

For the clock pin we propose that the partition's clock stage puts its root
buffer at the clock port, so that the pin's load is a buffer input and the
view is exact. To try it without a new layout, we took the wire's
resistance out of the partition's SPEF, wrote views from it and timed flat
on it. The eight clock buffers then agree to 0.00 ps, and in func no class
is more than 0.05 ps optimistic at any corner, and no single path more than
1.44 ps. Once the partition is rebuilt with the buffer at its pin, the views
and the top must be rebuilt and timed again.

Worst optimism of any class at slow, in ps (single paths in brackets):

================== ================= ================= ==================
Mode               Current views     Views with the    Also without the
                                     reset fix         clock wire
================== ================= ================= ==================
func               +136.7 (+136.9)   +2.1 (+2.8)       +0.02 (+0.74)
shift              +5,514 (+5,532)   +2.1 (+2.8)       not run
capture            +894.1 (+912.0)   +2.1 (+2.8)       not run
bist               +136.7 (+136.9)   +2.1 (+2.8)       not run
================== ================= ================= ==================

With the reset fix the reset pin reads 7.7 ps worse than flat in func
(3.4 ps at fast), and the test-mode reset paths agree to 0.11 ps.

The checks
----------

``make views_check_inputs`` copies both levels' final files,
``make views_check_part`` compares each corner's view with the layout with
test_mode low and high, and ``make views_check_top VIEWS_MODES="func shift
capture bist"`` times the top both ways. A view fails if an arc is more
than 0.5 ps optimistic or missing, a class's worst slack is more than 0.5 ps
better than flat, or a single path more than 2.0 ps better. The 0.5 ps is
table lookup between index points. The 2.0 ps is for the output ports: a
view drives the top's wire from tables, where flat timing has the port
buffer drive it, and with the clock wire taken out single paths still moved
by up to 1.44 ps (``bist_fail_addr[7]`` at fast, setup). ``make
views_check_bad`` gives the fast view for the slow corner, and both
comparisons fail it as optimistic (clock-to-output 173 ps short, a class
229 ps better than flat). A missing or unfinished table fails.

The part check fails the current views on the four missing test-mode arcs
at each corner, and passes views written by the new ``views.tcl``. The top
check fails both, the new views on the clock pin alone.

Not done
--------

The views in ``build/refs_part`` are not rebuilt, so sign-off still reads
the old ones. The clock stage is unchanged. Both models read the levels'
``final.spef``, not fresh extraction as sign-off does, nor the parasitics
that flat timing writes for itself. The top was timed from route 4, which
has since been rebuilt.
