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

What was not run
----------------

The ``--release`` runs of both levels were not run in this session, and
the hand-off (``make handoff``) was started on the clone after the run and
had not ended when this record was written; both are still to do. The deck ran on
the windows that sign-off draws, not on the whole die. The band's
global-route overflow stays at 4,143 tracks (``refs_top_band_7``).
