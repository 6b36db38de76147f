# Whole sign-off, outside CI: both levels from the checkout to GDS (the
# post-route repair included), release 1.3's change on the top, the sign-off
# command on the partition and the changed top, then the project's own checks
# on the final netlists of the changed chip. Every step runs even when an
# earlier one fails, and the count at the end says which failed.
#
# The unchanged top of release 1.2 is built as the change's start, but not
# signed off again: its final DEF is held to closing run 4's hash, which
# signed it off, and the change's frozen check holds every layer of it that
# the change may not touch.

SIGNOFF_STEPS := signoff_part_build signoff_part signoff_top_build signoff_eco1_build signoff_top_eco1 verify \
  lec_top_eco1 lec_top_eco1_bad flat_timing chip_targets views_signoff ir_pins ir_pins_bad
SIGNOFF_PART_OUT := build/signoff/refs_part
SIGNOFF_TOP_OUT := build/signoff/refs_top
SIGNOFF_ECO1_OUT := build/signoff/refs_top_eco1

.PHONY: signoff signoff_part_build signoff_part signoff_top_build signoff_top signoff_eco1_build signoff_top_eco1 \
  views_signoff

# One lane, so that the steps run in turn. The project's checks take the
# changed top, its chains and its list of used spares.
signoff_comma := ,
signoff_space := $(subst ,, )
ECO1_BUILD := build/refs_top_eco1
signoff: export TOP_NETLIST := $(ECO1_BUILD)/final.v
signoff: export TOP_CHAINS := $(ECO1_BUILD)/chains
signoff: export TOP_USED_SPARES := $(ECO1_BUILD)/used_spares.txt
signoff: export FLAT_TOP_DIR := $(ECO1_BUILD)
signoff: export VIEWS_TOP_DIR := $(ECO1_BUILD)
signoff: export IR_PINS_TOP := $(SIGNOFF_ECO1_OUT)
signoff: export BENCH_DIR := build/eco1/src
signoff: export BENCH_DESIGN := eco/design.json
signoff:
	python3 scripts/run_checks $(subst $(signoff_space),$(signoff_comma),$(strip $(SIGNOFF_STEPS)))

signoff_part_build:
	$(DESIGN_MAKE) DESIGN=refs_part eco gds views chains

# The top's levels check reads the partition's run from its default folder.
signoff_part:
	signoff run signoff/refs_part.toml --out $(SIGNOFF_PART_OUT) -j $(THREADS)

signoff_top_build:
	$(DESIGN_MAKE) DESIGN=refs_top holdfix gds chains

# SIGNOFF_TOP_ARGS=--record lets a closing run write the top's figures when
# its layout is newer than the recorded one; its record check is then not
# applicable, and a later run is compared against what it wrote.
SIGNOFF_TOP_ARGS ?=
signoff_top:
	signoff run signoff/refs_top.toml --out $(SIGNOFF_TOP_OUT) -j $(THREADS) $(SIGNOFF_TOP_ARGS)

# release 1.3: the change on release 1.2's top, and the patched RTL
# synthesized for the equivalence checks
signoff_eco1_build:
	$(DESIGN_MAKE) DESIGN=refs_top eco1 eco1_gds eco1_chains eco1_masks
	$(DESIGN_MAKE) DESIGN=refs_top_eco1 synth

signoff_top_eco1:
	signoff run signoff/refs_top_eco1.toml --out $(SIGNOFF_ECO1_OUT) -j $(THREADS) $(SIGNOFF_TOP_ARGS)

# The partition's views against its layout, and the top timed with them
# against flat timing, in all four modes, then the failing case
views_signoff:
	$(MAKE) --no-print-directory views_check_inputs
	$(MAKE) --no-print-directory -j 4 views_check_part views_check_top VIEWS_MODES="func shift capture bist" THREADS=2
	$(MAKE) --no-print-directory views_check_bad THREADS=2
