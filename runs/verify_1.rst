verify 1: gate-level scan, reset and BIST checks
=================================================

We ran the project's gate-level checks (``make verify``) on the routed
partition and the routed top, and the sign-off command's bench and coverage
checks on the RTL. Every check passed, and every check failed on the faulty
inputs made for it. The gate-level runs simulate in four states from X with
the kit's cell models and the project's SRAM models, with no cell delays.

Runs
----

``make verify`` copies the four inputs together before it starts, because
the layout flow may rewrite them while the checks run.

========== ============================================== ================== ============
Run        Input                                          Written            sha256
========== ============================================== ================== ============
verify_1   ``build/refs_part/final.v``                    13:36              30c8e1fa4650
verify_1   ``build/refs_part/chains``                     13:36              0d1cbd92ef2a
verify_1   ``build/refs_top/final.v``, commit c946718     14:55              6bbc2750349a
verify_1   ``build/refs_top/chains``                      14:56              b495e6980c2e
coverage_1 the RTL, bench and coverage checks of both     commit 6ba1f6c     \-
           levels (``--only bench,coverage``)
========== ============================================== ================== ============

Results
-------

================================================ ============================== ===========
Check                                            Result                         Run
================================================ ============================== ===========
partition chains (``make verify_chains_part``)   1,492, 1,492, 1,492, 1,491     verify_1
chip chains (``make verify_chains_top``)         1,831 to 1,833, mean 1,832.3,  verify_1
                                                 spread 0.11%, 69 lockup
                                                 latches, 58,635 flops
partition scan shift (``make verify_scan_part``) 4 of 4 chains, exact length,   verify_1
                                                 every flop in its place
chip scan shift (``make verify_scan_top``)       32 of 32 chains, exact length, verify_1
                                                 every flop in its place
partition reset from X                           5 of 5 control outputs known   verify_1
chip reset from X                                44 of 44 control bits known    verify_1
BIST, chip, ``+test=tap_bist``                   pass, status 0001, read 3,681  verify_1
                                                 core cycles after the start
                                                 sequence
BIST, chip, three ``+test=bist_fault`` runs      status 1177, 4eb3 and 269b:    verify_1
                                                 the faulty partition, SRAM and
                                                 address in each
chip, every testbench run                        11 of 11 pass                  verify_1
lines and branches, ``refs_part``                99.658% (874 of 877) and       coverage_1
                                                 99.541% (434 of 436)
lines and branches, ``refs_top``                 99.784% (1,387 of 1,390) and   coverage_1
                                                 99.721% (714 of 716)
================================================ ============================== ===========

The scan bench shifts 256 random bits through every chain at the same time,
with ``test_mode`` and ``scan_en`` high and the core and APB clocks at 10 ns.
It checks that each chain delivers them after exactly its stated length,
inverted where the chain holds an odd count of QN flops. Over the last 16
shift cycles it also compares the output of every flop with the bit that the
chain definitions put there, so a flop out of order fails even when the
length is right. The chip bench runs the top's netlist with eight copies of
the partition's, so each chip chain passes a top slice, its lockup latches
and a partition chain. The partition took 1 s and the chip 12 s. Earlier runs on the routed top of
13:53 and 14:30 gave the same results.

The reset bench holds all three resets from time 0, releases them together
at 100 ns and samples the control outputs at every core edge from 50 ns to
400 ns. At the partition these are ``tin_ready``, ``srch_req_ready``,
``srch_rsp_valid``, ``cs_valid`` and ``bist_fail``. At the top they are the
eight ``tinN_ready``, ``srchN_req_ready`` and ``srchN_rsp_valid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_wlast``,
``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``apb_pready``,
``apb_pslverr`` and ``tap_tdo``. We left out ``cs_last``. It comes from the
output queue's data registers, which have no reset, and was unknown after
reset in the first run, as the RTL has it. It counts only with ``cs_valid``,
which is known.

The BIST figure is the testbench's own, from the first TAP step of the start
sequence to the status read, against the specification's limit of 50,000
core cycles. The RTL run of the sign-off bench gave 3,670. The whole chip ran
the workload at the same figures as the RTL (``block_interval_cycles``
9.578 at LANES = 2).

Top with the AXI output stage
-----------------------------

The merge gained a two-entry AXI output stage at commit 0c123f4, and the top
was laid out again (``build/refs_top_v2``, routed at 16:52). We ran
``make verify`` on it with the same partition (run verify_2: top netlist
sha256 2f67d75d9b83, chains b0eae66b3c76) and the bench and coverage checks
of ``refs_top`` on commit 625019c (run coverage_2). All checks passed again,
and all failing cases failed.

===================================== ============================ ===========
Figure                                Result                       Run
===================================== ============================ ===========
chip chains                           1,850 to 1,852, mean         verify_2
                                      1,851.3, spread 0.11%, 71
                                      lockup latches, 59,241 flops
chip scan shift                       32 of 32 chains, exact       verify_2
                                      length, every flop in place
chip reset from X                     44 of 44 control bits known  verify_2
BIST, chip                            pass, 3,681 core cycles, and verify_2
                                      the three faults found
chip, every testbench run             11 of 11 pass                verify_2
lines and branches, ``refs_top``      99.786% (1,399 of 1,402) and coverage_2
                                      99.725% (724 of 726)
===================================== ============================ ===========

Failing cases
-------------

``make verify_bad_part`` and ``make verify_bad_top`` write a faulty copy of
an input (``tests/cases/gate_faults/make_fault.py``), run the check on it and
pass only when the check fails with its own verdict.

==================== ======================================== ==================================================
Case                 Fault                                    What the check printed
==================== ======================================== ==================================================
scan_cut             SI of flop 700 of chain 1 tied to 0      chain 1: the pattern never arrives
scan_skip            flop 700 of chain 1 bypassed             chain 1: the pattern arrives after 1491 cycles,
                                                              inverted
scan_length          chain 1 stated as 1,493 flops            chain 1: expected after 1493 cycles, the pattern
                                                              arrives after 1492
chains_length        the same                                 stated length 1493, counted 1492 flops
chains_balance       80 flops moved from chain 3 to chain 0   chain 0: 1572 flops, outside 1417.2 to 1566.3
chains_long          chains 2 and 3 joined                    chain 2: 2983 flops, over 2000
reset_unknown        D of ``u_tin.ready_q`` tied to x         tin_ready unknown at 318 edges
top_scan_cut         SI of flop 100 of chip chain 5 tied to 0 chain 5: the pattern never arrives
top_scan_length      chip chain 9 stated one flop longer      chain 9: the pattern arrives after 1833 cycles
top_chains_length    the same                                 stated length 1834, counted 1833 flops
top_chains_balance   100 flops moved from chain 31 to chain 0 chain 0: 1933 flops, outside 1740.7 to 1924.0
top_chains_long      chains 30 and 31 joined                  chain 30: 3664 flops, over 2000
top_reset_unknown    D of ``u_apb.ready`` tied to x           apb_pready unknown at 310 edges
bist_wrong_result    ``+test=tap_bist`` with bit 7 of word    BIST fails on good memories, status c8eb
                     200 of ``u_part2.u_bank1`` stuck at 0    (partition 2, SRAM 7, address 200)
==================== ======================================== ==================================================

Testbench change
----------------

Coverage stood above 90% at both levels before any change. Two branches of
the TAP state machine were never taken: Capture-IR and Capture-DR with TMS
high, straight to Exit1. We added scans that go from Capture to Update with
no shift to ``+test=tap_bist``. The IR must then hold its captured 0101,
which selects BYPASS, and an update of ``BIST_CTRL`` with its captured 0
must start no run. A copy of ``refs_tap.sv`` that ignores TMS in either
Capture state passed the old bench and fails the new one (``+test=tap_bist``
on the top's RTL with the partition's netlist).

====================================== ============== ==============
Figure                                 Before         After
====================================== ============== ==============
``refs_top`` branches                  99.441%        99.721%
TAP ignoring TMS in Capture-IR         passes         fails
TAP ignoring TMS in Capture-DR         passes         fails
bench runs, RTL simulation time        11, 7.5 s      11, 7.5 s (11.0 s
                                                      and 12.8 s in
                                                      coverage_1, on a
                                                      busier machine)
====================================== ============== ==============

The uncovered lines are ``refs_pred.sv`` 756 to 758, a lane start at
position 19 that LANES = 2 never reaches, and the saturation of ``waited``
in ``refs_search.sv``, which the forced write at 8 cycles keeps below 15. No
coverage exclusion was needed.

Not checked
-----------

The gate-level runs have no cell or wire delays, so they say nothing about
timing. Hold in shift mode and across the lockup latches is the timing
checks' job. The SRAMs simulate from the project's own models. The
partition's netlist is the routed one of 13:36. A later partition layout has
not been through these checks.
