Release 1.3 change: STATUS bit 2 in metal
=========================================

The change of Specification, Release 1.3, was made by
``make DESIGN=refs_top eco1`` on release 1.2's top as make builds it at the
change's commits. Before the stage runs, make holds the final DEFs of both
levels to closing run 4's hashes (``eco/release_1_2.sha256``: top
``716f2e3791abcde9...``, partition ``b4e0dd684f0c2d47...``), and both were
equal. The first layout of the change, at commit ``f795e02``, was signed
off on trial and missed the slew limit on the read term (below). The figures
are from the layout of commit ``19baf4f`` as closing run 5 built it, where
they differ, and otherwise from the first layout, whose mapping and routing
the second repeats but for one inverter.

Mapping
-------

The stage finds every object by query: the signals of the APB unit by
following the flow's buffers and inverters back from the ports and from the
ready register's D input, the write term as the one cell that takes psel,
penable, pwrite and pready, the STATUS decode as the remaining input of bit
0's clear term, and each spare as the nearest free one of its kind. The log
gives each choice::

    write term _34041_, psel and reset _32574_, STATUS decode _13029_ into _49177_
    spare spare_15_flop_0      SDFHx1_ASAP7_75t_R     3.1 um from (362.7, 10.8) for STATUS bit 2
    spare spare_12_nand2       NAND2x1_ASAP7_75t_R    5.9 um from (252.3, 11.2) for psel and penable
    tap net11562       at _34041_/B for spare_12_nand2/A, 6.0 um
    ...
    chain: net24946 then STATUS bit 2 then u_apb.rd_ptr\[159\]$_SDFFE_PP0P_ (4.3 um)
    spares used 19, new nets 20, redrawn nets 10, branches 13

The 13 branches are on 10 nets, since the STATUS decode feeds three new pins
and the reset two. The spares, their places and jobs are tabled in the
specification.

Trial sign-off of the first layout
----------------------------------

``signoff run signoff/refs_top_eco1.toml`` on the layout of ``f795e02``,
without the function checks, ran from 17:22 UTC and was stopped at 18:56
once closing run 5 had begun, before ``ir``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``routing``, ``levels`` and ``goals``. Of
the 17 checks that ended, all passed but one::

    FAIL  electrical   21 of 25 items passed, 2443 s
            fail slew/func/SS: 2 pins over; worst spare_12_inv_large/A 0.3522 ns (at most 0.32), spare_15_oai22/Y 0.3405 ns (at most 0.32)

The read term's ``OAI22x1`` drove 116 um of wire to its first repeater. The
stage's own limit report showed the same two pins, but the stage did not
stop on it. In ``19baf4f`` an inverter of the same cluster takes the
OAI22's output and drives the first stretch, one spare and one net more,
and the stage fails on any slew, capacitance or fanout miss. ``equiv``,
``rtl``, ``gatesim``, ``frozen``, ``crossings``, ``grid``, ``macros``,
``slack``, ``power``, ``lvs`` and ``drc`` were among those that passed.

Routing
-------

The first idea was to give each branch net the tapped net's held wiring as
its own special wires, so that the router would reach the tap pin past it
as past its own. The router does not read special wires of a regular net as
its own: the held wiring then touched every other pin of the tapped net as
another net's metal, and the route ended with 142 violations, 63 of them
shorts on M1 at those pins. The held wiring now stays with its own net, and
only the tap pin meets it. Each branch therefore shows one short and one
minimum-area marker on M1 at its tap pin in the scratch session, which are
one net in the real layout and are left out, and the whole layout is
checked again after the splice.

Four attempts were needed before the branches closed:

======= ======================================================== ===========================================
Attempt What stopped it                                          Tap moved
======= ======================================================== ===========================================
1       no access point for ``_34069_/A2`` (held wiring around   reset: ``_34069_/A2`` to ``_34137_/A1``
        the pin)
2       M2 end-of-line rules against ``_11336_`` and             write term: ``_49177_/A2`` to ``_34042_/A``;
        ``_13261_``, at the taps of the write term and ~pwrite   ~pwrite: ``_32770_/A2`` to ``_32575_/C``
3       the same rule at ``_32575_/C``                           ~pwrite: to its driver ``_32573_/Y``
4       none besides the tap pins
======= ======================================================== ===========================================

The splice then gave a layout with no router violation, no antenna fault
and no wiring fault (``detailed_route -check_only``, ``check_antennas``,
``check_wiring`` on the whole top). The change has 1,238 um of wire, 322 on
M2, 230 on M3 and 685 on M4 (``19baf4f``).

Changed masks
-------------

``make DESIGN=refs_top eco1_masks`` compares the two GDS files layer by
layer, the top's wiring with its vias, and the cell placements apart::

    mask          start shapes  final shapes  changed area um2  changed
    M1                  257303        257331            0.0594  yes
    M2                  921642        921815            5.4930  yes
    V1                 5250733       5250761            0.0486  yes
    V2                  512287        512376            0.0638  yes
    M3                  822590        822934            4.1896  yes
    V3                  203748        203887            0.0644  yes
    M4                  362227        362439           16.5219  yes
    V4                  165086        165086            0.0000  no
    M5                  214882        214882            0.0000  no
    ...
    cell placements: 1415339 before, 1415339 after, 0 gone, 0 new
    changed masks: M1 M2 V1 V2 M3 V3 M4

Sign-off's frozen check of ``refs_top_eco1`` held the base layers, ports,
pins, pin order, outline, clock tree and every layer from V4 up, with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at
0 and ``nets_rerouted`` at 39 on the first layout and 40 on the second, the
number of nets the change touches.

Timing and the touched clock leaf
---------------------------------

The stage's own timing on the extracted wires, against release 1.2's hold-fix
stage:

============================ ============= =============
Figure                       release 1.2   release 1.3
============================ ============= =============
setup WNS, slow              +15.7 ps      +15.3 ps
hold WNS, slow               +28.8 ps      +28.9 ps
hold WNS, fast               +5.5 ps       +5.5 ps
============================ ============= =============

The new paths' slack is tabled in the specification. The STATUS flop kept
its clock. The arrivals of the registers on its leaf and, for reference, on
the untouched leaf of bit 1 were taken before the change (on release 1.2's
extracted wires) and after it (``reports/eco1_leaf_arrivals_before.rpt`` and
``_after.rpt``):

=========================== ========= =========================== ===========================
Leaf                        Registers Shift, slow (early, late)   Shift, fast (early, late)
=========================== ========= =========================== ===========================
``clknet_leaf_27_apb_clk``  41        +1.59 to +1.64, +1.75 to    +0.94 to +1.00, +1.04 to
(touched)                             +1.81 ps                    +1.10 ps
``clknet_leaf_24_apb_clk``  24        +1.45 to +1.46, +1.60 to    +0.88 to +0.89, +0.97 to
(reference)                           +1.61 ps                    +0.98 ps
=========================== ========= =========================== ===========================

The reference leaf takes most of the shift, so it lies upstream of the
leaves, on the ``apb_clk`` tree that the new band wires run beside, and the
touched leaf adds about 0.2 ps. The skew between the ``apb_clk`` leaves moves
by that much.

Project checks on the changed chip
----------------------------------

========================================= =================================================================
Check                                     Result
========================================= =================================================================
``make verify`` (changed top and chains,  PASS: chains 1,850 to 1,852 with the STATUS flop on chain 1
patched bench, used spares)               (``used spares 18 ... 1 flops, 1 of them on a chain``), scan shift
                                          of all 32 chains, reset from X, every bench run on the whole chip
                                          with ``+test=refused_access``, BIST, and every failing case
``make flat_timing``                      setup +5.1 ps SS, hold +30.1 ps SS and +5.9 ps FF, core skew 66.2
                                          ps SS, as release 1.2
``make chip_targets``                     PASS: unused spares 657 cells, 1.15% of the top's 8,294.6 um2; the
                                          18 used ones counted as the top's own cells
========================================= =================================================================

What was run later
------------------

Closing run 5 repeated these checks on the layout of ``19baf4f`` and added
the views check, ``make ir_pins`` and sign-off of the whole top under
``refs_top_eco1``; the project's equivalence of the changed top with the
patched RTL was proved on its netlist afterwards (run record
``signoff_closing_5``).
