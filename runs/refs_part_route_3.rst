refs_part route 3
=================

Route 3 is the partition with a ``BUFx12f`` at its clock pin
(``flow/refs_part/clock.tcl``, commit ``a1942db``), built from the scan stage
on. Everything else is as in route 2.

Cause
-----

The partition's clock pin fed 89.6 um of unbuffered wire (1.71 kohm,
9.7 fF) to the root of its tree. The timing view can show that wire only as
a lumped 11.95 fF on the pin, so the top's clock buffer into a partition was
timed 2.5 to 2.6 ps slower with the views than flat (58.36 against 55.75 ps
on ``clock_leaf_3_1`` at the slow corner), and the views were up to 2.1 ps
optimistic on setup into the partitions and 2.8 ps on hold out of them
(runs/partition_views.rst).

Fix and result
--------------

The buffer at the pin leaves the pin one cell input. The top's clock buffers
then agree with flat timing within 0.05 ps. The partition's registers are
clocked about 20 ps later, which its own timing absorbs, and the top pays it
in hold delay at the partition inputs.

============================== ============= =============
Figure                         route 2       route 3
============================== ============= =============
setup, sign-off, SS (ps)       +35.7         +35.6
hold, sign-off, FF (ps)        +12.6         +12.9
hold buffers, partition        3.90%         3.98%
clock latency, SS (ps)         \-            177.3
============================== ============= =============

The whole sign-off of route 3 (``signoff run signoff/refs_part.toml``) passed
every check but ``record``, which still held route 2's figures and the old
block interval; the recorded figures were renewed from this run.
