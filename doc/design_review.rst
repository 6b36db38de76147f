Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows R1 to R10
come from the review of the first plan and rows S1 to S5 from the review of
the corrected plan. Every fix is part of the specification or of Interface.
The last column names the testbench run (by its plusarg) or the
implementation run that shows it. The bench runs are on the RTL, and the
rows that need a layout or a final netlist name the closing run,
signoff_closing_1, which rebuilt both levels and ran sign-off on each.
signoff_closing_2 rebuilt the same layouts byte for byte and repeated every
check. signoff_closing_3 (release 1.1) rebuilt the top with a hold margin in
its ECO round and the partition unchanged, and repeated every check; where a
row names a figure, the figure of that run is given beside it.
signoff_closing_4 (release 1.2) rebuilt both levels with spare cells from an
empty build folder and repeated every check; the rows of the release 1.2
review name its figures.

Row A1 is an architecture change made later, while the band was sized for
the first top floorplan. Its own review, made from the requirements and the
plan alone and apart from the design work, is in the second table.

==== ============================================ ======== ============================================ ============ ==============================
ID   Failing case                                 Severity Fix                                          Status       Covered by
==== ============================================ ======== ============================================ ============ ==============================
R1   Eight-beat AXI bursts hold the W channel     high     Every full beat is its own single-beat write fixed        ``+test=workload``, all eight
     while the partition link refills its beat             (AWLEN 0), round-robin over full beats, so a              partitions at full rate
     register at 8 cycles a beat. The port moves           partition can send 57 bits a cycle and all
     about 72 bits a cycle for the whole top,              eight 455. At LANES = 2 even a block of
     against about 150 needed for typical content          escapes fits the link.
     at LANES = 4 (about 75 at LANES = 2).
R2   A core reset alone, 3 beats into an 8-beat   high     ``core_rst_n`` is the AXI reset at both      fixed        ``+test=reset_core``
     burst, drops ``wvalid``. The fabric takes             ends. Write addresses restart at the ring
     the next partition's data as the missing              bases, the APB side clears the committed
     beats, and the core side loses the ring and           pointers and the configuration is sent
     configuration state that the APB side keeps.          again.
R3   A ``tap_trst_n`` released through a          high     The TAP is cleared directly by               fixed        ``+test=tap_bist`` (TAP reset
     synchronizer holds the TAP in reset for two           ``tap_trst_n``, and its release is timed as               alone, IDCODE, BIST started
     edges, so TMS 0, 1, 1, 0, 0 lands three               recovery and removal.                                     and read out)
     states late and the BIST instruction is
     never loaded.
R4   With ``core_rst_n`` falling just after an    medium   Every ready output is its register ANDed     fixed        ``+test=reset_core``,
     edge, a registered ``srch_req_ready`` is              with the synchronized reset.                              ``+test=reset_apb``,
     still high at the next edge, and the core                                                                       ``+test=tap_bist``, each reset
     sees a read accepted that never returns. The                                                                    asserted with valid and ready
     other readies behave alike.                                                                                     high
R5   Reading the rows above at the start of a     high     The tile's bottom rows are kept during the   fixed        ``+test=workload`` (interval
     tile and writing at its end costs one to              fill and written when its coding starts, and              figure), ``+test=shapes`` (one
     four cycles a tile, which fails the limit at          the next tile's rows above are read during                tile wide, 4096 wide)
     LANES = 4 (321 / 64 x 4 = 20.06), and a               the coding into a second register set.
     picture one tile wide reads stale rows.
R6   Even words in one SRAM and odd words in the  high     The write goes first and the read waits one  fixed        ``+test=workload``,
     other collide in every cycle once the FIFO            cycle. An output queue of at least two words              ``+test=backpressure``, stream
     holds an even count and both sides stream             keeps ``cs_valid`` steady.                                checked word for word
     (read 5 and write 7 in ``u_code1``).
R7   Four samples of 1023 sum to 4092, and        high     The quarter mean saturates at 255.           fixed        ``+test=shapes`` (clipped
     (4092 + 8) >> 4 = 256 wraps to 0, so the                                                                        white), banks and residuals
     search banks show black for white.                                                                              against the model
R8   The tile buffers placed under the banks put  high     Every macro stands at a partition edge with  fixed        signoff_closing_1: routed
     their pins inside the south macro row,                its pins toward the logic and a channel of                with no router violation,
     facing other macros, which needed about               at least 10 um in front.                                  sign-off placement and routing
     55 um of pin channels where 35 were left.                                                                       pass, and the CI floorplan
                                                                                                                     check
R9   (3,600 + 8,379) / 22,560 is 53.1% before     medium   The outline is sized for the final area from fixed        ``make chip_targets`` on the
     taps, hold buffers on the SRAM inputs, the            the measured cells. It is fixed at a core of              final partition layout of
     clock tree and repair.                                168.48 x 144.99 um, and the routed layout                 signoff_closing_1
                                                           uses 51.8%.
R10  Top scan segments taken under each partition medium   The top's scan flops form one                fixed        ``make verify`` in
     give chains of 1,270 to 1,860 flops, outside          placement-ordered path cut into 32 equal                  signoff_closing_1: chain
     5% of the mean, because the beat registers            slices, each joined to one partition chain                lengths and the scan shift
     sit under the middle partitions.                      through a lockup latch. Chip chains hold                  simulation through all 32 chip
                                                           1,850 to 1,852 flops.                                     chains
S1   The core clock's insertion delay seemed to   low      None needed. Budgets count from the mean     already      sign-off port-budget and clock
     eat into the port budgets.                            clock arrival at the port registers, and the handled      checks at each level
                                                           neighbouring cores are clocked from the same
                                                           tree, so the insertion delay cancels.
S2   A bank write could wait 32 cycles, while     high     The wait limit is 8 cycles, and the write    fixed        ``+test=bank_hammer`` (bank
     words complete every 16 cycles at one block           timing is given from the acceptance of the                writes at one block a cycle, a
     a cycle.                                              completing block (edge a). The word is                    search read every cycle)
                                                           written by a + 12, and the next can be ready
                                                           at a + 19.
S3   A reset of one clock domain alone left the   high     After a core reset the APB side clears       fixed        ``+test=reset_core``,
     ring pointers of the two sides inconsistent.          ``RD_PTR`` and ``WR_PTR`` and sends the                   ``+test=reset_apb``
                                                           configuration again. After an APB reset the
                                                           partitions are disabled as an ordinary
                                                           configuration update, issued writes
                                                           complete, the offsets return to 0 and no
                                                           write reaches an unconfigured ring.
S4   A completely full ring showed equal pointers high     Equal pointers mean empty, the ring holds at fixed        ``+test=backpressure``, with a
     and looked empty.                                     most its size less 64 bytes, and beats                    stopped reader
                                                           issued but not yet answered count as used.
S5   TDO is launched on the falling edge of       medium   TDO comes from a falling-edge register and   fixed        ``+test=tap_bist`` (TDO edge
     ``tap_tck``, but a budget counted from the            its output delay is referenced to the                     check) and the TAP output
     rising edge leaves its path no time.                  falling edge in the constraints.                          budget in sign-off timing
A1   Sizing the band with ``refs_apb`` at the     high     ``refs_apb`` was moved beside                replaced     rows A1.1 to A1.7
     west end, the ring values of eight                    ``refs_merge``. Its own review (rows A1.1 to
     partitions and the write pointers coming              A1.7) showed that the move only shifts the
     back add about 780 wires along half the               wires, and it is replaced by the fix of row
     band, beside its 475 at the busiest cut,              A1.1.
     which no 25 um band can carry.
==== ============================================ ======== ============================================ ============ ==============================

Review of the change in row A1
------------------------------

The reviewer worked the band, the APB budget, resets and scan through the
moved ``refs_apb``, with wire delays estimated from a buffered 733 um M4 line
(0.49 to 0.74 ns slow, 0.33 to 0.45 ns fast, without OCV). The plan's wire
and track figures, the trunk lengths and the chain arithmetic were recomputed
and found right.

==== ============================================ ======== ============================================ ============ ==============================
ID   Failing case                                 Severity Fix                                          Status       Covered by
==== ============================================ ======== ============================================ ============ ==============================
A1.1 The 776 configuration and pointer wires are  high     Each partition's values cross on a handshake fixed        ``+test=registers``,
     only moved: beside the merge they cross a             of their own at the west end, and a                       ``+test=reset_core``,
     vertical cut of the band together with four           core-clock bus takes one partition a cycle,               ``+test=reset_apb``,
     links, BIST and scan, 1,169 wires or 53 um            with a 3-bit index, to the merge. The                     ``+test=shapes``,
     against 25 um.                                        offsets come back on a second bus and cross               ``+test=backpressure``,
                                                           on handshakes at the west end. The width                  signoff_closing_1, routed with
                                                           goes from relay to relay. 484 wires at the                no router violation
                                                           busiest cut.
A1.2 Beside the merge, ``apb_clk`` insertion (0.4 medium   ``refs_apb`` is back at the west end. Every  fixed        sign-off hold at the fast
     to 0.85 ns) can race a fast APB input with 0          ``apb_clk`` register is in its APB side                   corner in signoff_closing_1
     ns minimum delay, and the budget reference            there, and only core-clock buses run along                (+3.3 ps, the worst over all
     hides it.                                             the band.                                                 paths; +5.3 ps in
                                                                                                                     signoff_closing_3)
A1.3 Beside the merge, ``apb_rst_n`` asserted     medium   The APB reset synchronizer and the ready AND fixed        ``+test=reset_apb`` and
     late in its budget cannot drop                        sit at the west end with the APB pins and                 sign-off timing of the reset
     ``apb_pready`` in time (0.97 to 1.48 ns of            the APB registers.                                        path in signoff_closing_1
     wire against 0.47 ns).
A1.4 A placement-ordered top slice through mixed  low      Order each slice by clock domain, then by    fixed        ``make verify`` in
     APB and core flops changes domain at almost           placement, and time core and APB clocks as                signoff_closing_3: 70 lockup
     every step, up to 750 lockup latches.                 one group in shift.                                       latches, scan shift through
                                                                                                                     all 32 chains, and sign-off
                                                                                                                     shift timing
A1.5 The busiest-cut count left out clocks,       low      Join slice i to partition chain i, west to   fixed        chain definitions and
     resets and test mode, and "nearest free"              east (chain i mod 4 of ``u_partK``, K = i /               ``make verify`` in
     chain joining can send east slices west.              4 rounded down).                                          signoff_closing_1
A1.6 A read cannot be served in one cycle if      low      None needed: ``apb_prdata`` is registered at wrong        ``+test=registers``
     ``apb_prdata`` comes from a register loaded           the edge that ends the setup phase, from the
     after the address is registered.                      address of that phase.
A1.7 The configuration crossing bound cannot hold low      For a partition already granted its next     fixed        ``+test=backpressure`` (read
     while the fabric holds ``awready`` low.               beat, the bound counts from the cycle that                pointer writes with AXI ready
                                                           beat is offered on the port (Interface, APB               at 40%); the bound itself is
                                                           registers).                                               not measured
==== ============================================ ======== ============================================ ============ ==============================

Rows A1.2 and A1.3 assume ``refs_apb`` in the west end. In the layouts the
placer puts its registers at x = 338 to 557 um, under ``u_part1`` and
``u_part2`` (run record refs_top_band_7). The sign-off checks named in those
rows time the APB paths and the reset as placed.

Review of the release 1.2 plan
------------------------------

The plan for spare cells and routing headroom in the band was worked through
with the top's floorplan, the scan scripts and the band's demand. It found
five faults. The last column names the run record or check that covers each.
The figures are from the layouts of commit ``ab985f4`` unless the row says
otherwise.

==== ============================================ ======== ============================================ ============ ==============================
ID   Failing case                                 Severity Fix                                          Status       Covered by
==== ============================================ ======== ============================================ ============ ==============================
P1   Spreading the partition's south pins cannot  medium   Judge a pin pattern by the overflow under    open         ``refs_top_band_7`` (cut
     keep every copy's pins away from the merge.           ``u_part3`` and ``u_part4`` together. The                 counts and four attempts);
     All eight copies share one abstract, and the          measured demand comes from the merge's links              no pin pattern was tried
     overflow span (190 um) is wider than a                and gated clocks, not from the pins, so no
     partition pitch. Mirrored east copies would           pin pattern was tried.
     land half an M5 track off the top's grid.
P2   The band table leaves out the merge's        high     Count the nets at both cuts on the layout.   fixed        ``refs_top_band_7``;
     gather: at least 512 data wires between a             The specification gives 715 at 730 um and                 Specification, Floorplan
     beat register and the output stage, about             851 at 836 um. The gather stays inside each
     617 with BIST, scan and the width, so the             bit slice (43 and 61 nets), and the links
     busiest cut may lie inside the merge.                 and gated clocks make the demand.
P3   The north strip (5 um) can take scan (65     low      Neither bus was moved. The strip carries at  fixed        ``refs_top_band_7``, cut
     wires of about 109 tracks) but not the BIST           most 18 nets. The BIST controller stands                  counts and attempt 4
     bus as well (173 wires at its first cut).             beside the merge, and held in the west end
                                                           it missed setup by 397 ps.
P4   Spare flops could join a chain, or be        high     Every spare is named ``spare_N_KIND`` and    fixed        ``make check_spares_bad``,
     flagged as scan flops off a chain, and the            goes in after the stitch and the slices.                  ``verify_bad_part``,
     top's placement stops on an unclocked scan            Spare flops are clocked. The scan scripts                 ``verify_bad_top``, ``make
     flop.                                                 and checks skip the prefix and report the                 check_floorplan`` at both
                                                           spares apart, and still fail a real flop                  levels
                                                           left off its chain.
P5   A spare share met at placement falls short   medium   ``make chip_targets`` measures the share on  fixed        ``make chip_targets``: 1.28%
     at the end, because cells grow after                  the final netlists and fails below 1%.                    and 1.18% in
     placement and the spares do not.                      Both levels were given more at placement.                 signoff_closing_4; its failing
                                                                                                                     case with the spares taken out
==== ============================================ ======== ============================================ ============ ==============================

Review of the release 1.3 plan
------------------------------

The plan for STATUS bit 2 as a metal-only change on release 1.2's top was
worked through with the routed netlist, the top's configuration and the chain
and spare scripts. It found five faults. The last column names the check or
run record that covers each. The figures are from the change's layout at
commit ``f795e02`` (run record ``refs_top_eco1``). The checks named here
were made on that change, which runs at commit ``d0e0c2e``. The layout made
since from the RTL holds STATUS bit 2 as an ordinary register bit, so these
faults cannot arise in it.

==== ============================================ ======== ============================================ ============ ==============================
ID   Failing case                                 Severity Fix                                          Status       Covered by
==== ============================================ ======== ============================================ ============ ==============================
E1   The plan spends a spare flop on              high     Only the D input of ``u_apb.apb_prdata[2]``  fixed        ``equiv`` and ``rtl`` of
     ``apb_prdata[2]``, which already has a                moves, from its constant to the read term in              ``refs_top_eco1``; ``gatesim``
     register with its D at a constant. Equiv              true polarity, since its QN drives the port               and ``make verify`` run
     would pair the RTL's register with one whose          through an inverter. One spare flop, the                  ``+test=refused_access`` on the
     next state is 0, and a 340 um port net, a             STATUS bit, is used.                                      final netlist
     clock move and a chain insertion are spent
     for nothing.
E2   ``apb_pwdata[2]`` has no net inside the      high     A spare buffer in the west end as port       fixed        ``electrical``, ``sdc`` and
     block, and 320 um of M4 alone would give              buffer and four spare repeaters about every               ``constrained`` of
     about 350 ps of transition.                           100 um down the column and along the band;                ``refs_top_eco1``; the bench
                                                           the change's configuration no longer lists                clearing bit 2 on the final
                                                           the port as unread.                                       netlist
E3   Rerouting the tapped band nets whole         medium   The wiring of every net that the change      fixed        ``frozen`` of ``refs_top_eco1``
     changes M5 to M7 and the arrival on a clock           does not draw is held as special wiring,                  (V4 and up unchanged,
     leaf.                                                 and only branches and new nets are routed,                ``nets_rerouted`` 39); ``make
                                                           on M2 to M4, then spliced. The changed                    DESIGN=refs_top eco1_masks``;
                                                           masks are measured on the GDS, and the                    leaf arrivals in
                                                           leaf's arrivals compared before and after.                ``refs_top_eco1``
E4   The mapped set term leaves out ``pready``,   medium   The set term takes the existing              fixed        ``equiv`` of ``refs_top_eco1``;
     which the interface includes; with ready              ``apb_pready`` net as its fourth input.                   ``+test=refused_access`` holds
     high and the port's reset synchronizer low,                                                                     accesses across the release of
     RTL and netlist differ.                                                                                         the APB reset (the state is
                                                                                                                     not reached in zero-delay
                                                                                                                     simulation, so equiv is the
                                                                                                                     proof)
E5   Release 1.2's chain and spare scripts fail   medium   The change's stage writes the list of the    fixed        ``make verify_used_spares
     a spare flop taken into a chain and count a           spares it uses, which ``check_chains`` and                chip_targets_used_spares``;
     used spare as spare area.                             ``check_chip_targets`` read. Without a list               ``make verify`` and ``make
                                                           they check release 1.2 as before.                         chip_targets`` on both chips
==== ============================================ ======== ============================================ ============ ==============================
