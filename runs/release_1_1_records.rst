Release 1.1: SRAM power counted once, and the top's FF hold margin
==================================================================

Runs on the working checkout on 2026-12-23, with sign-off version 1.6d, ahead
of closing run 3. Each level's sign-off was run whole with ``--record``, so
that ``runs/signoff.csv`` holds the figures that the command itself wrote.

The SRAM power in the locked limits
-----------------------------------

The locked partition limits gave each SRAM's power estimate (3 mW, and 5 mW
for a 256 x 128 bank) as ``power.macro_mw``, which sign-off adds to each
instance's Liberty power. That power is already 2.98 to 3.06 mW with the
clock running every cycle (1.345 pJ a clock edge at 1.06 GHz and 0.129 mW of
leakage), so every earlier figure counted each estimate on top of the
Liberty power: 52.0 mW of SRAM power in a partition against the
specification's 28 mW. The lock now gives only the difference, 0.05 mW for
each 64 x 256, 256 x 64 and 256 x 32 SRAM and 2.0 mW for each 256 x 128
bank, so each instance counts at least its estimate once (commit
``cca023d``). Nothing else in the lock changed.

Partition
---------

``signoff run signoff/refs_part.toml --record -j 8`` at commit ``cca023d``,
on the released partition layout (final DEF sha256 ``a6df7021...``, the
layout of release 1.0), 2026-12-23 12:10 to 12:24 UTC::

    SIGNOFF PASS refs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ================ ================
Figure                           before (1.0)     now
================================ ================ ================
power at the workload            61.4 mW          37.7 mW
  of it in the SRAMs             52.0 mW          28.3 mW
  logic and clock tree           9.4 mW           9.4 mW
static IR drop                   0.40% (2.8 mV)   0.37% (2.56 mV)
setup, hold SS, hold FF          +35.6, +35.4,    unchanged
                                 +12.9 ps
================================ ================ ================

Only ``power_mw`` changed among the recorded figures (61.375 to 37.675 mW,
commit ``498e8a8``).

The top's ECO hold margin
-------------------------

The top's ECO round now repairs hold to a margin of 5 ps (commit
``ae8f54e``), as trial 6 measured it (run record refs_top trials 6). The
worst FF hold at sign-off lies on scan shift paths between the merge's
output-stage registers into SI, which the repair left at its target of 0,
and which sign-off reads 0.7 to 1.6 ps below the flow. The rebuilt top
(``make DESIGN=refs_top patch gds chains THREADS=4``, final DEF sha256
``10651ab6...``) equals the trial's figures:

============================= ========= ========= ========= ========= ============
Stage                         setup     hold SS   hold FF   hold      hold buffers
                              (ps)      (ps)      (ps)      buffers   (% of cells)
============================= ========= ========= ========= ========= ============
ECO, margin 0 (release 1.0)   +6.7      \-        +4.0      \-        7.13
ECO, margin 5                 +5.7      +25.7     +6.8      8,060     7.76
patch, margin 5               +6.1      +25.7     +6.8      8,156     7.84
============================= ========= ========= ========= ========= ============

``signoff run signoff/refs_top.toml --record -j 12`` at commit ``ae8f54e``
with the partition run above, 12:27 to 13:48 UTC (4,858 s)::

    SIGNOFF PASS refs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= ================================ ================================
Figure                        release 1.0 (signoff_closing_2)  now
============================= ================================ ================================
setup, four modes, SS         +13.8 ps                         +14.8 ps, ``axi_awready`` to
                                                               ``clone_3_u_merge_g_out_word_7_
                                                               _u_port_gate_u_icg/ENA``
hold, SS                      +24.9 ps                         +24.9 ps
hold, FF                      +3.3 ps                          +5.3 ps, ``u_merge.g_fill[3].
                                                               g_word[1].word[53]`` to
                                                               ``g_fill[7].g_word[7].word[53]``
                                                               (SI, shift and func)
cell area                     8,139.6 um2                      8,202.6 um2
wire length                   639,515 um                       640,427 um
power at the workload         505.5 mW                         315.9 mW (8 x 37.67 mW in the
                                                               partitions)
static IR drop, VDD           1.9303% (open, tool row)         1.1907%, 8.33 mV at ``u_part2``
                                                               (483.192, 97.374)
static IR drop, VSS           1.8569% (open, tool row)         1.1454%, 8.02 mV at ``u_part4``
                                                               (840.888, 96.99)
============================= ================================ ================================

The worst drop nodes are still the partitions' load columns, where the
analysis ties each partition's whole current to the centre column of its M6
pin straps. They now lie under the top's 1.8%, nothing fails under the
pending row, and sign-off says so::

    note: nothing fails under the pending row refs_top:ir:drop/* in signoff 1.6d: remove the row if its fault is mended

The row is removed, and ``signoff/pending`` with it (commit ``3f365b9``).
The analysis itself is unchanged; ``make ir_pins`` stays as the project's
own analysis with each partition's current at its pins.

Flat timing and the chip targets
--------------------------------

``make flat_timing THREADS=4`` and ``make chip_targets`` on the rebuilt top
and the released partition:

============================= ================================ ==============================
Figure                        release 1.0 (signoff_closing_2)  now
============================= ================================ ==============================
flat setup, SS                +6.4 ps                          +4.8 ps (func, capture, bist)
flat hold, SS                 +25.1 ps                         +25.7 ps
flat hold, FF                 +3.5 ps                          +6.8 ps
core skew, SS and FF          64.6 and 58.7 ps                 64.6 and 58.7 ps
hold buffers, part/top/chip   3.98 / 7.13 / 4.60%              3.98 / 7.84 / 4.74%
chip cells, final netlists    266,125                          266,887
============================= ================================ ==============================

What limits flat setup. The worst path is still ``tin4_valid`` into
``u_part4/u_tin.ready_q`` (slow corner, func, capture and bist)::

   2.0  659.5 ^ u_merge.axi_wdata[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 380.0 1039.5 ^ input external delay
  18.6 1059.9 ^ input985/Y (BUFx4f_ASAP7_75t_L)
  23.9 1083.7 ^ hold18191/Y (BUFx2_ASAP7_75t_R)
  32.3 1116.1 ^ hold14574/Y (BUFx4_ASAP7_75t_R)
  26.6 1142.7 ^ hold16287/Y (BUFx2_ASAP7_75t_R)
  48.6 1191.3 ^ u_part4/input1483/Y (BUFx4_ASAP7_75t_R)
  ...
   0.1 1457.6 ^ u_part4/u_tin.ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   1.2 1524.0 ^ u_part4/u_tin.ready_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
 -28.0 1496.0   clock uncertainty
 -33.5 1462.5   library setup time
          4.8   slack (MET)

Its parts: the north port budget of 380 ps starts at the core clock's mean
arrival (659.5 ps, the reference register of the port budgets), and
``u_part4``'s capturing leaf is clocked 78.5 ps earlier than that (581.0 ps).
At the top the input takes 20.4 ps of port wire and buffer and 82.8 ps in
three hold buffers, which the top's hold repair put there against the
partition's fast view with the port's minimum delay of 0. Inside the
partition an input buffer and seven gates of the tile input's ready logic
take 266.3 ps, and uncertainty and setup take 61.5 ps. The margin went from
+6.4 to +4.8 ps because the mean-arrival register moved by 1.4 ps in the
rebuilt top and one hold buffer on the input changed (16126 to 16287). The
partition's logic and its clock tree are the largest parts, and both stay
as they are in this release; fewer hold buffers on the input would need the
input's hold proved again against the fast view. No fix was tried.

The drop with the current at the pins
-------------------------------------

``make ir_pins`` on the top's sign-off run above, with the partition's:

========================== =============== =============== ==============================
Case                       top grid, VDD   top grid, VSS   with the partition, VDD / VSS
========================== =============== =============== ==============================
grid as built              0.74%           0.74%           1.08% / 1.11%
M8 and M9 half as wide     1.18%           0.99%           1.52% / 1.36%, passes
M8 and M9 a quarter        1.84%           1.50%           2.18% / 1.87%
M7, M8 and M9 a quarter    2.21%           1.78%           2.55% / 2.15%, fails on VDD
========================== =============== =============== ==============================

Each partition draws 53.8 mA, against 87.7 mA before. The failing case of
``make ir_pins_bad`` was the grid with M8 and M9 half as wide; with the
power counted once that grid passes, so the case no longer showed the check
failing. It is now the grid with M7, M8 and M9 four times as resistive
(commit ``054eedd``), which fails on VDD on both the top's 1.8% and the sum's
2.4%. The quarter-width case of M8 and M9 alone fails by 0.04 points and was
not taken.
