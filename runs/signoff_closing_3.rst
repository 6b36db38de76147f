Closing run 3 (release 1.1)
===========================

One ``make signoff THREADS=8`` on a clean clone of commit ``3f365b9``, with
an empty ``build/``, from 2026-12-23 14:10:58 UTC to 16:10:31 UTC (7,173 s;
the run ended "10 passed, 0 failed"). It rebuilt both levels from the RTL to
GDS, with the partition's ECO round and the top's ECO round and patch stage,
ran the sign-off command (version 1.6d) on each level, then the project's
checks in turn. The layouts equal those of the record runs of
``release_1_1_records`` byte for byte: final DEF sha256 ``10651ab6...`` for
the top (the 5 ps hold margin of the ECO round) and ``a6df7021...`` for the
partition, which is the partition of release 1.0.

Verdicts
--------

::

    SIGNOFF PASS refs_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS refs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable because the clone has no lock folder beside it;
the release runs below compare it. ``record`` passed on both levels (19 of
19 items each), against the figures that the record runs wrote with
``--record``. Nothing stands on a pending list.

The top's drop check, which was the open item of release 1.0::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1907 % (at most 1.8), 8.33 mV at u_part2 (483.192, 97.374)
            drop/VSS: 1.1454 % (at most 1.8), 8.02 mV at u_part4 (840.888, 96.99)

Project checks
--------------

================== ======== ========= =====================================================================
Step               Result   Time (s)  Figures
================== ======== ========= =====================================================================
signoff_part_build passed   47        the partition to GDS with views and chains
signoff_part       passed   763       SIGNOFF PASS; setup +35.6 ps, hold +35.4 ps SS and +12.9 ps FF, IR
                                      0.34% VDD and 0.37% VSS, 37.7 mW
signoff_top_build  passed   146       the top through ECO, patch, GDS and chains
signoff_top        passed   5,039     SIGNOFF PASS; setup +14.8 ps, hold +24.9 ps SS and +5.3 ps FF, IR
                                      1.19% / 1.15%, 315.9 mW; deck, LVS, equivalence, exceptions and
                                      record pass
verify             passed   126       4 chains of 1,491 to 1,492 flops; 32 chains of 1,850 to 1,852
                                      flops through 70 lockup latches; scan shift exact, reset from X
                                      (5 and 44 control bits); BIST 3,681 cycles, faults reported with
                                      their address; every failing case fails
flat_timing        passed   75        setup +4.8 ps, hold +25.7 ps SS and +6.8 ps FF, skew 64.6 / 58.7 ps
chip_targets       passed   1         hold buffers 3.98% / 7.84% / 4.74%, SLVT 0%, utilization 51.81%,
                                      266,887 cells in the final netlists
views_signoff      passed   81        no view arc or path class optimistic in four modes and three
                                      corners; the failing case fails
ir_pins            passed   482       VDD 0.74%, VSS 0.74%; with the partition 1.08% / 1.11%
ir_pins_bad        passed   412       the grid with M7, M8 and M9 four times as resistive fails (2.21%
                                      VDD, 2.55% with the partition), as it must
================== ======== ========= =====================================================================

Lines from the flat timing report::

    session         setup WNS        TNS  hold WNS        TNS cross set cross hold   skew ...
    func/slow             4.8        0.0      25.7        0.0       4.8       85.8   64.6 ...
    func/fast           182.6        0.0       6.8        0.0     249.8       26.0   58.7 ...
      func/slow      setup      4.8  tin4_valid->u_part4/u_tin.ready_q$_SDFF_PP0_/D

The worst hold at the top, at FF in shift and func, is a scan path between
two output-stage registers (``u_merge.g_fill[3].g_word[1].word[53]`` to
``u_merge.g_fill[7].g_word[7].word[53]``, SI) at +5.3 ps. The worst setup is
``axi_awready`` into an output port gate's enable
(``clone_3_u_merge_g_out_word_7__u_port_gate_u_icg/ENA``) at +14.8 ps. What
limits the flat setup path is given in ``release_1_1_records``.

The records of closing runs 1 and 2 gave 71 lockup latches; the chain table
of their runs and their final netlists hold 70, as this run's do. Both
records now say so.

Release runs
------------

From this run's layouts, on a second clean clone of ``3f365b9`` whose
``build/`` is this run's, so that the lock folder lies beside it. Each had
its own output folder.

::

    signoff run signoff/refs_part.toml --release --out .../release11_part -j 6   14:15 to 14:32 UTC
    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/refs_top.toml --release --out .../release11_top -j 4     14:42 to 16:25 UTC
    SIGNOFF PASS refs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in both (2 of 2 items), and ``record`` (19 of 19). The top's
release run started while this run's top sign-off was still going, on the
same finished layout.

Hand-off
--------

``make handoff`` on the same clone, from this run's databases, 14:31 to
14:34 UTC: manifest run ``handoff-20261223T143356Z``, 29 files, commit
``3f365b91f83f``. Its checks passed: the SDC of each mode at both levels
read alone without warnings, the views of both levels agree, and the top's
GDS holds the partition at its 8 placements.

What was not run
----------------

The deck ran on the windows that sign-off draws, not on the whole die. The
partition's mutant check passes with five survivors, each traced in
``refs_part_mutants``. The band's global-route overflow was not worked on.

Outcome
-------

Both levels are signed off: one clean ``make signoff`` gives SIGNOFF PASS on
both levels with every project check passing, ``signoff run --release``
passes on both, and ``make handoff`` built the views from this run. Release
1.1 is the layout of commit ``3f365b9``.
