Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the func constraints; before the clock tree the
clocks are ideal. Overflow is global placement's, or global routing's once
routed. Area is standard-cell area after synthesis, or cells, taps and macros
once placed. From refs_part_route_2 on, the partition's flow rows are timed on its
layout constraints, which hold all four modes at once, and the sign-off rows
give the worst over the four modes. Records of the runs are in this folder.

============================ ======= ============ ========= ======= ========= ======== ===== ==============
Run                          Commit  Stage        WNS (ps)  TNS     Hold (ps) Overflow DRC   Area (um2)
============================ ======= ============ ========= ======= ========= ======== ===== ==============
lanes_sizing (LANES 2 to 5)  f191899 synthesis    -13 to +1 \-      \-        \-       \-    3,361 to 3,921
refs_part_place_1 (LANES 4)  34adc80 placement    +32.6     0       -7.5      \-       \-    \-
refs_top_place_standin       a82a0fa placement    -9.4      -27.3   +19.7     \-       \-    \-
refs_part_place_2 (LANES 2)  1b10f12 placement    +33.5     0       -7.4      0.099    \-    12,409
refs_top_place_2             1b10f12 placement    +17.9     0       +5.8      0.099    \-    206,753
refs_part_route_1 clock tree 6e02263 clock tree   +35.7     0       +31.6     \-       \-    12,569
refs_part_route_1 routed     6e02263 routing      +37.2     0       +7.8      1 track  0     12,569
refs_part_route_1 sign-off   6e02263 sign-off     +42.6     0       -26.6     \-       0     12,569
refs_part_route_2 clock tree 02dbc72 clock tree   +33.6     0       +34.2     \-       \-    12,631
refs_part_route_2 routed     02dbc72 routing      +35.4     0       +17.1     4 tracks 0     12,631
refs_part_route_2 ECO        02dbc72 ECO          +35.3     0       +35.3     \-       0     12,651
refs_part_route_2 sign-off   02dbc72 sign-off     +35.7     0       +35.2     \-       0     12,651
refs_top_route_1 clock tree  c946718 clock tree   -114.3    -23,000 +7.1      \-       \-    208,471
refs_top_route_1 routed      c946718 routing      -91.8     -5,800  -7.8      2,880    0     208,471
refs_top_route_1 ECO         c946718 ECO          -60.3     -6,053  +7.6      \-       0     208,712
refs_top_route_1 sign-off    c946718 sign-off     -80.3     -11,620 +6.9      \-       open  208,712
flat_timing_1, chip          0528c3e flat, routed -425.3    -250.8k -317.6    \-       \-    \-
flat_timing_2, chip          c946718 flat, routed -410.5    -215.8k +3.1      \-       \-    \-
flat_timing_3, chip          0c123f4 flat, routed -508.8    -270.4k +8.0      \-       \-    \-
refs_top_route_2 routed      0c123f4 routing      -70.8     -526    -5.8      2,129    0     209,037
refs_top_route_2 ECO         0c123f4 ECO          -32.3     -423    +8.6      \-       0     209,325
refs_top_route_2 sign-off    0c123f4 sign-off     -26.4     \-      +10.2     \-       open  209,325
flat_timing_4, chip          0c123f4 flat, routed -22.1     -125.9  +8.0      \-       \-    \-
refs_top_route_3 clock tree  014c124 clock tree   -77.0     -731    +3.6      \-       \-    208,933
refs_top_route_3 routed      014c124 routing      -32.9     -180    -17.7     2,119    0     208,933
refs_top_route_3 ECO         014c124 ECO          +4.2      0       +7.6      \-       0     209,391
refs_top_route_3 sign-off    014c124 sign-off     -14.4     -84.6   +7.4      \-       pass  209,391
flat_timing_5, chip          014c124 flat, routed +4.1      0       +6.4      \-       \-    \-
refs_top_route_4 patch       e0a7694 patch        +9.2      0       +7.6      \-       0     209,430
refs_top_route_4 sign-off    e0a7694 sign-off     +9.8      0       +7.8      \-       pass  209,430
flat_timing_6, chip          e0a7694 flat, routed +17.2     0       +6.1      \-       \-    \-
refs_part_route_3 ECO        a1942db ECO          +28.7     0       +13.2     \-       0     12,656
refs_part_route_3 sign-off   a1942db sign-off     +35.6     0       +12.9     \-       0     12,656
refs_top_trials_5 x routed   62c911c routing      -27.3     -161    -5.1      1,061    0     208,977
refs_top_trials_5 x patch    62c911c patch        +4.3      0       +7.4      \-       0     \-
refs_top_trials_5 g patch    7e218f9 patch        -22.4     -51     +7.3      1,887    0     \-
refs_top_trials_5 h2 patch   5d1b222 patch        0.0       0       +7.6      1,707    0     \-
refs_top_trials_5 h2 timing  5d1b222 sign-off     -160.4    -189    \-        \-       \-    \-
refs_top_trials_5 h3 patch   d6e1a97 patch        +45.3     0       +8.6      1,684    0     \-
refs_top_route_5 patch (h4)  de7bc58 patch        +6.7      0       +4.0      \-       0     \-
refs_top_route_5 sign-off    de7bc58 sign-off     +13.8     0       +3.3      \-       pass  \-
flat_timing_7, chip          de7bc58 flat, routed +6.4      0       +3.5      \-       \-    \-
signoff_closing_1 refs_part  be377bb sign-off     +35.6     0       +12.9     \-       0     12,656
signoff_closing_1 refs_top   be377bb sign-off     +13.8     0       +3.3      \-       pass  \-
signoff_closing_1 flat       be377bb flat, routed +6.4      0       +3.5      \-       \-    \-
signoff_closing_2 refs_part  b598b7b sign-off     +35.6     0       +12.9     \-       0     12,656
signoff_closing_2 refs_top   b598b7b sign-off     +13.8     0       +3.3      1,392    pass  \-
signoff_closing_2 flat       b598b7b flat, routed +6.4      0       +3.5      \-       \-    \-
refs_top_trials_6 reserve    b598b7b slack check  +13.4     0       +3.0      73       0     \-
refs_top_trials_6 margin 5   b598b7b slack check  +14.8     0       +5.3      1,392    0     \-
release_1_1 refs_part        cca023d sign-off     +35.6     0       +12.9     \-       0     12,656
release_1_1 refs_top patch   ae8f54e patch        +6.1      0       +6.8      \-       0     \-
release_1_1 refs_top         ae8f54e sign-off     +14.8     0       +5.3      \-       pass  \-
release_1_1 flat             ae8f54e flat, routed +4.8      0       +6.8      \-       \-    \-
signoff_closing_3 refs_part  3f365b9 sign-off     +35.6     0       +12.9     \-       0     12,656
signoff_closing_3 refs_top   3f365b9 sign-off     +14.8     0       +5.3      \-       pass  \-
signoff_closing_3 flat       3f365b9 flat, routed +4.8      0       +6.8      \-       \-    \-
refs_top_band_7 base         405180c routing      +1.0      0       -12.6     1,392    0     \-
refs_top_band_7 pins by bit  405180c routing      -52.2     -1,010  -10.3     9,063    0     \-
refs_top_band_7 relays       405180c placement    -305.6    -91.8k  +37.4     \-       \-    \-
refs_top_band_7 AXI 260 um   405180c routing      -22.6     -358    -10.3     1,381    0     \-
refs_top_band_7 BIST west    405180c placement    -397.0    -27.4k  +37.0     \-       \-    \-
spare_cells tree sinks, top  \-      patch        -0.0      0       +0.6      \-       0     209,575
spare_cells refs_part        ca14eed ECO          +33.6     0       +14.6     \-       0     12,720
spare_cells refs_part        ca14eed sign-off     +37.9     0       +13.9     \-       \-    12,720
spare_cells refs_top         ca14eed patch        +15.4     0       +9.5      3,911    0     209,612
spare_cells refs_top         ca14eed slack check  -6.1      \-      +4.3      \-       \-    \-
spare_cells refs_part, late  01a7b69 ECO          +42.9     0       +13.6     3 tracks 0     12,719
spare_cells refs_part, late  01a7b69 sign-off     +46.4     0       +13.3     \-       pass  12,719
spare_cells top, BUFx2       01a7b69 patch        -7.3      -14.7   +9.8      5,030    0     209,589
spare_cells top, no spares   scratch patch        -2.5      -4.7    +9.0      5,316    0     \-
spare_cells top, HB          ab985f4 patch        -0.0      0       +9.6      5,456    0     209,253
spare_cells top, HB          ab985f4 slack check  0.0       \-      +8.5      \-       \-    \-
spare_cells flat, HB         ab985f4 flat, routed -0.0      0       +9.4      \-       \-    \-
spare_cells refs_part, HB    ab985f4 sign-off     +46.4     0       +13.3     \-       pass  12,719
spare_cells refs_top, HB     ab985f4 sign-off     0.0       0       +8.5      5,456    pass  209,253
refs_top_clock_8 feeds       50f8019 patch        -0.0      0       +4.8      4,143    0     209,205
refs_top_clock_8 feeds, flat 50f8019 flat, routed -20.9     -80.1   +4.8      \-       \-    \-
refs_top_clock_8 latch trial scratch patch        -45.4     -175.4  +6.5      3,663    0     209,130
refs_top_clock_8 balance     2c3dfe7 patch        +6.0      0       +4.3      4,143    0     209,264
refs_top_clock_8 hold fix    4441ec5 holdfix      +8.8      0       +5.9      4,143    0     209,286
refs_top_clock_8 flat        4441ec5 flat, routed +14.2     0       +5.9      \-       \-    \-
refs_top_clock_8 sign-off    4441ec5 sign-off     +2.0      0       +4.9      4,143    pass  209,286
refs_top_clock_8 extraction  43ed4ab holdfix      +14.8     0       +5.4      4,143    0     209,341
refs_top_clock_8 ext., flat  43ed4ab flat, routed +5.3      0       +5.8      \-       \-    \-
refs_top_clock_8 port gates  18c805c holdfix      +12.9     0       +5.5      4,143    0     209,335
refs_top_clock_8 gates, flat 18c805c flat, routed +5.4      0       +5.9      \-       \-    \-
refs_top_clock_8 lift        a9a8598 holdfix      +12.9     0       +5.5      4,143    0     209,337
refs_top_clock_8 lift, flat  a9a8598 flat, routed +5.4      0       +5.9      \-       \-    \-
refs_top_clock_8 lift, s.o.  a9a8598 sign-off     +12.5     0       +5.5      4,143    pass  209,337
refs_top_clock_8 repair      9d96403 holdfix      +15.3     0       +5.5      4,143    0     209,337
refs_top_clock_8 rep., flat  9d96403 flat, routed +5.1      0       +5.9      \-       \-    \-
signoff_closing_4 refs_part  1db8f95 sign-off     +42.5     0       +13.6     \-       pass  \-
signoff_closing_4 refs_top   1db8f95 sign-off     +15.7     0       +5.5      4,143    pass  209,337
signoff_closing_4 flat       1db8f95 flat, routed +5.1      0       +5.9      \-       \-    \-
refs_top_eco1 first layout   f795e02 change       +15.3     0       +5.5      \-       0     209,337
refs_top_eco1 trial s.o.     f795e02 sign-off     \-        \-      \-        \-       pass  209,337
refs_top_eco1 inverter       19baf4f change       +15.3     0       +5.5      \-       0     209,337
signoff_closing_5 refs_part  19baf4f sign-off     +42.5     0       +13.6     \-       pass  \-
signoff_closing_5 eco1 top   19baf4f sign-off     +15.7     0       +5.5      \-       pass  209,337
signoff_closing_5 flat       19baf4f flat, routed +5.1      0       +5.9      \-       \-    \-
refs_top_mends_1 A           f286b25 holdfix      -0.0      0       +10.5     \-       0     209,648
refs_top_mends_1 A, s.o.     f286b25 sign-off     -0.0      -0.0    \-        \-       \-    209,648
refs_top_mends_1 B           1df5394 holdfix      +10.9     0       +10.3     \-       0     209,527
refs_top_mends_1 B, flat     1df5394 flat, routed -77.6     -925.0  +3.1      \-       \-    \-
refs_top_mends_1 C, flat     1fd4a67 flat, routed -38.0     -723.5  +9.5      \-       \-    \-
refs_top_mends_1 D           34edf15 holdfix      +17.2     0       +11.2     1,691    0     209,384
refs_top_mends_1 D, flat     34edf15 flat, routed +8.1      0       +11.4     \-       \-    \-
signoff_closing_6 refs_part  ce0ede5 sign-off     +42.5     0       +13.6     \-       pass  \-
signoff_closing_6 refs_top   ce0ede5 sign-off     +20.0     0       +11.2     1,691    pass  209,384
signoff_closing_6 flat       ce0ede5 flat, routed +8.1      0       +11.4     \-       \-    \-
refs_top_restart_1 A         cf28f9b holdfix      +9.8      0       +9.7      \-       0     209,611
refs_top_restart_1 B         e4cda63 holdfix      +18.8     0       +10.0     2,859    0     209,712
refs_top_restart_1 B, flat   e4cda63 flat, routed -20.2     -273.5  +10.4     \-       \-    \-
refs_top_restart_1 G         a7efed1 holdfix      +15.3     0       +9.2      2,859    0     209,717
refs_top_restart_1 G, flat   a7efed1 flat, routed +13.3     0       +10.4     \-       \-    \-
signoff_closing_7 refs_part  ffc67cc sign-off     +42.5     0       +13.6     \-       pass  \-
signoff_closing_7 refs_top   a7efed1 sign-off     +15.9     0       +10.1     2,859    pass  209,717
signoff_closing_7 flat       a7efed1 flat, routed +13.3     0       +10.4     \-       \-    \-
refs_top_restart_2 H         20c33e7 holdfix      +16.3     0       +8.4      \-       0     209,570
refs_top_restart_2 H, flat   20c33e7 flat, routed -18.7     -39.7   +9.2      \-       \-    \-
refs_top_restart_2 I         8ba6c3b holdfix      +11.3     0       +8.0      1,789    0     209,615
refs_top_restart_2 I, flat   8ba6c3b flat, routed +11.0     0       +8.2      \-       \-    \-
signoff_closing_8 refs_part  8ba6c3b sign-off     +42.5     0       +13.6     \-       pass  \-
signoff_closing_8 refs_top   8ba6c3b sign-off     +15.5     0       +8.0      1,789    pass  209,615
signoff_closing_8 flat       8ba6c3b flat, routed +11.0     0       +8.2      \-       \-    \-
============================ ======= ============ ========= ======= ========= ======== ===== ==============
