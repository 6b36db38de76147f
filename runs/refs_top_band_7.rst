refs_top band 7: demand in the south band and four attempts on it
====================================================================

The top's global route ends over the adjusted capacity in the south band
between x = 670 and 860 um, while detailed routing is clean. This record
measures what crosses the band there and tries four changes of the top's
floorplan and placement, each from its own cause, with the layer reserve of
release 1.1 (0.25 on every layer) unchanged. None of them removed the
overflow, and none is kept. The flow stays as it is at ``405180c``.

Every run was built in a scratch clone at ``405180c`` with the partition of
the release, at ``THREADS=4``, from the stage that the change touches
through the route stage. The base run is that clone without a change. Its
route stage repeats the closing build line for line::

    [INFO GRT-9010] 1359 gcell edges exceed the adjusted capacity by 1392 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (835.6, 21.7) (837.9, 23.9) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

Demand across the band
----------------------

``flow/refs_top/band_nets.tcl`` writes every cell and port of a layout with
the places of its pins, and ``scripts/band_cuts`` counts the nets whose pins
lie on both sides of a vertical line. A net counts once, whatever its layer
and its number of pins. A net behind a buffer from placement, repair or the
clock tree takes the kind of the net that feeds it, and a gate fed by the
beat registers counts as the gather. The counts below are taken on the
clock-tree database of the base run, which is what global routing gets::

    make DESIGN=refs_top run_script SCRIPT=flow/refs_top/band_nets.tcl BAND_STAGE=clock BAND_NETS=nets.txt THREADS=4
    scripts/band_cuts nets.txt --cut 730 --cut 836 --sweep 1

==================================== ============== ==============
Nets                                 x = 730 um     x = 836 um
==================================== ============== ==============
stream links, relays and beat fill   415            405
clock tree and gated clocks          116            157
merge output stage                   48             138
beat registers                       37             52
merge gather (AND-OR mux)            6              9
scan                                 36             30
BIST bus and results                 24             24
merge control                        18             18
width broadcast                      12             12
resets                               3              6
total                                715            851
==================================== ============== ==============

The cut at 730 um is the one the specification sized the band by, just west
of the middle. The busiest cut of the whole band is at 836 um, under the
south pins of ``u_part4`` (the link, BIST and width pins, at offsets 81.9
to 100.3 um of the partition, so 837.4 to 855.9 um). The same pins of
``u_part3`` stand at 658.5 to 677.0 um. On M4 and M6 the band gives 687 tracks a cut after the reserve,
so about 160 nets at 836 um must go to M2, where the merge's own cells take
most of the tracks for their pins.

The gather is not where the demand is. The placer builds the merge as 64
slices, one for each bit of the 64-bit stream word. In a slice, the 64
beat-register bits of that position (eight partitions, eight words), their
mux and the output and skid registers stand within 2 to 5 um, for example
bit 0 at 853 to 857 um and bit 24 at 638 to 654 um. Only 43 and 61 nets of
beat registers and mux cross the two cuts. What runs the length of the
merge instead is every partition's stream link, whose 64 bits end in 64
different slices, and the gated clocks of the 64 word gates, the 8 spare
gates and the 16 output gates, each of which reaches one register in every
slice. The merge also extends to 887 um while the data pins end at
833.3 um, so 138 output-stage nets cross 836 um.

The north strip carries at most 18 nets at any cut (x = 300.5 um), and
all of them connect a north port to its buffer or the buffer to its
partition pin. At the first cut east of the west end (x = 41 um) it carries
none. There the band carries 148 nets, 66 of them scan. The BIST bus
crosses that cut on 1 net only, because ``u_bist`` and ``u_tap`` were
placed at x = 616 to 696 um, beside the merge, and not in the west end. The
BIST nets peak at 80 around x = 626 um, among those cells.

Attempts
--------

============================= ============= ========== ============== ======== ======== ========
Run                           Edges /       Tightest   Tracks on      Place    Route    Route FF
                              tracks over   area       M2, M4, M6     setup    setup    hold
============================= ============= ========== ============== ======== ======== ========
base                          1,359 / 1,392 105%       479, 585, 328  -16.1    +1.0     -12.6
1: data pins by bit           8,403 / 9,063 114%       2,571, 3,633,  -0.0     -52.2    -10.3
                                                       2,858
2: relays under partitions    no end        368%       \-             -305.6   \-       \-
3: AXI pins over 260 um       1,348 / 1,381 104%       445, 617, 318  -25.4    -22.6    -10.3
4: BIST and TAP in west end   not routed    \-         \-             -397.0   \-       \-
============================= ============= ========== ============== ======== ======== ========

Edges and tracks over the adjusted capacity and the tightest area are from
the GRT-9010 and GRT-9011 lines, and attempt 2 had no GRT-9010 line because
its global route did not finish. Slack in ps from the flow's own summaries
(``reports/*_summary.rpt``), at the placement stage and at the end of the
route stage, ahead of the ECO and patch stages. Detailed routing ended with
no violation in the base run and in attempts 1 and 3. The ECO and patch
stages and sign-off were not run on any attempt, so the release's sign-off
figures (+14.8 ps setup, +5.3 ps FF hold) were not compared.

.. figure:: ../doc/figures/refs_top_band_0.png

   Base run: the band from x = 540 to 960 um, stretched four times in
   height, with each gcell over the adjusted capacity in yellow (one
   track), orange (two) or red (three and more). Grey marks above the band
   show the south pins of ``u_part3``, the channel and the south pins of
   ``u_part4``. Ticks every 10 um, longer every 50 um.

Attempt 1: data pins ordered by bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause aimed at: every link bit ends in a different slice, so the links run
the length of the merge. The floorplan put ``axi_wdata`` in the order of the
bit in the word first and the word second (``set_io_pin_constraint -group
-order``), so that the slices would follow the bit order and each
partition's link would end in one stretch of the merge. The slices did take
that order (bit 0 at 658 to 677 um, bit 56 at 888 to 909 um), but the links
still cross the middle on 413 nets, and the merge now spread to 909 um
beyond the last data pin, so 283 output-stage nets cross x = 780 um against
57 in the base run. The overflow grew to 9,063 tracks::

    [INFO GRT-9010] 8403 gcell edges exceed the adjusted capacity by 9063 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (770.6, 1.1) (772.9, 3.4) um: 114% of what detailed routing can fill; 1.0% of the die is above 100%.

.. figure:: ../doc/figures/refs_top_band_1.png

   Attempt 1, drawn as the base run.

Attempt 2: relays under their partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause aimed at: the placer pulls the relays into the merge (the cells of
``u_relay0`` lie between 304 and 794 um), so the link and BIST wires of a
partition run to the merge, back to its relay and on to the slices. Three
forms were tried. A region of the partition's width under each partition
made global placement keep all other cells out of the band, and the clock
stage stopped with the centre region 755 ps off its partitions (placement
setup -3,799.5 ps). Regions only 26 um wide under each partition's south
pins gave -1,874.6 ps at placement and a global route that did not finish
(GRT-0116, 180% at (857.3, 25.1) um). Moving each relay's cells into that
box after global placement, in their order in x, gave -305.6 ps at
placement and again no finished route::

    [INFO GRT-9011] Tightest area (704.5, 61.6) (706.8, 63.8) um: 368% of what detailed routing can fill; 9.9% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the relays away from the merge, the link nets across x = 730 um rose
from 415 to 956, because each relay then drives its 65 link bits, and the
merge's fill logic behind them, into 64 slices from one place.

.. figure:: ../doc/figures/refs_top_band_2.png

   Attempt 2 with the moved relays, drawn as the base run. Most of its
   overflow lies over the partitions, outside this picture.

Attempt 3: AXI pins over a wider stretch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause aimed at: the merge reaches 887 um while its data pins end at
833.3 um, so the output-stage wires of the east slices run back west
through the hottest cut. The AXI pins were given 260 um instead of 200 um
(x = 603.4 to 863.4 um). The count moved by 11 tracks, inside the spread
that one placement gives against the next (trials 5), and the tightest area
moved west to the middle. Setup at the end of the route stage fell from
+1.0 to -22.6 ps::

    [INFO GRT-9010] 1348 gcell edges exceed the adjusted capacity by 1381 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (700.0, 18.2) (702.2, 20.5) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.

.. figure:: ../doc/figures/refs_top_band_3.png

   Attempt 3, drawn as the base run.

Attempt 4: BIST and TAP in the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause aimed at: the floorplan plans ``refs_bist`` and ``refs_tap`` in the
west end, but the placer put them at x = 616 to 696 um, at the west edge of
the overflow and beside the merge. An inclusive region over the west end's
rows (x up to 36 um) took their 102 cells there before global placement.
Placement then ended at -397.0 ps, so the run was not routed. The worst
paths are the BIST command stages of the relays under ``u_part6`` and
``u_part7``, reached in one cycle from the command logic (the reset bypass
and a NOR2 ahead of each command bit), over about 1,300 um of buffers::

    -397.0   core_rst_n ... _37350_/Y (NOR2x1) ... u_relay6.command_stage[5]/D
    -397.0   core_rst_n ... u_relay7.command_stage[5]/D

The same count shows that most of ``refs_apb`` does not stand in the west
end either. Of its 2,940 cells, only the read data path reaches the APB
pins, and the registers of its partition and configuration sides stand at
x = 338 to 557 um, under ``u_part1`` and ``u_part2``, outside the overflow.
Sign-off times its APB ports and its crossings as they are, and they pass.

The command broadcast has no register stage between the BIST controller
and the first relay stage, so the controller must stand near the middle of
the band, and the placer puts it there for that reason. The floorplan's
plan of the west end for it does not hold with this RTL. That is an error
in the plan, not in the layout, and the specification now says where the
BIST controller and the TAP stand.

What limits it
--------------

The best figure stays the release's own, 1,392 tracks on 1,359 edges at
105%. About 850 nets cross the band at u_part4's south pins, against 687
tracks on M4 and M6, and the biggest parts are the merge's own structure:
about 400 link nets and 120 to 160 gated clocks, which every slice of a
bit-sliced merge needs. Relays and pins do not change that structure.
Moving the demand would need one of these, none of which was tried here:

* clock gates of the beat words per group of slices, so that a gated clock
  stays inside its group (a netlist change in the flow, with its own
  equivalence proof);
* south pins of the partition spread wider, with new views of the
  partition, judged under ``u_part3`` and ``u_part4`` together;
* a register stage on the BIST command between the controller and the
  relays, so that ``u_bist`` and ``u_tap`` could move to the west end (an
  RTL change, since attempt 4 shows that without it the command broadcast
  misses setup by 397 ps).

The layouts with spare cells
----------------------------

The spare cells change the partition's routing and so its timing views, and
the top's timing-driven placement follows those views. On every build with
spares the band's overflow came out far above the release's, with the same
layer reserve, and detailed routing stayed clean:

==================================== ========== ============= ==========
Top layout                           Commit     Edges /       Tightest
                                                tracks over   area
==================================== ========== ============= ==========
release 1.1                          3f365b9    1,359 / 1,392 105%
spares, BUFx2 hold buffers           01a7b69    4,645 / 5,030 \-
same partition, no spares at the top scratch    4,946 / 5,316 \-
spares, the kit's hold buffers       ab985f4    5,010 / 5,456 110%
spare-flop feeds, release 1.2 layout 18c805c    4,081 / 4,143 104%
==================================== ========== ============= ==========

The global route read 4,143 tracks over in every build from ``50f8019``
to ``18c805c``, but for the lockup-latch trial, which moved latches at
placement and read 3,663 (run record ``refs_top_clock_8``). The congestion
lines of ``18c805c``::

    [INFO GRT-9010] 4081 gcell edges exceed the adjusted capacity by 4143 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (704.5, 20.5) (706.8, 22.8) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

.. figure:: ../doc/figures/refs_top_band_4.png

   The release 1.2 layout (``18c805c``), drawn as the base run.

The build without the top's spares shows that the top's own clusters are not
the cause. Summed in 100 um steps of x, the overflow of ``ab985f4`` lies where
the release's did, 5,227 of its 5,456 tracks between x = 600 and 900 um
(1,184 in the release), with the tightest area at (499.3, 19.4) um. The
demand is the merge's structure, as above, and how far over the capacity it
ends depends on the placement that the partition's views give the top.

The pictures come from the router's congestion report of each run, drawn by
``scripts/band_picture``, for example::

    scripts/band_picture build/refs_top/reports/route_congestion.rpt --out doc/figures/refs_top_band_0.png \
      --mark 658.5:677 --mark 747.4:755.6 --mark 837.4:856
