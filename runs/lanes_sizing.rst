LANES sizing at the first synthesis
===================================

The number of predict-and-code lanes sets the partition's size and rate.
The specification asks for the setting, from 2 to 5, whose partition comes
nearest the estimate of 24,000 cells.

We synthesized the whole partition (``make synth`` with its script, the
LANES parameter set on the command line of a copy) at the slow corner with
the func constraints, from the RTL of commit ``f191899`` plus the reset
synchronizer change that follows it. Counts are standard cells without the
eight SRAMs and without scan, which is added after the floorplan.

===== ======== ========= ============= ==================== ================
LANES Cells    Registers Area (um2)    Cycles a block       Clock estimate
===== ======== ========= ============= ==================== ================
2     23,292   5,969     3,360.9       10                   missed by 4 ps
3     24,998   6,151     3,578.6       6.67                 missed by 13 ps
4     26,005   6,330     3,716.8       5                    met, 1 ps spare
5     27,553   6,513     3,920.9       4                    missed by 10 ps
===== ======== ========= ============= ==================== ================

LANES = 2 comes nearest (708 cells under the estimate, against 998 over it
at LANES = 3), so the partition's default is now 2. Its block interval is
10 cycles, and the throughput figure is still 20 cycle-lanes against the
limit of 20.05. Each lane adds about 1,600 cells, most of it in the Rice
coder, the packer's shifter and the residual queue.

The four estimates miss or meet the clock by a few picoseconds on one
path, the synchronized reset ANDed into a ready output, which sets no
preference between the settings. The coder's own paths have 50 to 90 ps of
slack after placement at LANES = 4.

The top was synthesized once with the partitions as black boxes: 29,389
cells, 10,913 of them registers, against the estimate of 15,000. Registers
dominate it (the eight beat registers with their spare words, the AXI data
register, the relay skids and the configuration crossings), and none can go
without losing function, so the specification now plans about 30,000 cells
at the top. The chip then holds about 8 x 23,300 + 29,400 = 216,000 cells
before scan, clock tree and repair.
