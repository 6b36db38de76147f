Closing run 1
=============

One ``make signoff THREADS=8`` on a clean clone of commit ``be377bb``, with
an empty ``build/``, from 2026-12-23 03:24:42 UTC to 05:31 UTC (7,338 s; the run
ended "9 passed, 1 failed", the failed step being ``signoff_top``). It
rebuilt both levels from the RTL to GDS, with the partition's ECO round and
the top's ECO round and patch stage, ran the sign-off command on each level,
then the project's checks in turn. ``make handoff`` then built the hand-off
views from its databases (manifest run ``handoff-20261223T050919Z``, commit
``be377bb``, tree clean). The layouts are byte for byte those of the trial
builds h4 and refs_part route 3 (final DEF sha256 ``2a9bc5a2...`` for the top
and ``a6df7021...`` for the partition).

Verdicts
--------

::

    SIGNOFF PASS refs_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL refs_top (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable because the clone has no lock folder beside it;
the checkout that this record belongs to compares equal to the lock.

The top failed one item of ``record``::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 27178, recorded as 27318 (within 0.02)

The recorded figures of the top had been written by hand from the reports
of an earlier sign-off of the same layout before its exception audit
finished, and the count of excepted endpoints was left at route 4's. Counts
must match exactly. Commit ``74e2f5f`` records the figures as the command
wrote them (``--record``) from that layout, 27,178 among them. The open item
is the IR row of ``signoff/pending``::

    fail drop/VDD: 1.9303 % (at most 1.8), 13.5 mV at u_part2 (483.192, 97.374) [open: tool: ...]
    fail drop/VSS: 1.8569 % (at most 1.8), 13 mV at u_part4 (840.888, 96.99) [open: tool: ...]

Project checks
--------------

================= ======== =====================================================================
Step              Result   Figures
================= ======== =====================================================================
signoff_part      passed   setup +35.6 ps, hold +35.4 ps SS and +12.9 ps FF, IR 0.40%, 61.4 mW
signoff_top       FAILED   record only; setup +13.8 ps, hold +24.9 ps SS and +3.3 ps FF, deck,
                           LVS, equivalence, exceptions pass; 505.5 mW; IR open (tool row)
verify            passed   4 and 32 chains of 1,491 to 1,492 and 1,850 to 1,852 flops, 71
                           lockups; reset from X; BIST 3,681 cycles, faults at partition 1
                           SRAM 6 address 200, partition 2 SRAM 1 address 53, partition 0
                           SRAM 7 address 131 reported; every failing case fails
flat_timing       passed   setup +6.4 ps, hold +25.1 ps SS and +3.5 ps FF, skew 64.6 / 58.7 ps
chip_targets      passed   hold buffers 3.98% / 7.13% / 4.60%, SLVT 0%, utilization 51.81%
views_signoff     passed   no view arc or path class optimistic in four modes and three corners;
                           the failing case fails
ir_pins           passed   VDD 1.30%, VSS 1.20%; with the partition 1.69% / 1.60%
ir_pins_bad       passed   the grid with M8 and M9 half as wide fails, as it must
================= ======== =====================================================================

The final netlists were ``top.v`` sha256 ``8b096c6fc803`` and ``part.v``
``f71e67fedc60``, with chains ``f543a00c8374`` and ``0d1cbd92ef2a``. Coverage
was 99.7% of lines and 99.5% of branches in the partition, 99.8% and 99.7%
at the top, and the mutant checks caught 96.7% and 100% of the draws.

Margins
-------

================================== ============= =============
Figure                             route 4       closing 1
================================== ============= =============
top setup, sign-off, SS (ps)       +9.8          +13.8
top hold, sign-off, FF (ps)        +7.8          +3.3
flat setup, SS (ps)                +17.2         +6.4
flat hold, FF (ps)                 +6.1          +3.5
core skew, SS / FF (ps)            86.3 / 60.4   64.6 / 58.7
top hold buffers                   8.83%         7.13%
top IR drop, sign-off              3.77% / 3.98% 1.93% / 1.86%
================================== ============= =============

The hold margins fell: the partition's clock-pin buffer clocks its registers
about 20 ps later, which the partition views now carry exactly, and the
AXI outputs take 20 ps more hold in repair only. Flat setup fell to the tile
inputs behind their hold buffers (``tin3_valid`` to ``u_part3``).

What was not run
----------------

The deck ran on the windows that sign-off draws. ``signoff run --release``
was not run, since the IR row is open. A second clean run at a commit that
records the figures, closing run 2, was started afterwards. Its first start
(commit ``7d94598``) stopped in the top's build when the disk filled, and it
was started again at commit ``6d6a6cc``.

Release 1.0
-----------

Release 1.0 is this run's layout, at commit ``be377bb``, with the hand-off
views of ``make handoff`` (29 files, each with its sha256 in the manifest).
It is not signed off, for the IR row above.

Correction (closing run 3): the lockup count above, 71, is the figure of
verify_2 on an earlier layout, not of this run. The chain table of ``make
verify`` and the top's final netlist of this layout hold 70 lockup latches
(``DLLx1_ASAP7_75t_R``), as closing run 3's record gives.
