# Sources of release 1.3: a copy of rtl/, model/, tb/ and sim/ with the
# change's patches applied in order. The checked-in sources stay at the RTL
# freeze, so that release 1.2 still builds from them.

ECO_SRC ?= build/eco1/src
ECO_TREES := rtl model tb sim
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_PATCH_COMMAND := patch -p1 --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: eco_sources eco_patch_bad

# copy made again when a source, a patch or this file changes
$(ECO_SRC).inputs: FORCE
	$(call stamp,$(sort $(shell find $(ECO_TREES) -type f)) $(wildcard $(ECO_PATCHES)) mk/eco_sources.mk,$(ECO_PATCHES))

# The copy is patched beside its final place and moved there only when every
# patch applies, so that a failed patch leaves no copy behind for the checks
# to read. The failed copy stays in $(ECO_SRC).new with its .rej files.
$(ECO_SRC)/.patched: $(ECO_SRC).inputs
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@for file in $(ECO_PATCHES); do \
	  test -f $$file || { echo "eco_sources: $$file is missing, and every patch of the change is needed"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC).new
	@cp -R $(ECO_TREES) $(ECO_SRC).new/
	@for file in $(ECO_PATCHES); do \
	  echo "eco_sources: applying $$file"; \
	  (cd $(ECO_SRC).new && $(ECO_PATCH_COMMAND)) < $$file || \
	    { echo "eco_sources: $$file does not apply"; exit 1; }; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

eco_sources: $(ECO_SRC)/.patched

# A patch whose context no longer matches must stop the build
# (tests/cases/eco_patch_bad). Its first context line differs from the RTL,
# which patch would accept with its default fuzz.
ECO_BAD_CASE := tests/cases/eco_patch_bad/stale.patch
ECO_BAD_DIR := build/eco1/cases
eco_patch_bad:
	@rm -rf $(ECO_BAD_DIR)
	@mkdir -p $(ECO_BAD_DIR)
	@if $(MAKE) --no-print-directory eco_sources ECO_SRC=$(ECO_BAD_DIR)/src ECO_PATCHES=$(ECO_BAD_CASE) \
	    > $(ECO_BAD_DIR)/eco_sources.log 2>&1; then \
	  cat $(ECO_BAD_DIR)/eco_sources.log; echo "eco_sources applied $(ECO_BAD_CASE)"; exit 1; fi
	@cat $(ECO_BAD_DIR)/eco_sources.log
	@grep -q "^eco_sources: $(ECO_BAD_CASE) does not apply" $(ECO_BAD_DIR)/eco_sources.log || \
	  { echo "eco_sources failed for another reason"; exit 1; }
	@test ! -e $(ECO_BAD_DIR)/src || { echo "eco_sources left a copy after a failed patch"; exit 1; }
	@echo "eco_sources failed on the stale patch, as it must"
