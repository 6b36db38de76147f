Closing run 4 (release 1.2)
===========================

One ``make signoff THREADS=8 SIGNOFF_TOP_ARGS=--record`` on a clean clone
of commit ``1db8f95`` under the project's working folder, with an empty
``build/``, from 2026-12-24 10:49:58 UTC to 13:05:34 UTC (8,135 s; the run
ended "10 passed, 0 failed"). It rebuilt both levels from the RTL to GDS
and ran the sign-off command (version 1.6d) on each level, then the
project's checks in turn. The top's layout is new in ``9d96403`` (the
early-leaf lift and setup repair of the hold fix, run record
``refs_top_clock_8``), so the top's sign-off wrote its figures with
``--record``, and its record check was not applicable in this run. A record
run on the main checkout's own build of the same commit, started 10:49 UTC,
wrote the same 17 figures: the two ``runs/signoff.csv`` files are equal.
The final DEFs of the clone equal those of that build byte for byte (top
sha256 ``716f2e3791abcde9...``, partition ``b4e0dd684f0c2d47...``).

Verdicts
--------

::

    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS refs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` passed on both levels. The partition's ``record`` passed against
the figures of its record run (layout of ``50f8019``, unchanged).

Figures
-------

=================================== =========================== ============
Figure                              Closing run 4               Step
=================================== =========================== ============
Setup, SS, partition                +42.5 ps                    refs_part
Hold, partition                     +37.6 ps SS, +13.6 ps FF    refs_part
Setup, SS, top                      +15.7 ps                    refs_top
Hold, top                           +28.8 ps SS, +5.5 ps FF     refs_top
Static IR drop, top, sign-off       1.19%                       refs_top
Power at the workload, chip         316.5 mW                    refs_top
Flat setup, SS                      +5.1 ps                     flat_timing
Flat hold                           +30.1 ps SS, +5.9 ps FF     flat_timing
Core skew, flat                     66.2 ps SS, 44.2 ps FF      flat_timing
Hold buffers, part / top / chip     3.92 / 8.62 / 4.84%         chip_targets
Drop at the partition pins          0.76% VDD, 0.64% VSS        ir_pins
Drop of both levels                 1.10% VDD, 1.01% VSS        ir_pins
=================================== =========================== ============

``verify``, ``chip_targets``, ``views_signoff``, ``ir_pins`` and
``ir_pins_bad`` passed, each failing case failing as it must.

Release runs
------------

From this run's layouts, on a clean clone of ``82279ab`` (this run's commit
plus the top's recorded figures in ``runs/signoff.csv`` and the run's
records) whose ``build/`` is this run's, so that the lock folder lies
beside it. Each had its own output folder, and the two ran side by side::

    signoff run signoff/refs_part.toml --release --out .../release12_part -j 6   14:31 to 14:50 UTC
    SIGNOFF PASS refs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/refs_top.toml --release --out .../release12_top -j 8     14:31 to 16:08 UTC
    SIGNOFF PASS refs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry the release flag and an empty list of checks not run.
``lock`` passed in both (2 of 2 items), and ``record`` (19 of 19): the
top's figures equal those that this run wrote.

Hand-off
--------

``make handoff`` on the same clone, from this run's databases, 14:50 to
14:53 UTC: manifest run ``handoff-20261224T145313Z``, 31 files, commit
``82279ab58fa3``, clean tree. Its checks passed: the SDC of each mode at
both levels read alone without warnings (1,259 to 1,261 constraints in the
partition, 9,687 to 9,699 at the top, as held on the layout), the views of
both levels agree (415 signal ports of the partition, 3,224 of the top), the
top's GDS holds the partition at its 8 placements, and the spare lists hold
375 cells in the partition and 675 at the top. A first ``make handoff`` on
the clone of ``1db8f95`` was stopped unfinished when the previous session
ended; its files were written again.

What was not run
----------------

The deck ran on the windows that sign-off draws, not on the whole die. The
band's global-route overflow stays at 4,143 tracks (``refs_top_band_7``).

Outcome
-------

Release 1.2 is signed off: one clean ``make signoff`` gives SIGNOFF PASS on
both levels with every project check passing, ``signoff run --release``
passes on both, and ``make handoff`` built the views from this run. Release
1.2 is the layout of commit ``9d96403``, with spare cells at both levels.
