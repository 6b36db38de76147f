Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows R1 to R10
come from the review of the first plan and rows S1 to S5 from the review of
the corrected plan. Every fix is part of the specification or of Interface,
and the last column names the testbench run (by its plusarg) or the
implementation run that shows it.

==== ============================================ ======== ============================================ ==============================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ==============================
R1   Eight-beat AXI bursts hold the W channel     high     Every full beat is its own single-beat       ``+test=workload``, all eight
     while the partition link refills its beat             write (AWLEN 0), round-robin over full       partitions at full rate
     register at 8 cycles a beat. The port moves           beats, so a partition can send 57 bits a
     about 72 bits a cycle for the whole top               cycle and all eight 455.
     against about 150 needed, and the block
     interval grows to about 10 cycles.
R2   A core reset alone, 3 beats into an 8-beat   high     ``core_rst_n`` is the AXI reset at both      ``+test=reset_core``
     burst, drops ``wvalid``. The fabric takes             ends. Write addresses restart at the ring
     the next partition's data as the missing              bases, the APB side clears the committed
     beats, and the core side loses the ring               pointers and the configuration is sent
     and configuration state that the APB side             again.
     keeps.
R3   A ``tap_trst_n`` released through a          high     The TAP is cleared directly by               ``+test=reset_tap``
     synchronizer holds the TAP in reset for two           ``tap_trst_n``, and its release is timed as
     edges, so TMS 0, 1, 1, 0, 0 lands three               recovery and removal.
     states late and the BIST instruction is
     never loaded.
R4   With ``core_rst_n`` falling just after an    medium   Every ready output is its register ANDed     ``+test=reset_core``,
     edge, a registered ``srch_req_ready`` is              with the synchronized reset.                 ``+test=reset_apb``,
     still high at the next edge, and the core                                                          ``+test=reset_tap``, each
     sees a read accepted that never returns.                                                           reset asserted mid-cycle with
     The other readies behave alike.                                                                    valid and ready high
R5   Reading the rows above at the start of a     high     The tile's bottom rows are kept during the   ``+test=workload`` (interval
     tile and writing at its end costs one to              fill and written when its coding starts,     figure), ``+test=shapes``
     four cycles a tile (321 / 64 x 4 = 20.06),            and the next tile's rows above are read      (one tile wide, 4096 wide)
     and a picture one tile wide reads stale               during the coding into a second register
     rows.                                                 set.
R6   Even words in one SRAM and odd words in the  high     The write goes first and the read waits one  ``+test=workload``,
     other collide in every cycle once the FIFO            cycle. An output queue of at least two       ``+test=axi_stall``, stream
     holds an even count and both sides stream             words keeps ``cs_valid`` steady.             checked word for word
     (read 5 and write 7 in ``u_code1``).
R7   Four samples of 1023 sum to 4092, and        high     The quarter mean saturates at 255.           ``+test=shapes`` (clipped
     (4092 + 8) >> 4 = 256 wraps to 0, so the                                                           white), banks and residuals
     search banks show black for white.                                                                 against the model
R8   The tile buffers placed under the banks put  high     Every macro stands at a partition edge with  first partition placement,
     their pins inside the south macro row,                its pins toward the logic and a channel of   with the layout picture and
     facing other macros, which needed about               at least 10 um in front.                     the CI floorplan check
     55 um of pin channels where 35 were left.
R9   (3,600 + 8,379) / 22,560 is 53.1% before     medium   The outline is sized for the final area,     partition utilization on the
     taps, hold buffers on the SRAM inputs, the            about 24,000 um2 (166 x 145 um), and set     final layout
     clock tree and repair.                                again from the measured area.
R10  Top scan segments taken under each           medium   The top's scan flops form one                chain-length script on the
     partition give chains of 1,270 to 1,860               placement-ordered path cut into 32 equal     stitched netlist and the scan
     flops, outside 5% of the mean, because the            slices, each joined to one partition chain   shift simulation
     beat registers sit under the middle                   through a lockup latch.
     partitions.
S1   The core clock's insertion delay seemed to   low      None needed. Budgets count from the mean     sign-off port-budget and clock
     eat into the port budgets.                            clock arrival at the port registers, and     checks at each level
                                                           the neighbouring cores are clocked from the
                                                           same tree, so the insertion delay cancels.
                                                           Hold on the north inputs is timed against
                                                           the same reference.
S2   A bank write could wait 32 cycles, while     high     The wait limit is 8 cycles, so a word is     ``+test=bank_force``
     words complete every 16 cycles at one block           written within 10 cycles of completing.
     a cycle.                                              The plan was fixed before the RTL, which
                                                           is written to 8.
S3   A reset of one clock domain alone left the   high     After a core reset the APB side clears       ``+test=reset_core``,
     ring pointers of the two sides                        ``RD_PTR`` and ``WR_PTR`` and sends the      ``+test=reset_apb``
     inconsistent.                                         configuration again. After an APB reset
                                                           the partitions are disabled as an ordinary
                                                           configuration update, issued writes
                                                           complete, the offsets return to 0 and no
                                                           write reaches an unconfigured ring.
S4   A completely full ring showed equal          high     Equal pointers mean empty, the ring holds    ``+test=axi_stall``, with a
     pointers and looked empty.                            at most its size less 64 bytes, and beats    stopped reader
                                                           issued but not yet answered count as used.
S5   TDO is launched on the falling edge of       medium   TDO comes from a falling-edge register and   ``+test=reset_tap``,
     ``tap_tck``, but a budget counted from the            its output delay is referenced to the        ``+test=bist``, and the TAP
     rising edge leaves its path no time.                  falling edge in the constraints. The         output budget in sign-off
                                                           testbench checks that TDO changes only on    timing
                                                           falling edges.
==== ============================================ ======== ============================================ ==============================

The placement of ``refs_apb`` beside ``refs_merge`` in the middle of the band
(Specification, Floorplan) was decided after these reviews and has not been
reviewed yet.
