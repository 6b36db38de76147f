Spare cells at both levels
==========================

Both levels were built from synthesis to their last stage (refs_part eco,
refs_top patch) with the spare clusters of Specification, Spare cells, and
compared with the layouts of release 1.1 (commit ``3f365b9``). The flow
figures below are from each level's final stage summary
(``reports/eco_summary.rpt`` and ``reports/patch_summary.rpt``).

Spare flops as tree sinks
-------------------------

The first build put the spare flops on ``core_clk`` before the tree, so that
the tree builder took them as sinks. The partition then met timing with
margin, but its insertion delay moved from 647.4 to 660.8 ps at the slow
corner, and the top, balanced to it, closed with far more hold buffers::

    region centre registers  682.9 /  378.8 ps ( 8350), partitions  660.8 /  396.6 ps, gap  -22.1 /   17.8 ps
    hold buffers 12705, 1016.3 um2, 11.91 % of 8532.7 um2 of standard cells

That is over the 10% limit, with the top's FF hold at +0.6 ps. A top built
without spares on that partition closed its ECO stage with 8.68% of hold
buffers, so about 0.9 points came from the partition and the rest from the
top's own 90 spare flops, 18 of which joined region 0's tree, most of them
up the west end. The spare flops now stay on the clock port's net through placement,
leave it before the tree is built, and join the leaf net of the nearest
register afterwards (commit ``ca14eed``). The trees then have the same sinks
as without spares.

Spares inside placement (ca14eed)
---------------------------------

The partition's insertion delay still came out 8.5 ps later than in release
1.1 (655.9 against 647.4 ps), because the spares move cells a little at
legalization and every later step follows from that. The top's hold buffers
rose by 1.8 points and stay under 10%.

================================ ============== ============== ============== ==============
Figure                           refs_part 1.1  refs_part      refs_top 1.1   refs_top
================================ ============== ============== ============== ==============
setup WNS, slow (ps)             +28.7          +33.6          +6.1           +15.4
hold WNS, fast (ps)              +13.2          +14.6          +6.8           +9.5
hold WNS, slow (ps)              +35.6          +40.2          +25.7          +28.5
hold buffers, share of cell area 3.98%          3.86%          7.84%          9.63%
standard cells (um2)             4,171.4        4,234.9        8,202.6        8,569.6
spare cells, clusters            none           375, 25        none           675, 45
spare area, share of final cells \-             54.3, 1.28%    \-             97.8, 1.14%
utilization                      51.8%          52.1%          80.1%          80.2%
================================ ============== ============== ============== ==============

Sign-off's timing checks on the partition (``signoff run signoff/refs_part.toml
--only constrained,clocks,slack,electrical,structure,placement``) passed all
six, with the spare flops clocked and nothing unconstrained. Over the four
modes setup has +37.9 ps and FF hold +13.9 ps, against +35.6 and +12.9 ps in
release 1.1::

    PASS  constrained  33 of 33 items passed, 763 s
    PASS  clocks       20 of 20 items passed, 763 s
    figures: ... setup_slack_ns=0.037868 hold_slack_ns=0.013941 timed_endpoints=58651

Sign-off's slack check on the top (``signoff run signoff/refs_top.toml --only
slack,constrained``) fails. Its func and capture modes at SS end 6.1 ps short
on a BIST result path from ``u_part6`` into its relay, where release 1.1
had +14.8 ps over all modes, while the flow's own patch summary reads
+15.4 ps. FF hold reads +4.3 ps against +5.3 ps::

    Startpoint: u_part6 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_relay6.result_stage[5]$_SDFF_PP0_
         1   15.8683    0.0789    0.4188    0.8964 ^ u_part6/bist_fail_addr[5] (refs_part)
                        0.0302    0.0007    1.5101 ^ u_relay6.result_stage[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                           -0.0061   slack (VIOLATED)

The path leaves the partition 8.5 ps later than before, with its insertion
delay, and the flow and sign-off disagree on it by 21 ps, so the top's ECO
stage did not see it. The bist mode and the constrained check had not ended
when this record was written. The top is therefore not ready for sign-off
with spares. A placement of the partition's spares that leaves its other
cells where they are (into free sites after legalization, with the cells
locked) would keep the partition's tree and views as in release 1.1, and is
the next thing to try.

The top's global route now ends 3,911 tracks over the adjusted capacity on
3,860 gcell edges, against 1,392 tracks in release 1.1. The spares take band
rows, where all of the top's east-west wiring runs. Detailed routing still
ended with no violation::

    [INFO GRT-9010] 3860 gcell edges exceed the adjusted capacity by 3911 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (662.3, 23.9) (664.6, 26.2) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

The spare cells leak at most 33 nW a cluster by the SS Liberty at 100 C in
their worst input state, 0.8 uW in a partition and 1.5 uW at the top, next
to 37.7 mW a partition. The clock power of the spare flops was not measured.
On the partition's final netlist the scan shift and reset simulations pass
(``make verify_scan_part verify_reset_part``: ``SCAN PASS: 4 chains``,
``RESET PASS: 5 control outputs known``), ``make lec`` proves the placed
netlist equal to the RTL, and the chain checks of both levels pass with the
spare flops counted apart (50 and 90). Neither level had a whole sign-off run
on this build: sign-off's equivalence (the spare flops are registers that the
synthesized netlist lacks), DRC, LVS and IR drop were not checked, nor the
top's and the whole chip's simulations.

Spares after placement (01a7b69)
--------------------------------

The spares now go in at the end of the placement stage, after repair, and
the design's cells are held (LOCKED) while the spares are legalized into free
sites. The design's own placement is then the one it has without spares: the
partition's placement summary differs only in its cell count and area. The
partition's tree came out within 1 ps of release 1.1 (170.9 to 232.6 ps at
the slow corner, against 170.2 to 231.8 ps), and its timing views moved by
less than before, though by up to 12 ps at single pins, since the router
draws every net anew.

The partition passes sign-off as it is. The whole run at ``01a7b69``
(``signoff run signoff/refs_part.toml``) gave::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=37.774 period_ns=0.943 setup_slack_ns=0.046368 hold_slack_ns=0.013339

The top did not close. Its timing-driven placement follows the partition's
views, so every copy of its placement, tree and repair came out different,
and its hold repair needed 10.73% of its cell area in ``BUFx2`` hold
buffers. A build with the same partition and no spares at the top needed
10.01%, so the top's own spares are not the cause. Traced from each hold
buffer back to the cell that drives its chain, the growth is on scan paths
between the merge's registers (4,581 buffers behind merge flops, against
3,267 in release 1.1) and on ``srch_rsp_data`` (647, against under 100),
whose fastest clock-to-output in the partition's fast view fell by up to
12.4 ps at single pins.

Hold buffers of the kit (ab985f4)
---------------------------------

The flow bars every ``xp`` size, which also bars the kit's hold buffers
``HB1xp67`` to ``HB4xp67``. They give more delay for their area than
``BUFx2``, so the top's hold repair now frees them for its own call and bars
them again afterwards. The rest of the flow is unchanged.

================================ ============== ============== ============== ==============
Top, flow's final summary        release 1.1    spares, BUFx2  no top spares  spares, HB
================================ ============== ============== ============== ==============
setup WNS, slow (ps)             +6.1           -7.3           -2.5           -0.0
hold WNS, fast (ps)              +6.8           +9.8           +9.0           +9.6
hold buffers, share of cell area 7.84%          10.73%         10.01%         7.06%
standard cells (um2)             8,202.6        8,547.2        8,401.5        8,211.2
global route, tracks over        1,392          5,030          5,316          5,456
================================ ============== ============== ============== ==============

The last column is the layout of ``ab985f4``. Its 9,196 hold buffers are
7,247 ``HB1xp67``, 1,049 ``HB2xp67``, 749 ``HB3xp67`` and 125 ``HB4xp67``,
and every routing stage ended with no violation. ``make chip_targets`` on
it passes (partition 4.00%, top 7.06%, chip 4.60% of hold buffers, spares
1.28% and 1.19%). Sign-off's slack check alone, run on the same layout
from a scratch clone, passed with FF hold at +8.5 ps. Its setup figure reads
0.0 ps, because five scan paths from the merge into lockup latches under
``u_part6`` and ``u_part7`` arrive after the latch opens and borrow from it
(98.5 ps at ``scan_lockup_25``, from ``u_merge.axi_wdata[62]``). Release 1.1
had no borrowing, so its +14.8 ps and this figure do not compare, and the
worst flop-to-flop setup of this layout was not read.

What is still open
------------------

``make flat_timing`` on the layouts of ``ab985f4`` fails on core skew:
149.3 ps at the slow corner against 100 ps (95.4 ps at the fast corner).
Setup is -0.0 ps for the same latches, FF hold +9.4 ps. The earliest pin is
``u_relay7.part_cfg_width_tiles[7]`` at 535.9 ps, in region 6's tree, and
the latest ``u_merge.axi_wdata[17]`` at 685.2 ps, behind three delay buffers
in front of its port clock gate. The ECO round put 164 of those delay
buffers in, against 56 in release 1.1, because the enables of the output
stage's port gates missed by up to 28.6 ps in this placement.

The spare flops of the west end hang on the nearest register's leaf net,
and the nearest registers are the APB unit's, up to 179 um away. The flow's
latency report of ``apb_clk`` then spans 242.8 to 379.0 ps, against 232.7
to 294.6 ps in release 1.1. A spare flop should take the nearest leaf
buffer within reach instead.

The top's global route ends 5,456 tracks over its adjusted capacity
(run record refs_top_band_7 has the cause).

The whole sign-off of both levels at ``ab985f4`` (``--record``, 22:50 to
01:05 UTC) gave SIGNOFF PASS for the partition (28 passed) and SIGNOFF FAIL
for the top, 28 passed and ``clocks`` failed on the two faults above::

    fail port_skew/func/SS/core_clk: 0.057129 ns (at most 0.04715), u_merge.axi_wdata[369]$_DFF_P_/CLK at 0.6946, mean 0.6375; 153 of 626 port registers over
    fail slew/func/TT: 168.28 ps (at most 60), spare_44_flop_1/CLK; 40 of 11724 pins over

The top drew 316.5 mW. ``make verify``, ``make chip_targets`` and the views
check passed on these layouts. ``make ir_pins`` did not run, because it was
started while the top's sign-off was still writing its power files. All four
misses stand in ``signoff/pending``.
