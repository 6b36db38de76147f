Closing run 8 (release 1.5)
===========================

``make signoff THREADS=8 SIGNOFF_TOP_ARGS=--record`` on a clean clone of
commit ``8ba6c3b`` under the project's working folder, with an empty
``build/``, using the sign-off command version 1.6d. It ran from 17:58 to
21:36 UTC in one invocation, every step at that commit. The top's layout is
that of run record ``refs_top_restart_2`` (layout I), built again here byte
for byte (the same final DEF and netlist).

Verdicts
--------

::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS refs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The check that failed in closing run 7 now reads::

    pass port_skew/func/SS/core_clk: 0.013371 ns (at most 0.04715), u_merge.axi_wstrb[45]$_DFF_P_/CLK at 0.7004, mean 0.687; 0 of 626 port registers over
    pass port_skew/func/FF/core_clk: 0.0097395 ns (at most 0.04715), u_merge.response_part[4]$_SDFF_PP0_/CLK at 0.4131, mean 0.4228; 0 of 626 port registers over

The same holds in capture and bist mode and at TT (10.3 ps). Some of the
top's check lines::

    PASS  crossings    21 of 21 items passed, 3226 s
    PASS  gatesim      24 of 24 items passed, 3439 s
    PASS  mutants      2 of 2 items passed, 4332 s
    PASS  slack        84 of 84 items passed, 4870 s
    PASS  clocks       44 of 44 items passed, 7300 s
    PASS  ir           2 of 2 items passed, 7639 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=32273 power_mw=317.58 setup_slack_ns=0.01546 hold_slack_ns=0.007992

Step times: partition build 57 s, partition sign-off 3,661 s, top build
348 s, top sign-off 8,025 s, verify 160 s, flat timing 72 s, chip targets
2 s, views 79 s, ``ir_pins`` 349 s and ``ir_pins_bad`` 335 s, "10 passed,
0 failed, in 13088 s". For 20 minutes of the partition's sign-off, the
bench checks of the tightened ``WR_PTR_N`` window ran beside it (below).

The top's layout is new, so its figures were written with ``--record``
(``runs/signoff.csv``, committed at ``d4bbe92``) and its record check was
not applicable. The partition's record check passed against release 1.2's
figures, and ``lock`` passed on both levels.

=================================== ====================== ====================== ============
Figure                              Closing run 7          Closing run 8          Step
=================================== ====================== ====================== ============
Setup, SS, top                      +15.9 ps               +15.5 ps               refs_top
Hold, top                           +30.0 ps SS, +10.1 FF  +32.2 ps SS, +8.0 FF   refs_top
Port-register spread, core clock    54.0 ps SS, 49.3 FF    13.4 ps SS, 9.7 FF     refs_top
Static IR drop, top, sign-off       1.19% VDD, 1.15% VSS   1.19% VDD, 1.15% VSS   refs_top
Power at the workload, chip         319.6 mW               317.6 mW               refs_top
Top cells after synthesis           32,273                 32,273                 refs_top
Top cell area, final                8,674.9 um2            8,572.6 um2            refs_top
Mutants caught, top                 100%, control 95%      100%, control 95%      refs_top
Partition, every figure             as in run 4            as in run 4            refs_part
=================================== ====================== ====================== ============

The top's one surviving control mutant is release 1.4's, ``u_apb.core_seen``
stuck at 1 in partition 2's ``cfg_sent`` (``refs_top_mends_1``).

Project checks
--------------

=================================== ============================================== ============
Figure                              Closing run 8                                  Step
=================================== ============================================== ============
Chip chains                         32, 1,856 to 1,860 flops, 59,479 in all, 68    verify
                                    lockup latches
Scan, reset, bench runs, BIST       SCAN PASS (4 and 32 chains), RESET PASS (5     verify
                                    and 44 outputs), BIST 3,681 core cycles,
                                    faults reported at their address
Flat setup, SS                      +11.0 ps (``u_merge.issued[136]`` to           flat_timing
                                    ``u_merge.next_address[155]``)
Flat hold                           +21.0 ps SS, +8.2 ps FF                        flat_timing
Core skew, flat                     79.2 ps SS, 39.1 ps FF                         flat_timing
Hold buffers                        3.92% part, 8.41% top, 4.83% chip              chip_targets
Unused spare cells, part / top      1.28% / 1.14% (675 in the top)                 chip_targets
Partition utilization               52.05%                                         chip_targets
Chip cells, final netlists          276,354, no SLVT cell                          chip_targets
Views                               PASS part and top, failing case failing        views_signoff
Drop at the partition pins          0.73% VDD, 0.77% VSS (limit 1.8%)              ir_pins
Drop of both levels                 1.07% VDD, 1.14% VSS (limit 2.4%)              ir_pins
=================================== ============================================== ============

Each failing case of the project's checks failed as it must: the gate-level
cases of ``make verify`` (a chain cut, skipped or lengthened, chain
definitions of the wrong length, balance or count or missing a flop, an
unknown reset, a wrong BIST result and address, and the wrong lists of
used spares), the views check's fast view at the slow corner and
``ir_pins_bad``.

Hand-off
--------

``make handoff`` on the clone built the hand-off views from the run's
databases at 19:11 UTC, beside the top's sign-off (manifest run
``handoff-20261225T191150Z``, 31 files, commit ``8ba6c3b``, tree clean).
Every hand-off check passed: the SDC of the four modes at both levels read
alone without warnings, the views of both levels agree, and the top's GDS
holds the partition at 8 placements equal to its own GDS.

After the run
-------------

The testbench's ``WR_PTR_N`` check was tightened after the run's commit, at
``e5cef15``, to the bound of Interface, APB registers (24 ``core_clk`` and
6 ``apb_clk`` cycles, counted to the start of the read's setup phase, where
it had taken 16 and 10 counted to the read's end). This run's bench,
gate-level and mutant checks ran with the wider window. ``signoff run
--only bench`` on the tightened bench passed at both levels (17 of 17 items
at the top, 14 of 14 at the partition), each with its own output folder.

Release run
-----------

``signoff run signoff/refs_top.toml --release`` ran on the clone after the
run, at ``d4bbe92`` (the run's layout and build, the recorded figures and
the tightened bench), with its own output folder and 12 threads, from 21:39
UTC, and gave::

    SIGNOFF PASS refs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the top's figures with those this run wrote.
