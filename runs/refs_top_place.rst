Top placement
=============

The top was placed with the eight partitions as macros, at the slow corner
with the func constraints and ideal clocks.

With stand-in partition views
-----------------------------

The first top placement (commit ``a82a0fa``) used a partition abstract of
166 x 145 um and timing views written by hand, since the partition had no
views yet. It reached setup WNS -9.4 ps and TNS -27.3 ps. The worst path ran
from the raw ``core_rst_n`` to ``axi_bready`` (-4.8 ps): synthesis had built
the reset synchronizer's test-mode bypass as an OA222 cell with a consensus
term, so the raw reset stayed live behind it with ``test_mode`` at 0. The
bypass is now one AND-OR cell instance in ``refs_reset_sync`` (commit
``159afc3``), which blocks the raw reset in functional mode.

On the placed partition views
-----------------------------

``make DESIGN=refs_top place`` now writes the partition's abstract and its
slow, typical and fast views from the placed partition, each in a session of
its own, and synthesizes the top against the slow view. From commit
``1b10f12``::

    setup WNS      17.9 ps
    setup TNS       0.0 ps
    hold WNS        5.8 ps
    instances     43511
    cell area  206753.4 um2 (cells, taps and macros)
    utilization    78.6 %

The die is 1,466.8 x 179.28 um, 38.8 um longer than the first outline
because the partitions are 170.64 um wide. Global placement ended with an
overflow of 0.099. A trial global route, not part of the flow, ended with no
overflow after three extra passes, with its tightest spot at 117% in the
band under the middle partitions.

The partition views are estimates: they come from the placed partition with
a trial clock tree and ideal clocks, and their clock-to-output arcs (about
380 ps late for ``cs_data``) are pessimistic against the partition's own
timing (214 ps). The reason is not yet known. Fast-corner hold at the top
was not run.
