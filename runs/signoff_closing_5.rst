Closing run 5 (release 1.3)
===========================

One ``make signoff THREADS=8 SIGNOFF_TOP_ARGS=--record`` on a clean clone
of commit ``19baf4f`` under the project's working folder, with an empty
``build/``, from 18:12 to 18:58 UTC (2,781 s; the run ended "8 passed, 3
failed"). It rebuilt both levels from the RTL to GDS, made release 1.3's
change on release 1.2's top (``make DESIGN=refs_top eco1``) and synthesized
the patched RTL, then ran the sign-off command (version 1.6d) on
``refs_part`` and ``refs_top_eco1`` and the project's checks on the changed
chip. The final DEFs of release 1.2 that the change starts from equal
closing run 4's byte for byte (top ``716f2e3791abcde9...``, partition
``b4e0dd684f0c2d47...``), which the stage checks before it runs.

The top's sign-off was killed by the kernel 501 s in, while ``frozen`` had
passed and ``equiv`` and ``gatesim`` were running::

    Out of memory: Killed process 12971 (python3) total-vm:18904152kB, anon-rss:14172908kB
    make[1]: *** [mk/signoff.mk:61: signoff_top_eco1] Killed

A trial sign-off of the change's first layout and an equivalence run of the
top shared the machine at that time, against the practice of one
whole sign-off at a time. ``ir_pins`` and ``ir_pins_bad`` then failed at
once, because they read the top's sign-off folder. Those three steps were
run again on the same ``build/`` from 19:08 UTC, beside lighter runs only:
the partition's release run, an equivalence run on three threads, the
hand-off, and from 20:32 a CI run of ``make test`` on a clean clone
(``python3 scripts/run_checks 8:signoff_top_eco1,ir_pins,ir_pins_bad`` with
the run's variables). That ended "3 passed, 0 failed, in 6903 s" at 21:01
UTC, ``ir_pins_bad`` failing its case as it must. Every other step of the
run stands as it ran.

Verdicts
--------

::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS refs_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's verdict is from the second run of its step, 19:08 to 20:50 UTC
(6,082 s). Its layout is new, so its 17 figures were written with
``--record`` and its record check was not applicable. ``lock`` passed on
both. The change's own checks in it::

    PASS  frozen       16 of 16 items passed, 423 s
    PASS  equiv        6 of 6 items passed, 595 s
    PASS  rtl          6 of 6 items passed, 595 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  electrical   25 of 25 items passed, 2410 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40

=================================== ====================== ====================== ============
Figure                              Release 1.2 (run 4)    Release 1.3 (run 5)    Step
=================================== ====================== ====================== ============
Setup, SS, top                      +15.7 ps               +15.7 ps               refs_top_eco1
Hold, top                           +28.8 ps SS, +5.5 FF   +28.8 ps SS, +5.5 FF   refs_top_eco1
Static IR drop, top, sign-off       1.19%                  1.19%                  refs_top_eco1
Power at the workload, chip         316.5 mW               316.5 mW               refs_top_eco1
Top cells after synthesis           31,081                 30,763 (patched RTL)   refs_top_eco1
Drop at the partition pins          0.76% VDD, 0.64% VSS   0.76% VDD, 0.64% VSS   ir_pins
Drop of both levels                 1.10% VDD, 1.01% VSS   1.10% VDD, 1.01% VSS   ir_pins
=================================== ====================== ====================== ============

Synthesis of the patched RTL gives 318 cells fewer than release 1.2's, while
the unpatched RTL synthesized the same way gives release 1.2's netlist byte
for byte. The layout keeps release 1.2's netlist, so the figure serves only
``equiv``.

Project checks
--------------

=================================== ============================================== ============
Figure                              Closing run 5                                  Step
=================================== ============================================== ============
Chip chains                         32, 1,850 to 1,852 flops, 59,242 in all; the   verify
                                    STATUS flop on chain 1, with the list of 19
                                    used spares
Scan, reset, bench runs, BIST       SCAN PASS (32 chains), RESET PASS (44          verify
                                    outputs), 12 runs on the whole chip with
                                    ``+test=refused_access``, BIST 3,681 core
                                    cycles
Flat setup, SS                      +5.1 ps                                        flat_timing
Flat hold                           +30.1 ps SS, +5.9 ps FF                        flat_timing
Core skew, flat                     66.2 ps SS, 44.2 ps FF                         flat_timing
Hold buffers, chip                  4.84%                                          chip_targets
Unused spare cells, part / top      1.28% / 1.15% (656 of the top's 675)           chip_targets
Views                               PASS part and top, failing case failing        views_signoff
=================================== ============================================== ============

Every flat-timing figure equals release 1.2's (closing run 4).

Release run and hand-off
------------------------

``signoff run signoff/refs_part.toml --release --out .../release13_part -j 4``
on the clone, from this run's layouts, 18:52 to 19:20 UTC::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release flag and no check left out. ``make DESIGN=refs_top handoff``
on the clone built release 1.3's views from this run's databases, 20:06 UTC:
manifest run ``handoff-20261224T200632Z``, 32 files, commit ``19baf4f``,
clean tree. Every hand-off check passed: the SDC of each mode at both
levels, views agreement, the GDS with 8 placements of the partition, the
spare list (675 spares, 19 used and marked with their roles) and the top's
LEF against one written again from release 1.2's database (the same 3,226
pins and shapes, in another order). The release run of ``refs_top_eco1``
was not run in this session: it needs the figures above committed first
and takes about 100 minutes.

Equivalence of the changed top
------------------------------

The project's equivalence check of the changed top was not yet a step of
this run. Run afterwards on this run's netlist (``make lec_top_eco1
lec_top_eco1_bad THREADS=3`` on a clone of commit ``c689211``, 175 s in
all)::

    clock gate copies merged into their originals: 298, loads moved: 1901
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    equivalence: PASS
    Found difference for PO: apb_prdata[2] (index 0)
    the check found the change missing from release 1.2's RTL, as it must

It is a step of ``make signoff`` from then on.
