Closing run 2
=============

One ``make signoff THREADS=8`` on a clean clone of commit ``b598b7b``, with
an empty ``build/``, from 2026-12-23 06:12:37 UTC to 08:16 UTC (7,405 s; the
run ended "10 passed, 0 failed"). It rebuilt both levels from the RTL to GDS,
with the partition's ECO round and the top's ECO round and patch stage, ran
the sign-off command (version 1.6d) on each level, then the project's checks
in turn. The layouts are byte for byte those of closing run 1 (final DEF
sha256 ``2a9bc5a2...`` for the top and ``a6df7021...`` for the partition),
since no commit since ``be377bb`` has changed an input of the flow. The
earlier start of this run, at commit ``6d6a6cc``, ended with its session
during the top's sign-off and gave no verdict.

Verdicts
--------

::

    SIGNOFF PASS refs_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN refs_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable because the clone has no lock folder beside it;
the checkout that this record belongs to compares equal to the lock.
``record`` now passes at the top (19 of 19 items), with the figures that
commit ``74e2f5f`` took from the command's own ``--record``.

The one open item is the IR row of ``signoff/pending``, whose reason starts
with ``tool:``::

    OPEN  ir           0 of 2 items passed, 5080 s
            fail drop/VDD: 1.9303 % (at most 1.8), 13.5 mV at u_part2 (483.192, 97.374) [open: tool: ...]
            fail drop/VSS: 1.8569 % (at most 1.8), 13 mV at u_part4 (840.888, 96.99) [open: tool: ...]

Before this run the row was tried again with version 1.6d on the same
layout (``--only ir``, its own output folder). The analysis still loads
each partition at one node on its pin straps' centre line and gave the same
1.9303% and 1.8569%, so the row stays.

Project checks
--------------

================= ======== =====================================================================
Step              Result   Figures
================= ======== =====================================================================
signoff_part      passed   SIGNOFF PASS; setup +35.6 ps, hold +35.4 ps SS and +12.9 ps FF, IR
                           0.40%, 61.4 mW
signoff_top       passed   SIGNOFF OPEN, IR alone; setup +13.8 ps, hold +24.9 ps SS and +3.3 ps
                           FF; deck, LVS, equivalence, exceptions, record pass; 505.5 mW
verify            passed   4 and 32 chains of 1,491 to 1,492 and 1,850 to 1,852 flops, 71
                           lockups; reset from X; BIST 3,681 cycles and faults reported with
                           their address; every failing case fails
flat_timing       passed   setup +6.4 ps, hold +25.1 ps SS and +3.5 ps FF, skew 64.6 / 58.7 ps
chip_targets      passed   hold buffers 3.98% / 7.13% / 4.60%, SLVT 0%, utilization 51.81%
views_signoff     passed   no view arc or path class optimistic in four modes and three corners;
                           the failing case fails
ir_pins           passed   VDD 1.30%, VSS 1.20%; with the partition 1.69% / 1.60%
ir_pins_bad       passed   the grid with M8 and M9 half as wide fails (2.11% / 1.85%), as it must
================= ======== =====================================================================

Lines from the flat timing report::

    session         setup WNS        TNS  hold WNS        TNS cross set cross hold   skew ...
    func/slow             6.4        0.0      25.1        0.0       6.4       87.2   64.6 ...
    func/fast           182.5        0.0       3.5        0.0     250.0       26.1   58.7 ...
      func/slow      setup      6.4  tin4_valid->u_part4/u_tin.ready_q$_SDFF_PP0_/D

The worst hold at the top, at FF in all four modes, is a scan path between
two output-stage registers (``u_merge.g_fill[3].g_word[6].word[53]`` to
``u_merge.g_fill[5].g_word[1].word[53]``, SI) at +3.3 ps. The worst setup is
``axi_awready`` into an output port gate's enable at +13.8 ps.

What was not run
----------------

The deck ran on 530 of the die's 2,646 windows, as sign-off draws them.
``signoff run --release`` was not run, since the IR row is open. The
partition's mutant check passes with five survivors, each traced in
``refs_part_mutants``. The trials after this run (``refs_top_trials_6``)
changed no committed input, so this run's layout stays the one that the
flow builds.

Outcome
-------

Both levels end as one clean ``make signoff`` allows: the partition is
signed off, and the top is open on static IR drop alone, on the pending row
that the project's own check at the pins stands in for. The design is not
signed off. Release 1.0 (the layout of ``be377bb``) is the same layout.

Correction (closing run 3): the lockup count above, 71, is the figure of
verify_2 on an earlier layout, not of this run. The chain table of ``make
verify`` and the top's final netlist of this layout hold 70 lockup latches
(``DLLx1_ASAP7_75t_R``), as closing run 3's record gives.
