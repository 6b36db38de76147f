Closing run 6 (release 1.4)
===========================

One ``make signoff THREADS=8 SIGNOFF_TOP_ARGS=--record`` on a clean clone
of commit ``ce0ede5`` under the project's working folder, with an empty
``build/``, from 06:36 to 09:42 UTC (11,165 s; the run ended "10 passed, 0
failed"). It rebuilt both
levels from the RTL to GDS, ran the sign-off command (version 1.6d) on
``refs_part`` and ``refs_top`` and the project's checks on the final
netlists of the chip. The layout is that of commit ``813e666``: the
partition is release 1.2's, and the top is the first made from the mended
RTL (run record ``refs_top_mends_1``). Beside it ran the bench's
short simulations and, from 08:05 to 08:46 UTC, a CI run of ``make test``
on a clean clone of ``e4246ae``. An earlier start of this run at 06:30 UTC
was stopped 7 s into the partition's sign-off, when a command meant for
another folder stopped that step, and the run was begun again from an empty
``build/``.

Verdicts
--------

::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS refs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Step times: partition build 49 s, partition sign-off 2,371 s, top build
299 s, top sign-off 7,246 s, verify 210 s, flat timing 88 s, chip targets
1 s, views 93 s, ``ir_pins`` 426 s and ``ir_pins_bad`` 381 s.

The top's layout is new, so its 17 figures were written with ``--record``
and its record check was not applicable; the partition's record check
passed against release 1.2's figures, which its unchanged layout repeats.
``lock`` passed on both. Some of the top's check lines::

    PASS  crossings    21 of 21 items passed, 2202 s
    PASS  gatesim      24 of 24 items passed, 2117 s
    PASS  mutants      2 of 2 items passed, 3186 s
    PASS  slack        84 of 84 items passed, 3830 s
    PASS  clocks       44 of 44 items passed, 6653 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=31486 power_mw=317.46 setup_slack_ns=0.019981 hold_slack_ns=0.011244

=================================== ====================== ====================== ============
Figure                              Release 1.2 (run 4)    Release 1.4 (run 6)    Step
=================================== ====================== ====================== ============
Setup, SS, top                      +15.7 ps               +20.0 ps               refs_top
Hold, top                           +28.8 ps SS, +5.5 FF   +33.8 ps SS, +11.2 FF  refs_top
Static IR drop, top, sign-off       1.19% VDD, 1.15% VSS   1.19% VDD, 1.15% VSS   refs_top
Power at the workload, chip         316.5 mW               317.5 mW               refs_top
Top cells after synthesis           31,081                 31,486                 refs_top
Top cell area, final                8,294.6 um2            8,342.2 um2            refs_top
Partition, every figure             \-                     as in run 4            refs_part
=================================== ====================== ====================== ============

Project checks
--------------

=================================== ============================================== ============
Figure                              Closing run 6                                  Step
=================================== ============================================== ============
Chip chains                         32, 1,852 to 1,853 flops, 59,289 in all        verify
Scan, reset, bench runs, BIST       SCAN PASS (4 and 32 chains), RESET PASS (5     verify
                                    and 44 outputs), the 12 bench entries on the
                                    whole chip, BIST 3,681 core cycles, three
                                    faults reported at their address
Flat setup, SS                      +8.1 ps (``u_merge.ready[3]`` to               flat_timing
                                    ``u_relay3``'s skid register)
Flat hold                           +35.1 ps SS, +11.4 ps FF                       flat_timing
Core skew, flat                     65.5 ps SS, 65.6 ps FF                         flat_timing
Hold buffers                        3.92% part, 8.57% top, 4.84% chip              chip_targets
Unused spare cells, part / top      1.28% / 1.17% (675 in the top)                 chip_targets
Partition utilization               52.05%                                         chip_targets
Chip cells, final netlists          275,006, no SLVT cell                          chip_targets
Views                               PASS part and top, failing case failing        views_signoff
Core clock port-register spread     46.7 ps FF (at most 47.15), 38.5 ps SS         refs_top
Drop at the partition pins          0.72% VDD, 0.79% VSS (limit 1.8%)              ir_pins
Drop of both levels                 1.06% VDD, 1.16% VSS (limit 2.4%)              ir_pins
=================================== ============================================== ============

Each failing case of the project's checks failed as it must: the gate-level
cases of ``make verify`` (a chain cut, an unknown reset, a wrong BIST result
and address, and the wrong lists of used spares), the views check's fast
view at the slow corner and ``ir_pins_bad``.

Not run
-------

``signoff run --release`` of either level was not run from this run's
layouts. ``make DESIGN=refs_top handoff`` on the clone built the hand-off
views from its databases at 09:46 UTC (manifest run
``handoff-20261225T094644Z``, 31 files, commit ``ce0ede5``; the tree holds
one changed file, the ``runs/signoff.csv`` that the run recorded). Every
hand-off check passed: the SDC of the four modes at both levels read alone
without warnings, the views of both levels agree, and the top's GDS holds
the partition at 8 placements equal to its own GDS. The bench runs ``full_ring_disable`` and
``config_core_reset`` were added after the run's commit (at ``e4246ae``), so
this run's bench, gate-level and mutant checks ran without them. The CI run
on ``e4246ae`` passed them with the function checks of both levels, and its
mutant check on the top left one survivor (``u_apb.core_seen`` stuck at 1
in partition 2's ``cfg_sent``), where this run's left two.
