# Equivalence of release 1.3's changed top with the patched RTL, and the
# same check against release 1.2's RTL, which lacks STATUS bit 2 and has to
# fail. Each runs under the design whose RTL list it reads.

.PHONY: lec_top_eco1 lec_top_eco1_bad

ifeq ($(DESIGN),refs_top_eco1)
lec_top_eco1: LEC_TOP_WORK = lec
lec_top_eco1: eco_sources
	$(LEC_TOP_RUN)
else
lec_top_eco1:
	@$(DESIGN_MAKE) DESIGN=refs_top_eco1 lec_top_eco1
endif

# Only a found difference (exit 1) passes. A proof or no answer fails.
ifeq ($(DESIGN),refs_top)
lec_top_eco1_bad: LEC_TOP_WORK = lec_bad
lec_top_eco1_bad:
	@status=0; $(LEC_TOP_RUN) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check on release 1.2's RTL ended with exit $$status, not a difference"; exit 1; fi; \
	echo "the check found the change missing from release 1.2's RTL, as it must"
else
lec_top_eco1_bad:
	@$(DESIGN_MAKE) DESIGN=refs_top lec_top_eco1_bad
endif
