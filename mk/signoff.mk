# Whole sign-off, outside CI: both levels from the checkout to GDS (the
# post-route repair included), the sign-off command on each, then the
# project's own checks on the final netlists. Every step runs even when an
# earlier one fails, and the count at the end says which failed.

SIGNOFF_STEPS := signoff_part_build signoff_part signoff_top_build signoff_top verify flat_timing chip_targets
SIGNOFF_PART_OUT := build/signoff/refs_part
SIGNOFF_TOP_OUT := build/signoff/refs_top

.PHONY: signoff signoff_part_build signoff_part signoff_top_build signoff_top

signoff:
	python3 scripts/run_checks $(SIGNOFF_STEPS)

signoff_part_build:
	$(DESIGN_MAKE) DESIGN=refs_part eco gds views chains

# The top's levels check reads the partition's run from its default folder.
signoff_part:
	signoff run signoff/refs_part.toml --out $(SIGNOFF_PART_OUT) -j $(THREADS)

signoff_top_build:
	$(DESIGN_MAKE) DESIGN=refs_top patch gds chains

signoff_top:
	signoff run signoff/refs_top.toml --out $(SIGNOFF_TOP_OUT) -j $(THREADS)
