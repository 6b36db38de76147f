include = ["signoff/refs_top.limits.toml", "signoff/refs_top.timing.toml"]
design = "design.json"

[files]
synth = "build/refs_top/synth.v"
def = "build/refs_top/final.def"
gds = "build/refs_top/final.gds"

# The kit ships typical Liberty only for these SRAMs, and no working model for
# fakeram7_64x256, so all four simulate from the project's own models.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

# The partition is hardened. Until it is routed, its abstract and timing views
# come from its placement, with estimated wires and an ideal clock.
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
