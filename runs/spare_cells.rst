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

Final build
-----------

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
