refs_top trials 6: band congestion and the FF hold margin
==========================================================

Two changes to the top's flow were tried on commit ``b598b7b`` in a scratch
clone, each from the clock tree on, with the partition of the closing run.
Each was judged at global route and after the patch stage, and then by
``signoff run --only slack,electrical`` on its own output folder. Neither is
committed. The closing run's layout stays the one that the flow builds.

Band congestion
---------------

The closing layout's global route ends 1,392 tracks over the adjusted
capacity on 1,359 gcell edges (M2 479, M4 585, M6 328), every one of them
horizontal and in the south band. The router stops there because every
crowded edge still has free tracks; ``-congestion_iterations 50``, which
turns its early end off, gave the same route, track for track::

    [INFO GRT-9010] 1359 gcell edges exceed the adjusted capacity by 1392 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (835.6, 21.7) (837.9, 23.9) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

The flow reserves a quarter of every layer's capacity. Only M2 and M3 carry
the cells' pin access, so the trial kept 0.25 there and reserved 0.15 on M4
to M7. The overflow fell to 73 tracks on 68 edges (M2 27, M4 46), but the
router's own measure of what detailed routing can fill got worse::

    [INFO GRT-9010] 68 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (834.5, 21.7) (836.8, 23.9) um: 109% of what detailed routing can fill; 0.2% of the die is above 100%.

So the smaller reserve moved the count, not the demand, and it was not
kept. The remaining edges lie between x = 670 and 860 um: in the channel
between ``u_part3`` and ``u_part4`` (x = 747 to 756 um), and at the two
partitions' pin clusters, where 104 of each partition's 111 south pins stand
on M5 within 20 um. The band carries all east-west wiring of the merge in
its 25 um, and the outline does not grow. Spreading the partition's south
pins would reach the cause, but it changes the partition's abstract and both
levels' layouts, and was not tried.

FF hold margin
--------------

The top's worst hold is at FF, on scan paths between output-stage
registers, and the ECO round repairs hold to a margin of 0. Sign-off reads
such paths 0.7 to 1.6 ps below the flow, so a margin in the ECO's hold
repair was tried.

============================== ========= ========= ========= ========= ============
Trial                          flow      flow      sign-off  sign-off  hold buffers
                               setup     FF hold   setup     FF hold   (top)
============================== ========= ========= ========= ========= ============
closing run 2 (margin 0)       +6.7      +4.0      +13.8     +3.3      7.13%
layer reserve, margin 3        +16.9     +4.6      +13.4     +3.0      7.15%
margin 5                       +6.1      +6.8      +14.8     +5.3      7.84%
layer reserve, margin 8        +16.7     +8.9      not run   not run   9.83%
============================== ========= ========= ========= ========= ============

Slack in ps. A margin of 5 ps gives the top 2 ps more FF hold and 1 ps more
setup at sign-off for 0.71 points of hold buffers. A margin of 8 ps took the
buffers to 9.83%, too near the 10% limit. Taking the margin of 5 ps into the
flow changes the top's layout, so its recorded figures need a full sign-off
with ``--record`` and then a clean closing run, about three and a half hours
in all. That did not fit the session after closing run 2, and the change is
left for the next closing run. Flat timing was not run on either trial.
