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

With a buffer at the clock pin
------------------------------

The partition was rebuilt with a ``BUFx12f`` at its clock port
(``clock_pin_buffer``), as proposed above, and its views were written by the
current ``views.tcl`` (netlist ``f71e67fedc60``, SPEF ``879c7e89fdd8``,
views ``c15ce4a8`` slow, ``9e873a82`` typical, ``32c17f91`` fast). The top
is the one with the new power grid and placement, placed with the earlier
views (netlist ``403533b968e0``, SPEF ``5e8c65820f7e``). Both checks ran in
all four modes.

The part check passes. No arc is more than 0.01 ps optimistic at any corner,
and with test_mode low none is more than 0.60 ps pessimistic. The buffer did
what it was meant to do at the top: the top's buffers that drive the eight
clock pins now reach them 0.03 to 0.05 ps later with the views than flat,
against 2.5 to 2.6 ps before, and setup into the partitions agrees to
0.07 ps. The top check failed 15 times, on two causes::

    FAIL func fast: the view is optimistic on 32 port_to_top max_delay paths, by up to 9.93 ps at u_relay7.main_word[44]$_DFFE_PP_/SI
    FAIL func typ: the view's worst part_to_top setup slack is 0.57 ps better than flat (287.42 against 286.85 ps)
    FAIL shift fast: the view's worst part_to_port setup slack is 0.84 ps better than flat (3256.55 against 3255.71 ps)

Scan input bounds
~~~~~~~~~~~~~~~~~

The 32 paths run from ``scan_in[i]`` to the first flop of top slice i, under
the 10 ns maximum delay that the at-speed modes put on the scan inputs. None
of them meets a partition. Their start is the input delay, which counts from
the clock arrival at the port budgets' reference register, and
``-ignore_clock_latency`` drops only the launching clock's latency, not
that reference. The two models choose different reference registers
(``u_merge.g_fill[3].g_word[5].word[5]`` at 401.23 ps with the views,
``u_part4/u_search.srch_rsp_data[99]`` at 411.16 ps flat, at fast), and
the check took the reference out of every port path except a maximum delay.
All 32 paths differed by exactly the gap between the two references, 2.19,
5.56 and 9.93 ps. The check now takes the input arrival out of a maximum
delay from a port as well, and these paths agree to 0.01 ps. The fast view
given for the slow corner still fails on the 8 reset paths into the
partitions, which take the same branch (18.8 ps optimistic).

Partition output nets
~~~~~~~~~~~~~~~~~~~~~

The class failures are real and come from the resistance between each
partition output buffer and its pin. ``cs_data[44]`` is driven by
``output1534`` (``BUFx4``) 1.4 um inside the south edge, through four vias
up to the M5 pin, 110 Ohm and 0.16 fF in all. A view arc holds that resistance
only in its tables against a lumped load. The delay comes out right, but the
slope does not, because flat timing adds the resistance times the top's wire
capacitance to the wire's delay, and so to the slope at the first top cell,
where the view starts the top's wire at the pin with the table's slope. The
worst path of the class at typical, ``u_part2/cs_data[44]`` to
``u_relay2.main_word[44]``:

================================== ============== ============== ===============
First top cell ``load_slew17229``  Arrival at A   Slope at A     Arrival at Y
                                   (ps)           (ps)           (ps)
================================== ============== ============== ===============
View                               656.07         67.38          707.15
Flat                               656.01         69.88          707.71
Flat, port net without resistance  655.24         66.28          706.04
================================== ============== ============== ===============

``u_part7/scan_out[3]`` in shift at fast shows the same, 70.1 against
73.3 ps at the first cell. To confirm it, we set the resistors of the partition's 213 output
nets to 1 mOhm in a copy of its SPEF, wrote views from that copy and timed
flat on it. Every class then agrees within 0.06 ps, and no single path is
more than 0.07 ps optimistic in any mode or corner. The 1.44 ps single path
that set the 2.0 ps path limit above (``bist_fail_addr[7]``, a south output)
is of the same kind.

The error grows with the top's wire on the pin. The north outputs drive the
top's port buffers right above them, at most 1.2 fF, while 491 of the 656
south outputs (``cs_*``, ``bist_fail*``, ``scan_out``) see 5 to 26 fF of
band wiring before the first top cell. Worst single path, setup, over the
four modes:

============== ======== ======== ======== ========
Top wire (fF)  Outputs  Slow     Typical  Fast
============== ======== ======== ======== ========
under 5        1213     0.05     0.09     0.09
5 to 10        158      0.04     0.25     0.44
10 to 15       196      0.23     0.76     0.90
15 to 20       106      0.93     1.61     1.62
20 to 30       31       0.74     1.37     1.50
============== ======== ======== ======== ========

A Liberty view has no series resistance at a pin, and the right slope
depends on the top's wire, so ``views.tcl`` can't carry this. The 110 Ohm
is the via stack from M1 to the M5 pin and 1.3 um of M3, which the partition
can't shorten much either. We propose that the top's placement puts a buffer
right at each south output pin of every partition, as it does for the north
ports, so that no partition output drives more than about 1 fF of top wire.
That is 82 buffers a partition. The worst part to top setup slack at slow is
2.41 ps, so each such buffer must take the place of the first repair buffer
on its net, not add a stage.

Results
~~~~~~~

Worst optimism over the four modes, class worst slack and single path, in ps:

======================== ====== ============= ============== ===============
Class                    Corner As run        Scan input fix Port nets
                                                             without
                                                             resistance
======================== ====== ============= ============== ===============
port to top, max delay   slow   0.00 (2.19)   0.00 (0.03)    0.00 (0.01)
port to top, max delay   typ    0.00 (5.56)   0.00 (0.04)    0.00 (0.00)
port to top, max delay   fast   0.00 (9.93)   0.00 (0.04)    0.00 (0.01)
part to top, setup       slow   -0.62 (0.78)  -0.62 (0.78)   -0.38 (-0.11)
part to top, setup       typ    0.57 (1.37)   0.57 (1.37)    -0.08 (-0.06)
part to top, setup       fast   0.00 (1.50)   0.00 (1.50)    -0.06 (-0.03)
part to port, setup      slow   -0.37 (0.93)  -0.37 (0.93)   -0.37 (-0.11)
part to port, setup      typ    0.74 (1.61)   0.74 (1.61)    -0.35 (-0.07)
part to port, setup      fast   0.84 (1.62)   0.84 (1.62)    -0.06 (-0.04)
part to top, hold        slow   -0.20 (0.72)  -0.20 (0.72)   -0.04 (-0.02)
======================== ====== ============= ============== ===============

With the scan input fix the top check fails 6 times, all on the output nets
at typical and fast (part to top setup in every mode at typical, part to
port setup in shift at typical and fast). The last column is a trial on
edited parasitics, not a layout. The maximum delay to ``scan_out`` through a
partition stays pessimistic, by 185.9 ps at slow against 164.5 ps before,
since the insertion delay that the clock-to-output arcs hold grew from
160.5 to 186.5 ps with the new buffer.

Not done
~~~~~~~~

The top was not placed again with buffers at the south pins, so the
proposal's effect is estimated from the north outputs and from the trial
above. The views were not changed.

Output resistance in the views
------------------------------

A Liberty view has no series resistance at a pin, but we can put its effect
on the slope into the tables. ``scripts/view_output_slope`` runs in the
views step after each corner's model is written. For every output it takes
the resistance from the output buffer to the pin in the parasitics that the
view session extracted (98 to 161 Ohm, 116 Ohm median) and adds
ln(9) R C to the output's transition tables at each load index C, ln(9)
being the 10 to 90% time of an RC step at the view's own slew thresholds
and derate. Only the late arcs take it. The early arcs keep the faster
edge, which is the safe side for hold. ``make views`` calls it from the rule
that writes each ``refs_part_<corner>.lib``, and a view that it can't adjust
(an output without a net in the parasitics, or a view adjusted already) is
deleted, so the step fails.

The delay tables are left alone. The view's arrival at the first top cell
was already within 0.06 ps of flat timing on ``u_part2/cs_data[44]``, and
the Elmore term R C of that net would add 1.7 ps (110 Ohm, 15.6 fF). The
longer slope moves the delay to the pin by 0.5 to 0.8 ps by itself (on the
five paths we traced), through the timer's driver model.

At typical, late arcs, the first top cell is ``load_slew17229`` on
``u_part2/cs_data[44]`` and ``_45852_`` on ``u_part3/cs_data[53]``:

=========================== ======== ============ ========== ============
Output                      Model    Arrival (ps) Slope (ps) At Y (ps)
=========================== ======== ============ ========== ============
``u_part2/cs_data[44]``     Flat     656.01       69.88      707.71
``u_part2/cs_data[44]``     Before   656.07       67.38      707.15
``u_part2/cs_data[44]``     After    656.51       68.53      707.87
``u_part3/cs_data[53]``     Flat     675.17       126.78     754.04
``u_part3/cs_data[53]``     Before   674.76       122.50     752.77
``u_part3/cs_data[53]``     After    675.08       123.15     753.22
=========================== ======== ============ ========== ============

The added slope reaches the first cell only in part, because the top's timer
reads the table at the effective capacitance of the top's wire, and on a
long wire (``cs_data[53]``, 20 fF) that is well below the total. Single
paths from the south outputs still spread over about 2.5 ps around flat
timing, as before, and the correction moves that spread to the pessimistic
side.

We tried the combinations on two of the failing sessions, func at typical
and shift at fast, with views written from the same layout. Class worst
optimism, and in brackets the worst single path, in ps:

=================================== ============= ============= ==============
Slope added                         Part to top   Part to top   Part to port
                                    setup, typ    hold, typ     setup, fast
=================================== ============= ============= ==============
none (as before)                    0.57 (1.37)   -0.09 (0.28)  0.84 (1.62)
root sum of squares, every arc      0.54 (1.35)   -0.09 (0.33)  not run
half of ln(9) R C, every arc        0.22 (1.10)   -0.01 (0.79)  0.62 (1.45)
ln(9) R C, every arc                -0.16 (0.83)  0.07 (1.45)   0.38 (1.26)
ln(9) R C, late arcs only           -0.16 (0.83)  -0.13 (0.28)  0.38 (1.26)
=================================== ============= ============= ==============

The root sum of squares hardly moves a slope of 40 to 60 ps. With the whole
term on every arc the full check failed 4 times at slow, on one hold path
(``u_part2/cs_data[43]``, 2.29 ps optimistic in each mode), since the longer
edge delays the early arrival as well. With the term on the late arcs only
the full check passes.

Results with the adjusted views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is the one with the buffer at its clock pin (views
``216c0249`` slow, ``05adb283`` typical, ``4fcc0626`` fast) and the top is
the same as above. Both checks ran in all four modes, and the top check
passes where it failed 6 times. Worst over the four modes, in ps:

==================== ====== ============== ===============
Class                Corner Before         After
==================== ====== ============== ===============
Part to top setup    slow   -0.62 (0.78)   -1.61 (-0.02)
Part to top setup    typ    0.57 (1.37)    -0.16 (0.83)
Part to top setup    fast   0.00 (1.50)    -0.33 (1.17)
Part to port setup   slow   -0.37 (0.93)   -0.50 (-0.17)
Part to port setup   typ    0.74 (1.61)    0.02 (0.99)
Part to port setup   fast   0.84 (1.62)    0.38 (1.26)
Part to top hold     slow   -0.20 (0.72)   -0.24 (0.72)
Part to top hold     typ    -0.09 (0.28)   -0.13 (0.28)
Part to top hold     fast   -0.10 (0.22)   -0.13 (0.22)
==================== ====== ============== ===============

Part to port hold is unchanged (at most 0.30 ps on a path), and the classes
that meet no partition output move by at most 0.02 ps. The largest optimism
left is 0.38 ps on the class and 1.26 ps on a single path, part to port setup
in shift at fast. The largest pessimism is at slow, where single paths from
the south outputs are up to 2.88 ps worse than flat and part to top setup
1.61 ps worse as a class, a class that was 0.62 ps pessimistic before. The part check still passes, and ``make
views_check_bad`` still fails the fast view given for the slow corner.

The buffers at the south pins proposed above would remove the cause, and
are still the better fix. The views step now rebuilds when the slope script
changes, since ``views.inputs`` hashes it.


Delay term
----------

On the top rebuilt for the closing run (trial h3 in the trial record), the
slope alone left one class over the bound::

    FAIL shift fast: the view's worst part_to_port setup slack is 0.52 ps better than flat (3250.50 against 3249.98 ps)

The late delay tables of each output now also take ln(2) R C of its pin
resistance. The view's delay to the pin already held the resistance, so this
makes the late arcs pessimistic by up to about 1.5 ps at the largest load,
and the early arcs keep neither term. With those views and h3's netlists and
parasitics, ``make views_check_part views_check_top`` passes in all four
modes at the three corners (``PASS views part: 0 failures``, ``PASS views
top: 0 failures``).
