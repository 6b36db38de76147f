Top clocks and hold with spare cells
====================================

The layout of ``ab985f4`` (run record ``spare_cells``) failed the top's
sign-off on ``clocks`` and flat timing on core skew, and its setup figure
read 0.0 ps from borrowed time. This record follows each cause found on the
layouts that came after it, in the order the changes were made. Every build
ran on 8 threads from synthesis on an empty ``build/``. Flow figures are from
the last stage's summary (``reports/STAGE_summary.rpt``), flat figures from
``make flat_timing``.

================================ ========== ========== ========== ========== ==========
Top                              ab985f4    50f8019    trial      2c3dfe7    4441ec5
================================ ========== ========== ========== ========== ==========
last stage                       patch      patch      patch      patch      holdfix
setup WNS, slow (ps)             -0.0       -0.0       -45.4      +6.0       +8.8
hold WNS, fast (ps)              +9.6       +4.8       +6.5       +4.3       +5.9
hold buffers, share of cell area 7.06%      7.22%      5.80%      7.82%      8.07%
port-gate clock delays (ECO,     164        16         \-         2 + 20     2 + 20
patch)
flat setup, slow (ps)            -0.0       -20.9      \-         \-         +14.2
flat hold, fast (ps)             +9.4       +4.8       \-         \-         +5.9
flat core skew, slow (ps)        149.3      121.2      \-         \-         65.2
global route, tracks over        5,456      4,143      3,663      4,143      4,143
================================ ========== ========== ========== ========== ==========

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
