# refs_top of release 1.3, which is release 1.2's routed top with STATUS bit 2
# added in metal
name = "refs_top_eco1"
include = ["signoff/refs_top.limits.toml", "signoff/refs_top_eco1.timing.toml"]
design = "eco/design.json"

[files]
synth = "build/refs_top_eco1/synth.v"
def = "build/refs_top_eco1/final.def"
gds = "build/refs_top_eco1/final.gds"

# The kit ships typical Liberty only for these SRAMs, and no working model for
# fakeram7_64x256, so all four simulate from the project's own models.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/eco1/src/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["build/eco1/src/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["build/eco1/src/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["build/eco1/src/sim/fakeram_256x128.v"]

# The change leaves the partition as release 1.2 hardened it, with its views.
[[macro]]
name = "refs_part"
lef = "build/refs_part/refs_part.lef"
gds = "build/refs_part/final.gds"
lib = { slow = "build/refs_part/refs_part_slow.lib", typical = "build/refs_part/refs_part_typ.lib", fast = "build/refs_part/refs_part_fast.lib" }

# The scan stitch puts a lockup latch wherever a chain changes clock domain or
# clock region, and before each partition chain.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock of the flop before them is low, so the next flop takes the shifted bit half a period later whichever tree clocks it"

# Release 1.2's routed top is the start. The change may touch only M1 to M4
# and their vias, as flow/refs_top/eco1_route.tcl routes it, so every layer
# above is held. The STATUS flop is a spare that the tree already clocked
# from an apb_clk leaf, so the clock tree is held without exception.
[frozen]
start = "build/refs_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "change 1 of release 1.3 is made in metal only on release 1.2's database"

# No cell is added, removed, moved or resized. The change touches 40 nets:
# 20 new ones, 10 that lost a pin and are drawn again whole, and 10 held nets
# with a branch added.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
