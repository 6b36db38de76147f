# refs_top of release 1.3, synthesized from the patched sources

include flow/refs_top/config.mk

ECO_SRC ?= build/eco1/src
RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The top module keeps its name, and only the build folder follows DESIGN.
build/refs_top_eco1/synth.v: override DESIGN := refs_top

# The partition is not touched by the change, so its views are read as built
# and never remade from here. They stay in the synthesis stamp.
PART_VIEWS :=
build/refs_top_eco1/synth.inputs: SYNTH_INPUTS += flow/refs_top/config.mk $(PART_LEF) $(PART_LIB)
build/refs_top_eco1/synth.inputs: eco_sources $(PART_LEF) $(PART_LIB)
