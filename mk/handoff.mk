# Hand-off views of both levels, from their final databases, into build/handoff.
# PART_BUILD and TOP_BUILD name other folders that hold the same files.

PART_BUILD ?= build/refs_part
TOP_BUILD ?= build/refs_top
HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2

# A top changed in metal only is handed off with its start, the build folder
# of the release that the change was made on, the list of spares that it
# uses and the changed masks measured between the two layouts. A top laid
# out from its RTL leaves the three empty, as the default does.
HANDOFF_START ?=
HANDOFF_USED_SPARES ?=
HANDOFF_MASKS ?=
HANDOFF_CHANGE := $(strip $(HANDOFF_START) $(HANDOFF_USED_SPARES) $(HANDOFF_MASKS))
ifneq ($(HANDOFF_CHANGE),)
ifeq ($(and $(HANDOFF_START),$(HANDOFF_USED_SPARES),$(HANDOFF_MASKS)),)
$(error a hand-off of a metal-only change needs HANDOFF_START, HANDOFF_USED_SPARES and HANDOFF_MASKS)
endif
endif

HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_PART := $(HANDOFF)/refs_part
HANDOFF_TOP := $(HANDOFF)/refs_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture bist
handoff_process_slow := SS
handoff_process_typ := TT
handoff_process_fast := FF

HANDOFF_SRAMS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram_256x128
HANDOFF_SRAM_LEFS := $(foreach sram,$(HANDOFF_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
HANDOFF_SRAM_LIBS := $(foreach sram,$(HANDOFF_SRAMS),$(LIB_DIR)/$(sram).lib)
handoff_cell_libs = $(subst _SS_,_$(handoff_process_$(1))_,$(CELL_LIBS))

# files of each level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  .v _pg.v .spef _pins.txt _chains.txt _spares.txt $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_PART_FILES := $(call handoff_files,refs_part)
HANDOFF_TOP_FILES := $(call handoff_files,refs_top) $(HANDOFF_TOP)/refs_top_tap.txt
HANDOFF_CHECKS := $(foreach level,refs_part refs_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(level)_$(mode).sdc_check) \
  $(HANDOFF_LOGS)/$(level).views_check) $(HANDOFF_LOGS)/refs_top.gds_check
ifneq ($(HANDOFF_CHANGE),)
HANDOFF_TOP_FILES += $(HANDOFF_TOP)/refs_top_masks.txt
HANDOFF_CHECKS += $(HANDOFF_LOGS)/refs_top.lef_check
endif

.PHONY: handoff handoff_bad

# Every session of the hand-off runs on HANDOFF_THREADS threads.
handoff:
	@$(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) $(HANDOFF)/manifest.txt

# Inputs of each level, stamped by content, so that a run from other folders
# or a rebuilt level makes its files again. The views, chains and GDS that
# the flow writes beside a database must not be older than it.
PART_INPUTS := $(addprefix $(PART_BUILD)/,final.odb final.spef final.gds refs_part.lef refs_part_slow.lib \
  refs_part_typ.lib refs_part_fast.lib chains)
TOP_INPUTS := $(addprefix $(TOP_BUILD)/,final.odb final.spef final.gds chains)
CHANGE_INPUTS := $(if $(HANDOFF_CHANGE),$(HANDOFF_START)/final.odb $(HANDOFF_START)/final.spef $(HANDOFF_USED_SPARES) \
  $(HANDOFF_MASKS))

# $(1) database, $(2) files, $(3) what to run when one is missing or old,
# $(4) files of a change, stamped with them
define handoff_inputs
	@for file in $(2); do \
	  test -f $$file || { echo "missing $$file: run $(3)"; exit 1; }; \
	  test ! $(1) -nt $$file || { echo "$$file is older than $(1): run $(3)"; exit 1; }; \
	done
	$(if $(4),$(handoff_change_inputs))
	$(call stamp,$(2) $(4),$(CELL_LIBS))
endef

# The mask list must be measured on the layouts handed off.
define handoff_change_inputs
	@for file in $(CHANGE_INPUTS); do \
	  test -f $$file || { echo "missing $$file of the change"; exit 1; }; \
	done
	@for layout in $(TOP_BUILD)/final.gds $(HANDOFF_START)/final.gds; do \
	  test ! $$layout -nt $(HANDOFF_MASKS) || { echo "$(HANDOFF_MASKS) is older than $$layout: measure the masks again"; exit 1; }; \
	done
endef

$(HANDOFF_LOGS)/refs_part.inputs: FORCE
	$(call handoff_inputs,$(PART_BUILD)/final.odb,$(PART_INPUTS),make signoff_part_build)

$(HANDOFF_LOGS)/refs_top.inputs: FORCE
	$(call handoff_inputs,$(TOP_BUILD)/final.odb,$(TOP_INPUTS),make signoff_top_build,$(CHANGE_INPUTS))

# copies: layouts, parasitics and the partition's views
$(HANDOFF_PART)/refs_part.gds: $(HANDOFF_LOGS)/refs_part.inputs
	@mkdir -p $(@D)
	cp $(PART_BUILD)/final.gds $@

$(HANDOFF_PART)/refs_part.spef: $(HANDOFF_LOGS)/refs_part.inputs
	@mkdir -p $(@D)
	cp $(PART_BUILD)/final.spef $@

$(HANDOFF_PART)/refs_part.lef: $(HANDOFF_LOGS)/refs_part.inputs
	@mkdir -p $(@D)
	cp $(PART_BUILD)/$(@F) $@

$(HANDOFF_PART)/refs_part_%.lib: $(HANDOFF_LOGS)/refs_part.inputs
	@mkdir -p $(@D)
	cp $(PART_BUILD)/$(@F) $@

$(HANDOFF_TOP)/refs_top.gds: $(HANDOFF_LOGS)/refs_top.inputs
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.gds $@

$(HANDOFF_TOP)/refs_top.spef: $(HANDOFF_LOGS)/refs_top.inputs
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.spef $@

$(HANDOFF_TOP)/refs_top_masks.txt: $(HANDOFF_LOGS)/refs_top.inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_MASKS) $@
	@grep '^changed masks' $@

# netlists, pin order, chains and spares of each level. With a list of used
# spares, the spare list of the layout is kept in the logs and the hand-off
# gets it with each used spare marked.
# $(1) level, $(2) build folder, $(3) macro LEFs, $(4) macro libraries, $(5) partition chains, $(6) used spares
define handoff_level
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF)/$(1)/$(1)_pins.txt $(HANDOFF)/$(1)/$(1)_chains.txt \
    $(HANDOFF)/$(1)/$(1)_spares.txt &: \
    $(HANDOFF_LOGS)/$(1).inputs scripts/handoff/level.tcl $(3) $(4) $(5) $(if $(6),scripts/handoff/spares.py)
	@mkdir -p $(HANDOFF)/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_CHAINS=$(2)/chains \
	  HANDOFF_SPARES=$(if $(6),$(HANDOFF_LOGS)/$(1)_layout_spares.txt,$(HANDOFF)/$(1)/$(1)_spares.txt) \
	  HANDOFF_MACRO_LEFS="$(3)" HANDOFF_MACRO_LIBS="$(4)" HANDOFF_PART_CHAINS="$(5)" \
	  $(PNR_RUN) -log $(HANDOFF_LOGS)/$(1)_level.log scripts/handoff/level.tcl > /dev/null 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/$(1)_level.log; exit 1; }
	@grep -E '^(pins|chains|spares):' $(HANDOFF_LOGS)/$(1)_level.log
	$(if $(6),$(call handoff_spares,$(1),$(HANDOFF_LOGS)/$(1)_layout_spares.txt,$(6),$(HANDOFF)/$(1)/$(1)_spares.txt))
endef

# $(1) level, $(2) spare list of the layout, $(3) used spares, $(4) marked list
handoff_spares = python3 scripts/handoff/spares.py --level $(1) --spares $(2) --used $(3) \
  --netlist $(HANDOFF)/$(1)/$(1).v --out $(4)

$(eval $(call handoff_level,refs_part,$(PART_BUILD),$(HANDOFF_SRAM_LEFS),$(HANDOFF_SRAM_LIBS),,))
$(eval $(call handoff_level,refs_top,$(TOP_BUILD),$(HANDOFF_PART)/refs_part.lef,$(HANDOFF_PART)/refs_part_slow.lib,$(PART_BUILD)/chains,$(strip \
  $(HANDOFF_USED_SPARES))))

# The top's abstract and timing views, one corner a session, each with the
# partition view of its own corner
$(HANDOFF_TOP)/refs_top_slow.lib $(HANDOFF_TOP)/refs_top.lef &: $(HANDOFF_LOGS)/refs_top.inputs flow/refs_top/views.tcl \
    $(HANDOFF_PART)/refs_part.lef $(HANDOFF_PART)/refs_part_slow.lib
	$(call handoff_top_view,slow,$(HANDOFF_TOP)/refs_top.lef)

$(HANDOFF_TOP)/refs_top_%.lib: $(HANDOFF_LOGS)/refs_top.inputs flow/refs_top/views.tcl $(HANDOFF_PART)/refs_part.lef \
    $(HANDOFF_PART)/refs_part_%.lib
	$(call handoff_top_view,$*,)

# $(1) corner, $(2) abstract or empty, $(3) build folder, $(4) output folder, $(5) session folder and log prefix
define handoff_top_view
	@mkdir -p $(or $(4),$(HANDOFF_TOP)) $(or $(5),$(HANDOFF_LOGS)/refs_top)
	BUILD_DIR=$(or $(5),$(HANDOFF_LOGS)/refs_top) VIEW_CORNER=$(1) VIEW_DB=$(or $(3),$(TOP_BUILD))/final.odb \
	  VIEW_SPEF=$(or $(3),$(TOP_BUILD))/final.spef VIEW_LIB=$(or $(4),$(HANDOFF_TOP))/refs_top_$(1).lib VIEW_LEF=$(2) \
	  VIEW_PART_LEF=$(HANDOFF_PART)/refs_part.lef VIEW_PART_LIB=$(HANDOFF_PART)/refs_part_$(1).lib \
	  SDC_FILE=constraints/refs_top/func.sdc CELL_LIBS="$(call handoff_cell_libs,$(1))" \
	  $(PNR_RUN) -log $(or $(5),$(HANDOFF_LOGS)/refs_top)_views_$(1).log flow/refs_top/views.tcl > /dev/null 2>&1 || \
	  { tail -20 $(or $(5),$(HANDOFF_LOGS)/refs_top)_views_$(1).log; exit 1; }
endef

# The abstract of a top changed in metal only is written again from its
# start in the same way, with the partition views handed off, and the two
# must be equal.
HANDOFF_START_VIEWS := $(HANDOFF_LOGS)/start

$(HANDOFF_START_VIEWS)/refs_top.lef: $(HANDOFF_LOGS)/refs_top.inputs flow/refs_top/views.tcl \
    $(HANDOFF_PART)/refs_part.lef $(HANDOFF_PART)/refs_part_slow.lib
	$(call handoff_top_view,slow,$@,$(HANDOFF_START),$(@D),$(@D))

handoff_check_lef = python3 scripts/handoff/check_lef.py --level refs_top --lef $(1) --start $(HANDOFF_START_VIEWS)/refs_top.lef

$(HANDOFF_LOGS)/refs_top.lef_check: $(HANDOFF_TOP)/refs_top.lef $(HANDOFF_START_VIEWS)/refs_top.lef scripts/handoff/check_lef.py
	$(call handoff_check_lef,$<)
	@touch $@

# Constraints by mode, resolved on the final layout at all three corners, and
# read back alone in a bare timing session with only the netlist and the
# slow libraries. The check fails on any warning or error while reading, on
# a sourced file, and where the constraints read back differ from those that
# the layout session held.
# $(1) level, $(2) build folder, $(3) macro LEFs, $(4) macro libraries with CORNER, $(5) slow macro libraries
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_LOGS)/$(1).inputs scripts/handoff/sdc.tcl $(wildcard constraints/$(1)/*.sdc) \
    $(3) $(subst CORNER,slow,$(4)) $(subst CORNER,typ,$(4)) $(subst CORNER,fast,$(4))
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_CONSTRAINTS=constraints/$(1) HANDOFF_DB=$(2)/final.odb \
	  HANDOFF_SPEF=$(2)/final.spef HANDOFF_SDC=$$@ HANDOFF_SDC_HELD=$(HANDOFF_LOGS)/$(1)_$$*_held.sdc \
	  HANDOFF_MACRO_LEFS="$(3)" HANDOFF_MACRO_LIBS="$(4)" \
	  $$(PNR_RUN) -log $(HANDOFF_LOGS)/$(1)_$$*_sdc.log scripts/handoff/sdc.tcl > /dev/null 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; exit 1; }
	@grep '^handoff sdc' $(HANDOFF_LOGS)/$(1)_$$*_sdc.log

$(HANDOFF_LOGS)/$(1)_%.sdc_check: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v scripts/handoff/read_sdc.tcl \
    scripts/handoff/check_sdc.py $(5)
	$$(call handoff_check_sdc,$(1),$$<,$(HANDOFF)/$(1)/$(1).v,$(HANDOFF_LOGS)/$(1)_$$*_held.sdc,$(5),$(HANDOFF_LOGS)/$(1)_$$*)
	@touch $$@
endef

# $(1) level, $(2) constraints, $(3) netlist, $(4) held constraints, $(5) macro libraries, $(6) log prefix
handoff_check_sdc = CHECK_LIBS="$(CELL_LIBS) $(5)" CHECK_NETLIST=$(3) CHECK_TOP=$(1) CHECK_SDC=$(2) \
  CHECK_OUT=$(6)_read.sdc $(STA_RUN) scripts/handoff/read_sdc.tcl > $(6)_read.log 2>&1; \
  python3 scripts/handoff/check_sdc.py --sdc $(2) --log $(6)_read.log --status $$? --held $(4) --read $(6)_read.sdc

STA_RUN := sta -no_splash -exit

$(eval $(call handoff_sdc,refs_part,$(PART_BUILD),$(HANDOFF_SRAM_LEFS),$(HANDOFF_SRAM_LIBS),$(HANDOFF_SRAM_LIBS)))
$(eval $(call handoff_sdc,refs_top,$(TOP_BUILD),$(HANDOFF_PART)/refs_part.lef,$(HANDOFF_PART)/refs_part_CORNER.lib,$(HANDOFF_PART)/refs_part_slow.lib))

# The top's layout must hold the partition's own layout at each placement.
$(HANDOFF_LOGS)/refs_top.gds_check: $(HANDOFF_TOP)/refs_top.gds $(HANDOFF_PART)/refs_part.gds scripts/handoff/check_gds.py
	$(PYTHON_EXE) scripts/handoff/check_gds.py --top $(HANDOFF_TOP)/refs_top.gds --part $(HANDOFF_PART)/refs_part.gds \
	  --cell refs_part --placements 8
	@touch $@

# Ports, directions, supplies and size agree across the views of a level, and
# only the supply netlist holds taps, fillers and decaps.
# $(1) level
define handoff_views
$(HANDOFF_LOGS)/$(1).views_check: $(addprefix $(HANDOFF)/$(1)/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
    .v _pg.v _pins.txt) scripts/handoff/check_views.py
	$$(call handoff_check_views,$(1),$(HANDOFF)/$(1)/$(1).lef)
	@touch $$@
endef

# $(1) level, $(2) abstract
handoff_check_views = python3 scripts/handoff/check_views.py --level $(1) --lef $(2) \
  --lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) --netlist $(HANDOFF)/$(1)/$(1).v \
  --pg-netlist $(HANDOFF)/$(1)/$(1)_pg.v --pins $(HANDOFF)/$(1)/$(1)_pins.txt

$(eval $(call handoff_views,refs_part))
$(eval $(call handoff_views,refs_top))

# TAP instruction map, from the RTL
TAP_SOURCES := rtl/top/refs_tap.sv rtl/top/refs_bist.sv rtl/lib/refs_sync.sv rtl/part/refs_pbist.sv rtl/top/refs_top.sv \
  constraints/refs_top/func.sdc constraints/refs_top/common.sdc
$(HANDOFF_TOP)/refs_top_tap.txt: $(TAP_SOURCES) scripts/handoff/tap_map.py
	@mkdir -p $(@D)
	python3 scripts/handoff/tap_map.py --tap rtl/top/refs_tap.sv --bist rtl/top/refs_bist.sv --sync rtl/lib/refs_sync.sv \
	  --collar rtl/part/refs_pbist.sv --top rtl/top/refs_top.sv --mode constraints/refs_top/func.sdc --clocks constraints/refs_top/common.sdc --out $@

# The manifest is written last, once every file is made and every check has passed.
$(HANDOFF)/manifest.txt: $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_CHECKS) scripts/handoff/manifest.py FORCE
	python3 scripts/handoff/manifest.py --root $(HANDOFF) --levels refs_part refs_top \
	  --input refs_part=$(HANDOFF_LOGS)/refs_part.inputs --input refs_top=$(HANDOFF_LOGS)/refs_top.inputs \
	  --command "make handoff PART_BUILD=$(PART_BUILD) TOP_BUILD=$(TOP_BUILD)$(if $(HANDOFF_CHANGE), HANDOFF_START=$(HANDOFF_START) \
	  HANDOFF_USED_SPARES=$(HANDOFF_USED_SPARES) HANDOFF_MASKS=$(HANDOFF_MASKS))" --out $@

# Each check of the hand-off fails a faulty copy of its input, and a case
# passes only when the check fails with its own verdict.
HANDOFF_CASES := $(HANDOFF_LOGS)/cases

# $(1) faulty copy of the partition's func constraints
handoff_bad_sdc = $(call handoff_check_sdc,refs_part,$(HANDOFF_CASES)/$(1).sdc,$(HANDOFF_PART)/refs_part.v,\
  $(HANDOFF_LOGS)/refs_part_func_held.sdc,$(HANDOFF_SRAM_LIBS),$(HANDOFF_CASES)/$(1))

# $(1) case, $(2) command, $(3) verdict that the output must hold
define handoff_expect_fail
	@if { $(2); } > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  cat $(HANDOFF_CASES)/$(1).log; echo "$(1): the check passed a faulty input"; exit 1; fi
	@grep -E '^(SDC|GDS|VIEWS|LEF|SPARES) FAIL' $(HANDOFF_CASES)/$(1).log | head -3
	@grep -q '$(3)' $(HANDOFF_CASES)/$(1).log || { tail -5 $(HANDOFF_CASES)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): failed, as it must"
endef

handoff_bad:
	@$(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) $(HANDOFF_LOGS)/refs_part_func.sdc_check \
	  $(HANDOFF_LOGS)/refs_part.views_check $(HANDOFF_LOGS)/refs_top.gds_check
	@mkdir -p $(HANDOFF_CASES)
	python3 scripts/handoff/bad_cases.py sdc --source $(HANDOFF_PART)/refs_part_func.sdc --out $(HANDOFF_CASES)
	$(call handoff_expect_fail,sdc_sourced,$(call handoff_bad_sdc,sourced),reads another file)
	$(call handoff_expect_fail,sdc_missing_pin,$(call handoff_bad_sdc,missing_pin),while reading)
	$(call handoff_expect_fail,sdc_dropped,$(call handoff_bad_sdc,dropped),held but not read back)
	python3 scripts/handoff/bad_cases.py lef --source $(HANDOFF_PART)/refs_part.lef --out $(HANDOFF_CASES)
	$(call handoff_expect_fail,views_renamed,$(call handoff_check_views,refs_part,$(HANDOFF_CASES)/renamed.lef),is in the LEF but not)
	$(PYTHON_EXE) scripts/handoff/bad_cases.py gds --source $(HANDOFF_PART)/refs_part.gds --out $(HANDOFF_CASES)
	$(call handoff_expect_fail,gds_edited,$(PYTHON_EXE) scripts/handoff/check_gds.py --top $(HANDOFF_TOP)/refs_top.gds \
	  --part $(HANDOFF_CASES)/edited.gds --cell refs_part --placements 8,GDS FAIL: cell refs_part differs)

# cases of a change: a pin moved in the abstract, a used spare left off the list
ifneq ($(HANDOFF_CHANGE),)
.PHONY: handoff_bad_change
handoff_bad: handoff_bad_change

handoff_bad_change:
	@$(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) $(HANDOFF_LOGS)/refs_top.lef_check $(HANDOFF_TOP)/refs_top_spares.txt
	@mkdir -p $(HANDOFF_CASES)
	python3 scripts/handoff/bad_cases.py moved --source $(HANDOFF_TOP)/refs_top.lef --out $(HANDOFF_CASES)
	$(call handoff_expect_fail,lef_moved,$(call handoff_check_lef,$(HANDOFF_CASES)/moved.lef),LEF FAIL refs_top: pin .* differs)
	python3 scripts/handoff/bad_cases.py unlisted --source $(HANDOFF_USED_SPARES) --out $(HANDOFF_CASES)
	$(call handoff_expect_fail,spares_unlisted,$(call handoff_spares,refs_top,$(HANDOFF_LOGS)/refs_top_layout_spares.txt,\
	  $(HANDOFF_CASES)/unlisted.txt,$(HANDOFF_CASES)/unlisted_spares.txt),is wired into the logic but not in)
endif
