refs_part mutants: the five survivors
=====================================

The partition's mutant check passes its bars (29 of 30 in the all draw, 16
of 20 in the control draw), but five mutants survive. Each was traced to see
whether a test could kill it. None could: in every case the mutated logic
never changes a value that is used, from reset on, so no stimulus at the
partition's ports can tell the mutant from the design. No test was added and
the design was not changed. The survivors stay listed.

The figures come from ``signoff run signoff/refs_part.toml --only
lock,design,bench,mutants`` on commit ``b598b7b``, which drew the same
mutants with the same verdicts as the closing run's sign-off of the
partition.

======= ======= =========================================================== ==============================================
Mutant  Draw    Change                                                      Why no port can see it
======= ======= =========================================================== ==============================================
8       all     ``u_pred.u_queue0_gate`` clocked from the inverted clock    see below
92      control ``block_index[2:0] == column`` stuck at 1 for               the field ends on block 63's value, as
                ``tile_info0``'s bottom row                                 intended, before the coder reads it
94      control ``line_data_half[1]`` inverted for ``line_q[15:8]``         the upper byte is wrong for two cycles after
                                                                            a line read and is read about 600 cycles later
96      control ``map_used`` loaded every cycle instead of on ``advance``   at two lanes every group uses both lanes, so
                                                                            ``group_used`` is constant once written
100     control ``!tile_full[0]`` dropped from the tile 0 write enable      the input stage never writes a full buffer,
                                                                            so the term is redundant
======= ======= =========================================================== ==============================================

Mutant 8 has ``queue0``'s registers load on the falling edge. What they load
(tile SRAM data and the fetch position) changes only on rising edges, so
they take the same value half a cycle early. That would show only if entry 0
were read in the cycle in which it is written, and the column credit rules
this out: a new read needs a credit below 2, and the entry is released only
after its lower block has arrived. The difference is half a cycle of timing,
which a zero-delay simulation cannot show. With ``scan_en`` high the
registers would differ, but the mutant check holds ``scan_en`` at 0, and the
specification defines no function for that case.

Mutant 96 could be seen at three lanes, where a tile's last group can be
short. The partition is built with two lanes, and the bench does not
override the parameter.

How it was checked
------------------

A scratch copy of the RTL (not committed) got one probe per mutant. Each
probe copies the mutated register and counts the cycles in which the copy
differs from the original at a point where the value is read. Eight of the
bench's runs (all but the three BIST fault runs) were run with the probes on
all eight partitions. From the first reset on, every probe counted zero. The
only differences came before reset, from the all-ones start state, and reset
clears them before they are read. The shortest gap seen for mutant 94,
between a line read and the use of its upper byte, was 622 cycles.

This is an argument from the bench's runs and the protocol, not a proof. A
formal proof of each equivalence was not attempted.
