Top clocks and hold with spare cells
====================================

The layout of ``ab985f4`` (run record ``spare_cells``) failed the top's
sign-off on ``clocks`` and flat timing on core skew, and its setup figure
read 0.0 ps from borrowed time. This record follows each cause found on the
layouts that came after it, in the order the changes were made. The
machine was new, so the first build ran from synthesis on an empty
``build/``; later builds restarted at the first stage whose inputs changed.
Builds ran on 8 threads, some trials on 6, which gave the same figures as
8 for the same inputs. Flow figures are from
the last stage's summary (``reports/STAGE_summary.rpt``), flat figures from
``make flat_timing``.

================================ ========== ========== ========== ========== ========== ========== ========== ========== ==========
Top                              ab985f4    50f8019    trial      2c3dfe7    4441ec5    43ed4ab    18c805c    a9a8598    9d96403
================================ ========== ========== ========== ========== ========== ========== ========== ========== ==========
last stage                       patch      patch      patch      patch      holdfix    holdfix    holdfix    holdfix    holdfix
setup WNS, slow (ps)             -0.0       -0.0       -45.4      +6.0       +8.8       +14.8      +12.9      +12.9      +15.3
hold WNS, fast (ps)              +9.6       +4.8       +6.5       +4.3       +5.9       +5.4       +5.5       +5.5       +5.5
hold buffers, share of cell area 7.06%      7.22%      5.80%      7.82%      8.07%      8.67%      8.61%      8.62%      8.62%
port-gate clock delays (ECO,     164        16         \-         2 + 20     2 + 20     2 + 27     2 + 22     2 + 22     2 + 22
patch)
flat setup, slow (ps)            -0.0       -20.9      \-         \-         +14.2      +5.3       +5.4       +5.4       +5.1
flat hold, fast (ps)             +9.4       +4.8       \-         \-         +5.9       +5.8       +5.9       +5.9       +5.9
flat core skew, slow (ps)        149.3      121.2      \-         \-         65.2       79.4       68.1       66.2       66.2
global route, tracks over        5,456      4,143      3,663      4,143      4,143      4,143      4,143      4,143      4,143
================================ ========== ========== ========== ========== ========== ========== ========== ========== ==========

From ``43ed4ab`` on, the flow's figures are on wires extracted as sign-off
extracts them; before, the layout tool's extraction read the top's long
wires lighter (below), so the earlier columns' flow setup is up to 24 ps
better than sign-off's.

The trial, not kept, carried the spare flops' feeds, the region balance
without spares and the ECO round's new reading order, but neither the
template fix nor the partition balance, and moved one latch (below). The
2c3dfe7 figures
are those of a build from an empty ``build/``; an earlier build on the same
commit, whose patch stage was run on its own, read stale wires (below) and
ended at +6.2 ps setup and +2.4 ps FF hold. The flat skew of ``50f8019``
leaves the spare flops out, as the check now does; with them it read 261.7
ps.

Spare flops on feeds of their own (50f8019)
-------------------------------------------

The 40 spare flops over the clock slew limit hung on leaf nets through
branches up to 179 um long. A cluster whose nearest register is more than
40 um away now takes a chain of ``BUFx4f`` from beside that register, one
every 40 um at most, named ``clock_spare_N_K``. 16 clusters of the top take
74 buffers, and 2 of the partition 6 (their nearest registers lie 42 to
45 um away)::

    spare flops: 90 hung on register leaf nets, 16 clusters fed by 74 buffers of their own

The port-gate clock delays of the ECO round fell from 164 to 16 with this
build alone, so the ECO's count follows the placement and repair around the
output stage more than any one setting.

Flat timing on this layout failed on three counts, each with its own cause:

* Core skew read 261.7 ps, from ``spare_44_flop_0``: the spare flops at the
  end of the longest feed run about 220 ps after the registers' mean (829.3
  against 610.2 ps). Spare flops
  have their data tied and no timing path, so flat timing now counts them
  apart, and reports their arrival beside the figure (commit ``670e1f0``).
* Without them the skew read 121.2 ps. The partition copies were 58 ps
  apart: ``u_part2`` and ``u_part3`` at 626 to 648 ps, ``u_part6`` and
  ``u_part7`` at 568 to 590 ps. At the clock stage, on estimated wires, the
  eight copies stood within 4 ps (683 to 687 ps, late at the slow corner);
  routed, the four trunk stages from the centre to the western quarter
  point took 47 to 60 ps each, the eastern four 37 to 51 ps.
* Setup read -20.9 ps at ``srch1_req_ready``, a north output, behind three
  hold buffers (110 ps at the slow corner). Those came from the ECO round,
  which read the constraints before its extracted wires, so the port
  budgets' reference register was picked from a tree without wires. On the
  routed wires the port had +24.8 ps of hold before those buffers.

An earlier reading of region 6's latency as 74 ps under its balance
estimate compared the capture side's early arrival with the estimate's late
one; with both late, the region sits where the balance put it.

Lockup latch halfway (trial, not kept)
--------------------------------------

Sign-off's 0.0 ps of setup on ``ab985f4`` came from paths into the lockup
latches at the ends of the slices that join ``u_part6`` and ``u_part7``:
the latch stands next to the partition's scan input, up to 500 um from the
slice's last flop in the merge, and the 200 ps of wire before it borrowed
time at the latch. A build with that latch halfway between the two ended
with the latch's output path short instead, since it has only half a
period::

    -45.4   scan_lockup_28 (negative level-sensitive latch) to u_part7

The latch stays next to the pin. With the partitions balanced (below), the
latches under ``u_part6`` and ``u_part7`` are clocked by their region's tree,
which moves with its partition, and no path into a latch borrows at the slow
corner in the flow's reports of ``4441ec5``.

Partition balance on extracted wires (2c3dfe7)
----------------------------------------------

The ECO round now reads the extracted wires before the constraints. It then
compares the eight partition pins by the sum of their late arrival at the
slow corner and early arrival at the fast one (all copies have the same
view), and puts a ``BUFx4f`` in front of the leaf buffer and one in front of
the region buffer of each copy more than 14 ps behind the latest, round by
round::

    round 0: 47.7 47.1 0.0 1.3 59.7 77.0 101.3 102.1 ps behind the latest
    round 4: 1.1 0.0 7.3 8.6 12.9 2.7 2.6 2.9 ps behind the latest
    34 delay buffers

The clock stage's lookup of the partition's insertion delay in its view took
the slews of ``template_6``, a six-point capacitance table, for the
eight-point clock-path rows of the slow view; it now reads the row's own
template (commit ``7b0e013``). The region balance also leaves out the spare
flops, which were the only four sinks of region 7.

Stale wires and the hold fix (4441ec5)
--------------------------------------

The patch stage read ``final.spef``, which each stage that ends the layout
rewrites. Run on its own, it read the last patch's wires, not the ECO
round's; each ending stage now keeps its own (``eco.spef``,
``patch.spef``), and the patch reads the ECO round's.

The patch repairs hold to a 5 ps margin before its own port-gate delay
buffers are routed, and routed, those buffers put the output stage's
registers a little later: hold ended at +4.3 ps, on scan paths between
``u_merge.axi_wdata`` registers. A new last stage, ``holdfix``, reads the
patch's routed database and wires and repairs hold alone, without touching
a clock; it adds 381 buffers::

    holdfix: setup WNS 8.8 ps, hold WNS 5.9 ps (fast)
    hold buffers 11081, 665.3 um2, 8.07 % of 8243.8 um2 of standard cells

Flat timing on the layouts of ``4441ec5`` passes in all four modes::

    session         setup WNS        TNS  hold WNS        TNS cross set cross hold   skew    top   part x-skew  wires
    func/slow            14.2        0.0      30.4        0.0      28.0       72.7   65.2   65.2   31.4   46.9  extracted
    func/fast           192.1        0.0       5.9        0.0     253.3       26.0   45.4   45.4   26.3   24.5  extracted
      func/slow      468 spare flops, core_clk arrival 627.5 to 893.2 (latest spare_44_flop_0/CLK)

The copies now span 625.7 to 657.1 ps at the slow corner (31.4 ps), and
the top's registers 623.8 to 689.0 ps; the latest is still an output-stage
register behind a port-gate delay.

The global route of this layout ends 4,143 tracks over its adjusted
capacity on 4,081 gcell edges, against 5,456 on ``ab985f4`` and 1,392 in
release 1.1, and detailed routing ends with no violation::

    [INFO GRT-9010] 4081 gcell edges exceed the adjusted capacity by 4143 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (704.5, 20.5) (706.8, 22.8) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

Sign-off of 4441ec5
-------------------

The whole sign-off of both levels on these layouts (``--record``; the top's
run took about 98 minutes) gave SIGNOFF PASS
for the partition (28 passed: setup +42.5 ps, hold +37.6 ps SS and +13.6 ps
FF, 37.79 mW, IR 0.34% and 0.37%). The top's checks all passed, port skew
and clock slew included, and its verdict was SIGNOFF FAIL only because the
pending rows of those two items no longer matched a failure::

    FAIL  clocks       44 of 46 items passed, 5116 s
            fail pending/port_skew/*: nothing fails under the pending row refs_top:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row refs_top:clocks:slew/*: remove the row
    figures: ... power_mw=316.5 period_ns=0.943 setup_slack_ns=0.00201 hold_slack_ns=0.004903 ...

``make ir_pins`` passed on it (VDD 0.76%, VSS 0.64%; with the partition
1.10% and 1.01%), as did ``make verify``, ``make chip_targets`` (hold
buffers 3.92%, 8.07% and 4.73%) and the views check. The pending list was
removed.

The top's setup read +2.0 ps, on ``u_part7/cs_data[0]`` into
``u_relay7.main_word[0]``, where the flow's hold fix had read +26.1 ps.
``u_relay7``'s registers stand in the merge's span and take region 3's
tree, so lifting ``u_part7`` by the partition balance cost that path its
lift. The 24 ps between the flow and sign-off came from the wires: with
sign-off's own parasitics read into the flow's session, the flow read
+1.7 ps on that path and +4.9 ps of FF hold, as sign-off did. The layout
tool's extraction gave the same +24 to +26 ps with or without the cut
resistances and with every option tried (``-exact``, ``-lef_res``, full
couplings), while OpenROAD's extractor on the final DEF, with the kit's cut
resistances, gave +1.7 ps in one minute. The stages that end the layout now
extract so (commit ``43ed4ab``). The ECO round keeps the layout tool's
extraction of the routed database: read from OpenROAD's, each delay buffer
of the partition balance dropped the wires of the net it cut, and the
balance swung for eight rounds without settling.

With the patch and the hold fix on those wires, setup ended at +9.0 ps on
``tin3_valid`` into ``u_part3``, behind two hold buffers that repair had put
in on earlier timing, and which left hold at +36.1 ps at the fast corner.
The hold fix now first takes off hold buffers along the worst setup path of
each end under 20 ps, where 10 ps of hold stays (26 buffers), and then
repairs hold to its 5 ps margin::

    26 hold buffers taken off setup paths under 20 ps: hold16240 hold20004 ...
    holdfix: setup WNS 14.8 ps, hold WNS 5.4 ps (fast)
    hold buffers 11997, 719.2 um2, 8.67 % of 8298.5 um2 of standard cells

One clock delay a port gate (18c805c)
-------------------------------------

On the layouts of ``43ed4ab`` flat timing read core skew 79.4 ps, with the
latest pin ``u_merge.axi_wdata[112]`` at 703.2 ps: on the extracted wires
the patch saw the enables of the output stage's port gates up to 9.2 ps
short, and five gates took two delay buffers in front of their clock. Flat
setup was +5.3 ps (``u_merge.issued[1]`` into ``u_merge.room[0]``), FF hold
+5.8 ps. With one buffer a gate at most, the port gates' enables are the
top's worst setup paths and skew falls back::

    holdfix: setup WNS 12.9 ps (axi_wready into u_merge.g_out_word[4].u_port_gate.u_icg/ENA), hold WNS 5.5 ps (fast)
    hold buffers 11918, 714.3 um2, 8.61 % of 8293.3 um2 of standard cells

    session         setup WNS        TNS  hold WNS        TNS cross set cross hold   skew    top   part x-skew  wires
    func/slow             5.4        0.0      30.1        0.0      30.0       70.5   68.1   68.1   31.4   46.9  extracted
    func/fast           192.0        0.0       5.9        0.0     253.4       25.1   45.4   45.4   26.3   24.4  extracted

Skew stays 3.5 ps over release 1.1's 64.6 ps. Its ends are a register of
the APB unit's crossings (623.8 ps) and an output-stage register behind one
port-gate delay (691.9 ps); each extra picosecond of the enable's setup
costs the same in skew, so the two targets of the release 1.2 plan trade against each
other here.

Early leaves lifted (a9a8598)
-----------------------------

The early end of that skew was not one register but seven leaf nets of the
APB unit, 31 to 34 ps ahead of the top's mean: the hold registers of five
write crossings and two clones of the send gate, each behind a cloned
clock gate with 4 to 12 loads, and a leaf with two synchronizer first
stages. Flat timing's own arrival list (``func/slow``) had 20 top pins
ahead of the partitions' earliest register (``u_part3``, 625.7 ps), all on
those nets. The hold fix now times each top register's slow-corner arrival,
midway between early and late as flat timing does, and puts one
``BUFx4f`` in front of the loads of every leaf with a register more than
31 ps ahead of the mean; hold into them is then mended by the same stage's
repair (``reports/holdfix_clock_lift.rpt``, flow's own wires, so its
times read about 15 ps later than flat timing's)::

    top registers 9992, slow-corner clock arrival mean 674.0 ps, earliest 640.3, latest 706.3; leaves lifted below 643.0 ps
    clknet_clone_1_u_apb_g_part_5__u_wr_crossing_u_hold_gate_u_icg   4 loads  640.3 to  640.4 ps, then  654.4 to  654.5 ps
    clknet_clone_2_u_apb_u_send_gate_u_icg                           12 loads  641.6 to  641.9 ps, then  655.7 to  656.0 ps
    (five more leaves alike)
    then: earliest 644.5, latest 706.3 ps

    holdfix: setup WNS 12.9 ps, hold WNS 5.5 ps (fast)
    hold buffers 11926, 714.8 um2, 8.62 % of 8294.6 um2 of standard cells

    session         setup WNS        TNS  hold WNS        TNS cross set cross hold   skew    top   part x-skew  wires
    func/slow             5.4        0.0      30.1        0.0      30.4       70.5   66.2   63.8   31.4   46.9  extracted
    func/fast           192.0        0.0       5.9        0.0     253.4       25.0   44.2   44.2   26.3   24.4  extracted

Core skew is 66.2 ps, 1.6 ps over release 1.1's 64.6 ps and within the
2 ps that the release 1.2 plan allows. Its early end is now a partition register
(``u_part3/u_pred.next_left_q[1]``, 625.7 ps), the top's earliest is
628.1 ps, and the late end stays the output stage (691.9 ps). Flat setup,
flat hold and the flow's setup and hold are those of ``18c805c``. What is
left of the margin, 0.4 ps, is thin: the next early pins are the
partition copies nearest the clock's root (``u_part3`` and ``u_part2``),
which a lift of the same kind would move, at the cost of setup on their
paths into the top, and this was not tried.

The top's sign-off on this layout (``--record``) passed, but its setup fell
from +13.3 to +12.5 ps, under the 12.8 ps of the release 1.2 plan, on ``axi_wready`` into
``u_merge.g_out_word[4].u_port_gate.u_icg/ENA``, while the flow still read
+12.9 ps on the same path. The port budgets count from the register
nearest the mean clock arrival at every corner; the lift moved that mean by
a fraction of a picosecond, and sign-off's pick of the reference register
(``u_merge.g_fill[3].g_word[3].word[3]``, 723.6 ps at the slow corner) came
out 0.8 ps later than before, so every input budget arrived 0.8 ps later.
The figures of that run were not kept in the record.

Setup repair before hold (9d96403)
----------------------------------

The hold fix now repairs setup under 16 ps after the lift and the trim, and
before it mends hold. Nine endpoints were under the margin, all but two of
them port-gate enables behind ``axi_wready``; three cells were sized up::

    holdfix: setup WNS 15.3 ps, hold WNS 5.5 ps (fast)
    hold buffers 11924, 714.6 um2, 8.62 % of 8294.6 um2 of standard cells

    session         setup WNS        TNS  hold WNS        TNS cross set cross hold   skew    top   part x-skew  wires
    func/slow             5.1        0.0      30.1        0.0      33.7       70.5   66.2   63.8   31.4   46.9  extracted
    func/fast           192.0        0.0       5.9        0.0     253.4       24.9   44.2   44.2   26.3   24.4  extracted
