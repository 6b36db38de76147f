refs_top route 2
================

This is the top at the frozen RTL (commit ``0c123f4``, with the merge's
two-entry AXI output stage), laid out by the flow of route 1 from synthesis
to GDS, with the partition views of refs_part route 2. The sign-off run is
whole except for the deck, which did not fit in the time left. We also timed
the chip flat on the same layout (flat timing 4) and ran the gate-level
checks on its final netlists (verify_2).

Cause
-----

Route 1 missed setup by 80.3 ps at SS because ``axi_awready`` and
``axi_wready`` reached the merge unit's grant, beat registers and their
clock gates in the same cycle. The plan wants every input to go straight
into a register. The output stage now takes a beat whenever its skid entry
is empty, a registered flag, so the readies drive only the valids and the
enables of the output registers near the AXI pins.

Flat timing 3 also showed the raw ``core_rst_n`` in capture mode crossing the
strip and each partition's reset bypass in 1,432 ps against a 943 ps bound.
In capture the tester holds the reset steady between launch and capture, so
the capture constraints now bound it by the shift period on every path, as
they already did to the outputs.

Early sign-off on the placed top then found six chip chains whose slice
starts on an APB flop, fed from ``scan_in``, which is timed against
``core_clk``. The at-speed modes had dropped the setup check from
``scan_in``, which left that crossing with no bound::

    fail crossings/func: core_clk to apb_clk: no bound on the paths to
         u_apb.apb_prdata[3]$_DFF_P_/SI, u_apb.g_part[3].u_wr_crossing.dst_data[11]$_SDFF_PP0_/SI and 4 more

``scan_in`` is now bounded by the shift period in those modes, and early
sign-off of the top passes again.

Results
-------

Flow figures are the layout constraints' (all four modes together), sign-off
figures the worst over the four modes.

========================== ============= ============= ============ ===============
Figure                     route 1,      route 2,      route 2,     route 2,
                           sign-off      flow (ECO)    sign-off     flat timing 4
========================== ============= ============= ============ ===============
setup WNS, SS (ps)         -80.3         -32.3         -26.4        -22.1
setup endpoints missing    475           \-            20           \-
hold WNS, SS (ps)          +6.9          +29.5         +37.2        +29.5
hold WNS, FF (ps)          \-            +8.6          +10.2        +8.0
core skew, SS / FF (ps)    60.2 / 51.0   \-            \-           78.5 / 59.8
router violations          0             0             \-           \-
hold buffers               7,048         9,030 (8.47%) \-           \-
IR drop VDD / VSS          10.65%        \-            10.66% /     \-
                                                       10.50%
========================== ============= ============= ============ ===============

The remaining setup misses are the output stage's clock gates behind
``axi_wready``, clocked 170 ps ahead of the mean register arrival that the
port budget counts from, with 114 ps of setup time in the gate::

    652.1 1122.1 ^ input external delay
          1124.0 ^ axi_wready (in)
          1316.8 ^ clone_2_u_merge_g_out_word_5__u_port_gate_u_icg/ENA (ICGx4DC_ASAP7_75t_R)
    483.3 1426.3   clock network delay (propagated)
   -113.9 1284.4   library setup time
          -32.3   slack (VIOLATED)

Flat, the worst path is inside the merge unit, ``u_merge.issued`` to
``u_merge.room``, where the ring's room is compared against the issued
offset plus two in one cycle. Both are for the next round of closure: gates
whose clock is taken from deeper in the tree, or the room compare split over
two cycles, which the frozen RTL allows only with this report as its reason.

Sign-off
--------

``signoff run signoff/refs_top.toml --out build/signoff/refs_top -j 8
--record`` with every check but the deck, on ``final.def`` and
``final.gds`` of this layout. Lock, size, structure, design, bench (16
items), coverage, crossings, placement, gatesim, grid, lvs, macros, mutants,
power, parasitics, electrical and corners passed::

    fail setup/func/SS: -0.026438 ns (at least 0), axi_wready to
         clone_3_u_merge_g_out_word_5__u_port_gate_u_icg/ENA; 20 of 25215 endpoints miss
    fail drop/VDD: 10.663 % (at most 1.8), 74.6 mV at u_part4 (840.888, 97.374)
    fail drop/VSS: 10.5 % (at most 1.8), 73.5 mV at u_part0 (125.496, 96.99)

Equivalence and the RTL check failed only on their pending rows, which had
nothing left to cover once the partitions' scan inputs were held at 0. Both
rows were removed, and a run of those two checks alone then passed them
(``--only equiv,rtl``, 6 items each). The IR analysis loads each partition's 61.4 mW at
one node at its centre. The top's own cells read 1.4 to 1.8% away from the
partitions and up to 3.0% under the partition centres, so part of the miss
may be real, and the top's grid needs its own analysis with the partition
current spread over its supply pins.

The run ended SIGNOFF FAIL: 22 checks passed, slack and ir were open on
their pending rows, and equiv, rtl, exceptions and levels failed. Levels
failed because the partition's passing run was older than the merge change,
which the partition's bench reads through the top. The partition's whole run
was repeated on the current sources and gave SIGNOFF PASS again (29 checks),
and levels then passed on its own. Exceptions failed on two at-speed false
paths that matched no path in any mode, from ``scan_in`` and to
``scan_out``. The first is now a ``set_max_delay``, which the early run on
the placed top accepts. A run of the constraint checks on the routed top did
not finish, so this row stays open.

Gate-level checks
-----------------

``make verify`` on this top netlist (sha256 ``2f67d75d9b83``) and the
partition's (``30c8e1fa4650``) passed: 32 chip chains of 1,850 to 1,852
flops shift exactly, 44 control bits are known after a reset from X, the
TAP-started BIST passes with its status read 3,681 core cycles after the
start, three fault runs report their partition, SRAM and address, and all
eleven bench runs pass on the chip netlists. Every check failed on its
faulty inputs, as it must.

Not run
-------

The deck was left out. On route 1's GDS it had checked 222 of 530 windows in
over an hour, with 3,042 ``V6.S.1-2-3`` and 259 ``M7.W.2`` items at the grid's
M6 to M9 via stacks, whose single cut pitch of 0.114 um serves V8 but not V6.
The grid script needs a pitch for each via level, and the deck a whole run.
