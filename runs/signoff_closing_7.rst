Closing run 7 (release 1.5)
===========================

``make signoff THREADS=8 SIGNOFF_TOP_ARGS=--record`` on a clean clone under
the project's working folder, with an empty ``build/``, using the sign-off
command version 1.6d. It started at 11:25 UTC at commit ``ffc67cc`` and ran
the partition's build and sign-off. The clone was brought to ``e4cda63`` (the
top's scan stitch) during the partition's sign-off, which reads nothing that
changed. The top's first build and sign-off were then stopped, because flat
timing of that layout failed (run record ``refs_top_restart_1``), and at
13:32 UTC the top's steps and the project checks ran at ``a7efed1`` in the
same ``build/`` (``SIGNOFF_STEPS`` from ``signoff_top_build`` on). The
layout is that of ``a7efed1``. Commit ``c90bef9``, which moves the last hold
repair into a hook, builds the same final DEF and netlist byte for byte.

Verdicts
--------

::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL refs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's one failed check::

    fail port_skew/func/SS/core_clk: 0.054005 ns (at most 0.04715), u_core_port_reset_sync.stage[1]$_DFF_PN0_/CLK at 0.7343, mean 0.6803; 1 of 626 port registers over
    fail port_skew/func/FF/core_clk: 0.049294 ns (at most 0.04715), u_core_port_reset_sync.stage[1]$_DFF_PN0_/CLK at 0.4768, mean 0.4275; 1 of 626 port registers over

The same in bist mode and at TT. The register synchronizes the core reset
for the AXI port's valids and ready, and its clock comes 54 ps after the
mean of the 626 core-clock port registers. It was the latest port register
of release 1.4 too, 46.7 ps from the mean at FF. Nothing in the flow places
or clocks it with the port registers' mean in view, so the margin moved with
the layout. It stands at x = 692.3 um, y = 23.8 um in the band, inside the
clock region of ``u_part3``, and takes its clock from that region's tree
(``clock_region_3_1``, four buffers below the region's root), while the
merge's registers that were traced here (``u_merge.ready[2]`` and
``[3]``) are clocked from the centre region's tree. A layout that brings its
clock to the port registers' mean, for example from the centre region, must
be signed off again.

Step times: partition build 65 s, partition sign-off 4,643 s, top build
86 s (the hold-fix stage and after; the first top build at ``e4cda63`` took
353 s), top sign-off 8,769 s, verify 196 s, flat timing 70 s, chip targets
1 s, views 74 s, ``ir_pins`` 359 s and ``ir_pins_bad`` 382 s. The top's
steps ended at 16:18 UTC with "7 passed, 1 failed, in 9936 s".

The top's layout is new, so its figures were written with ``--record``
(``runs/signoff.csv``, committed with this record) and its record check was
not applicable. The partition's record check passed against release 1.2's
figures. ``lock`` passed on both. Some of the top's check lines::

    PASS  crossings    21 of 21 items passed, 3577 s
    PASS  gatesim      24 of 24 items passed, 3978 s
    PASS  mutants      2 of 2 items passed, 4879 s
    PASS  slack        84 of 84 items passed, 5304 s
    FAIL  clocks       38 of 44 items passed, 8214 s
    PASS  ir           2 of 2 items passed, 8299 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=32273 power_mw=319.59 setup_slack_ns=0.01592 hold_slack_ns=0.010051

=================================== ====================== ====================== ============
Figure                              Release 1.4 (run 6)    Release 1.5 (run 7)    Step
=================================== ====================== ====================== ============
Setup, SS, top                      +20.0 ps               +15.9 ps               refs_top
Hold, top                           +33.8 ps SS, +11.2 FF  +30.0 ps SS, +10.1 FF  refs_top
Port-register spread, core clock    46.7 ps FF             54.0 ps SS, 49.3 FF    refs_top
Static IR drop, top, sign-off       1.19% VDD, 1.15% VSS   1.19% VDD, 1.15% VSS   refs_top
Power at the workload, chip         317.5 mW               319.6 mW               refs_top
Top cells after synthesis           31,486                 32,273                 refs_top
Top cell area, final                8,342.2 um2            8,674.9 um2            refs_top
Mutants caught, top                 \-                     100%, control 95%      refs_top
Partition, every figure             as in run 4            as in run 4            refs_part
=================================== ====================== ====================== ============

Project checks
--------------

=================================== ============================================== ============
Figure                              Closing run 7                                  Step
=================================== ============================================== ============
Chip chains                         32, 1,856 to 1,860 flops, 59,479 in all        verify
Scan, reset, bench runs, BIST       SCAN PASS (4 and 32 chains), RESET PASS (5     verify
                                    and 44 outputs), BIST 3,681 core cycles,
                                    faults reported at their address
Flat setup, SS                      +13.3 ps (``u_merge.ready[1]`` to              flat_timing
                                    ``u_relay1.main_word[55]``)
Flat hold                           +30.8 ps SS, +10.4 ps FF                       flat_timing
Core skew, flat                     73.1 ps SS, 53.1 ps FF                         flat_timing
Hold buffers                        3.92% part, 8.62% top, 4.88% chip              chip_targets
Unused spare cells, part / top      1.28% / 1.13% (675 in the top)                 chip_targets
Partition utilization               52.05%                                         chip_targets
Chip cells, final netlists          277,750, no SLVT cell                          chip_targets
Views                               PASS part and top, failing case failing        views_signoff
Drop at the partition pins          0.73% VDD, 0.77% VSS (limit 1.8%)              ir_pins
Drop of both levels                 1.07% VDD, 1.14% VSS (limit 2.4%)              ir_pins
=================================== ============================================== ============

Each failing case of the project's checks failed as it must: the gate-level
cases of ``make verify`` (a chain cut, an unknown reset, a wrong BIST result
and address, and the wrong lists of used spares), the views check's fast
view at the slow corner and ``ir_pins_bad``.

Release run
-----------

``signoff run signoff/refs_part.toml --release`` ran on the clone from
12:34 to 14:49 UTC beside the run, with its own output folder, and gave ``SIGNOFF
PASS refs_part: 29 passed``. The top's release run was not made, since its
sign-off fails.

Not run
-------

``make handoff`` was not run for release 1.5. A CI run of ``make test`` on a
clean clone of ``e4cda63`` ran beside the partition's steps and passed 9
checks in 4,367 s.
