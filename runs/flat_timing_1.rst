Flat timing 1
=============

This is the first flat run of the whole chip: the top's routed netlist with
the partition's routed netlist linked in eight times, each level's own
extracted parasitics (the partition's read once for each of ``u_part0`` to
``u_part7``), and the top's four mode SDCs. Every mode was timed at SS for
setup and hold and at FF for hold, one corner to a session, with the SDCs'
5% derates and 28/8 ps uncertainty, and 10% derates on the SRAMs as the
partition's own SDC sets them. The scripts are at commit ``37403a2``
(``make flat_timing``, ``make chip_targets``). Eight sessions took 100 s
with three threads.

Inputs
------

The inputs were copied by ``make targets_inputs`` with their hashes, so the
run can be repeated while the levels are rebuilt.

========================= ============================================== ==========
Input                     Source                                         sha256
========================= ============================================== ==========
partition netlist, layout refs_part route 2 (flow at ``02dbc72``)        ``30c8e1fa``
top netlist, layout       the top's routed and ECO'd layout of 13:53 UTC ``7dbee9b3``
                          (flow after ``b389535``), no run record yet
top constraints           ``constraints/refs_top`` at ``0528c3e``
========================= ============================================== ==========

Each level's SPEF was extracted from its own final database with the kit's
rules and cut resistances (``scripts/level_parasitics.tcl``). On the
partition alone, this extraction reads 8% more capacitance than sign-off's
and was 5 ps more pessimistic in setup (+37.1 against +42.2 ps, SS) and
0.8 ps in hold (-1.5 against -0.7 ps, FF), on the layout of sign-off's run
of refs_part route 1. The 33 drivers without parasitics are unloaded carry
outputs of full adders (three in each partition copy, nine at the top).
Every other loaded net is annotated, and the timer joined the partition's
port nets to the top's without a warning. (With the top's placed netlist and
no top SPEF, 3,422 partition loads on 415 nets were left unjoined.)

Results
-------

Figures in ps. The crossing columns are the worst paths through any pin of
a partition copy. Skew is the spread of core_clk arrival, midway between
early and late, over all 57,202 rising-edge register and SRAM clock pins of
both levels; the last column is the largest launch to capture difference
on a crossing path between two of them.

============ ========= ========== ========= ========== ========= ========== ======= =======
Session      Setup WNS Setup TNS  Hold WNS  Hold TNS   Crossing  Crossing   Skew    Launch
                                                       setup     hold               capture
============ ========= ========== ========= ========== ========= ========== ======= =======
func SS      -104.3    -34,932    -5.6      -137       -38.2     +85.5      103.7   50.0
func FF      \-        \-         -10.3     -1,427     \-        +20.3      56.0    32.4
shift SS     +2,289    0          -317.6    -23,064    +2,289    +85.5      103.7   50.0
shift FF     \-        \-         -228.0    -19,787    \-        +20.3      56.0    32.4
capture SS   -425.3    -250,820   -5.6      -137       -425.3    +85.5      103.7   50.0
capture FF   \-        \-         -10.3     -1,427     \-        +20.3      56.0    32.4
bist SS      -104.3    -34,932    -5.6      -137       -38.2     +85.5      103.7   50.0
bist FF      \-        \-         -10.3     -1,427     \-        +20.3      56.0    32.4
============ ========= ========== ========= ========== ========= ========== ======= =======

The check fails. The skew target is missed by 3.7 ps at SS. Setup fails in
func, capture and bist, and hold in every mode. Against the levels'
own figures:

============================= ================= ==========
Figure                        Level alone       Flat
============================= ================= ==========
top setup WNS, func SS        -67.7 (top ECO)   -104.3
top hold WNS, FF              +5.0 (top ECO)    -10.3
core skew, top registers, SS  \-                98.3
core skew, one partition, SS  \-                21.2
============================= ================= ==========

The chip-level targets pass on the same netlists (``make chip_targets``):

===================== ========== ========== =========== ========
Target                Partition  Top        Chip        Limit
===================== ========== ========== =========== ========
SLVT share            0.00%      0.00%      0.00%       25%
hold buffers, area    3.90%      9.22%      4.91%       under 10%
hold buffers, count   2,069      9,079      25,631      \-
utilization           51.79%     \-         \-          53%
===================== ========== ========== =========== ========

Hold buffers are the repair's instances named ``holdN``. Their counts equal
the totals of the repair's "Inserted N hold buffers" lines in each level's
logs. The flow uses LVT and RVT only, and no SLVT cell is in either
netlist. The top's hold buffers are within a point of the limit.

Findings
--------

**Raw reset in capture mode.** The worst path of the run only exists flat.
With ``test_mode`` at 1 the raw ``core_rst_n`` bypasses each partition's
reset synchronizer and reaches the synchronous resets of its registers. It
crosses the strip in 800 ps of top buffers, then spends 540 ps more on weak
rebuffers behind ``u_reset_sync.u_bypass`` in ``u_part7``::

    798.7 ^ u_part7/input1303/Y (BUFx4_ASAP7_75t_R)
    862.2 ^ u_part7/u_reset_sync.u_bypass/Y (AO22x2_ASAP7_75t_L)
   1338.4 ^ u_part7/u_search.waited[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    913.1   data required time (max_delay 943)
   -425.3   slack (VIOLATED)

The partition's timing views are written with ``test_mode`` at 0, so the
top's own timing never sees these arcs. The fix belongs to both levels. The
partition needs a buffer tree on the bypassed reset, and the top a stronger
reset route, or a bound in capture that matches how the tester uses the raw
reset. The bound must not simply be removed, because a launch-on-capture
pulse follows the reset release.

**Port budgets count from a different mean.** The SDC places port delays at
the mean core clock arrival over every register linked. Flat, the
partitions' 47,816 pins move that mean from 582.9 ps (top registers) to
616.9 ps at SS, and from 383.6 to 392.6 ps at FF. The worst crossing setup
is a north input that arrives 34 ps later than the top's own timing puts it,
after four hold buffers that the top's repair put on it::

    1040.6 v input external delay (reference u_part0/u_pred.queue0[64]$_DFF_P_/CLK)
    1063.8 v input822/Y (BUFx4f_ASAP7_75t_L)
    1213.0 v hold18345/Y (BUFx4_ASAP7_75t_R)
    1518.2 ^ u_part3/u_tin.ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
     -38.2   slack (VIOLATED)

The FF hold misses of -10.3 ps are AXI outputs (``axi_wdata``) whose
reference moved 9 ps later in the same way. Which mean the budgets should
use at chip level is open. With the top's mean both would be within 4 ps of
zero.

**Shift hold.** The worst shift hold, -317.6 ps, is from APB to core
registers at the top, such as ``u_apb.g_part[5].u_wr_crossing.acknowledge``
to its synchronizer's first stage. In shift the two clocks are timed as one
domain, and the APB tree reaches its registers about 300 ps before the core
tree. This is a top-level path and is not caused by the hierarchy.

**Skew.** Each partition copy holds 21.2 ps at SS, but the copies start 45
ps apart (``u_part6`` earliest at 596.6 ps, ``u_part2`` latest at 663.0 ps).
With the top's own 98.3 ps that gives 103.7 ps over the chip, from
``u_apb.g_part[7].u_wr_crossing.hold[6]`` to the clock pin of
``u_part2/u_bank1``. At FF the spread is 56.0 ps.

Failing cases
-------------

Each check failed on a bad input of its own, on the same copies:

- ``make flat_timing_bad`` puts twelve BUFx2 cells in front of
  ``u_part3/core_clk``. Skew rose to 399.8 ps at SS and 192.3 ps at FF, and
  FF hold fell to -104.8 ps across the boundary. The check failed on both.
- ``make chip_targets_bad`` failed a netlist with every third cell swapped
  to SLVT (33.33%), one with 6,000 more hold buffers (16.21%), and a layout
  with one more 256x128 SRAM (57.54%).
- A run with six sessions missing failed on each one that left no summary.

Not done
--------

Setup at FF is printed but not judged. Crosstalk is not modelled, and
neither SPEF holds the coupling between top wires on M7 and partition wires
below. The SRAMs have typical views only, so
every figure on an SRAM path is an estimate. The top was not at its final
version, so this run will be repeated on it.
