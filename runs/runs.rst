Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the func constraints; before the clock tree the
clocks are ideal. Overflow is global placement's, or global routing's once
routed. Area is standard-cell area after synthesis, or cells, taps and macros
once placed. Records of the runs are in this folder.

============================ ======= ============ ========= ======= ========= ======== ===== ==============
Run                          Commit  Stage        WNS (ps)  TNS     Hold (ps) Overflow DRC   Area (um2)
============================ ======= ============ ========= ======= ========= ======== ===== ==============
lanes_sizing (LANES 2 to 5)  f191899 synthesis    -13 to +1 \-      \-        \-       \-    3,361 to 3,921
refs_part_place_1 (LANES 4)  34adc80 placement    +32.6     0       -7.5      \-       \-    \-
refs_top_place_standin       a82a0fa placement    -9.4      -27.3   +19.7     \-       \-    \-
refs_part_place_2 (LANES 2)  1b10f12 placement    +33.5     0       -7.4      0.099    \-    12,409
refs_top_place_2             1b10f12 placement    +17.9     0       +5.8      0.099    \-    206,753
============================ ======= ============ ========= ======= ========= ======== ===== ==============
