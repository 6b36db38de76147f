# Whole sign-off, outside CI: both levels from the checkout to GDS (the
# post-route repair included), the sign-off command on each level, then the
# project's own checks on the final netlists of the chip. Every step runs
# even when an earlier one fails, and the count at the end says which failed.

SIGNOFF_STEPS := signoff_part_build signoff_part signoff_top_build signoff_top verify flat_timing chip_targets \
  views_signoff ir_pins ir_pins_bad
SIGNOFF_PART_OUT := build/signoff/refs_part
SIGNOFF_TOP_OUT := build/signoff/refs_top

.PHONY: signoff signoff_part_build signoff_part signoff_top_build signoff_top views_signoff

# one lane, so that the steps run in turn
signoff_comma := ,
signoff_space := $(subst ,, )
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

# The partition's views against its layout, and the top timed with them
# against flat timing, in all four modes, then the failing case
views_signoff:
	$(MAKE) --no-print-directory views_check_inputs
	$(MAKE) --no-print-directory -j 4 views_check_part views_check_top VIEWS_MODES="func shift capture bist" THREADS=2
	$(MAKE) --no-print-directory views_check_bad THREADS=2
