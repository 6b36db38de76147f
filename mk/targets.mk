# Flat timing across the hierarchy, and the chip targets that sign-off does
# not measure

TARGETS := build/targets
FLAT_PART_DIR ?= build/refs_part
FLAT_TOP_DIR ?= build/refs_top

# The top is timed from its final layout. FLAT_TOP_STAGE=place takes its
# placed netlist with wires estimated from placement, for trying the scripts
# before the top is routed, and the check then fails.
FLAT_TOP_STAGE ?= final
FLAT_TOP_WIRES := $(if $(filter final,$(FLAT_TOP_STAGE)),extracted,placement)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).v
FLAT_PART_NETLIST ?= $(FLAT_PART_DIR)/final.v
FLAT_REPORTS := $(TARGETS)/flat_timing
FLAT_MODES := func shift capture bist
FLAT_CONSTRAINTS ?= constraints/refs_top

FLAT_SRAMS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram_256x128
FLAT_SRAM_LIBS := $(foreach sram,$(FLAT_SRAMS),$(LIB_DIR)/$(sram).lib)
flat_libs_slow := $(CELL_LIBS)
flat_libs_fast := $(subst _SS_,_FF_,$(CELL_LIBS))

.PHONY: targets_inputs flat_parasitics flat_timing flat_timing_bad chip_targets chip_targets_bad targets

need_input = @test -f $(1) || { echo "missing $(1): $(2)"; exit 1; }

# Copies of both levels' final files and the top's constraints, so that a
# run keeps its inputs while the levels are rebuilt. A run on them takes
# FLAT_PART_DIR, FLAT_TOP_DIR and FLAT_CONSTRAINTS from the folders below.
TARGETS_INPUTS := $(TARGETS)/inputs
targets_inputs:
	$(call need_input,$(FLAT_PART_DIR)/final.odb,no routed partition)
	$(call need_input,$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb,no top database)
	@rm -rf $(TARGETS_INPUTS) && mkdir -p $(TARGETS_INPUTS)/refs_part $(TARGETS_INPUTS)/refs_top
	cp $(FLAT_PART_DIR)/final.odb $(FLAT_PART_DIR)/final.v $(FLAT_PART_DIR)/final.def \
	  $(FLAT_PART_DIR)/refs_part_slow.lib $(TARGETS_INPUTS)/refs_part/
	cp $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).v $(TARGETS_INPUTS)/refs_top/
	cp -r $(FLAT_CONSTRAINTS) $(TARGETS_INPUTS)/constraints
	cd $(TARGETS_INPUTS) && sha256sum refs_part/* refs_top/* constraints/* > sha256.txt && cat sha256.txt
	git log -1 --format='commit %h' | tee -a $(TARGETS_INPUTS)/sha256.txt

# parasitics of each level, written from its own final database
PART_SPEF := $(TARGETS)/parasitics/refs_part.spef
TOP_SPEF := $(TARGETS)/parasitics/refs_top_$(FLAT_TOP_STAGE).spef

# $(1) database, $(2) SPEF, $(3) wires, $(4) log
define level_parasitics
	@mkdir -p $(dir $(2))
	LEVEL_DB=$(1) LEVEL_SPEF=$(2) LEVEL_WIRES=$(3) LEVEL_LIBS="$(CELL_LIBS) $(FLAT_PART_DIR)/refs_part_slow.lib" \
	  $(PNR_RUN) -log $(4) scripts/level_parasitics.tcl > /dev/null 2>&1 || { tail -20 $(4); exit 1; }
endef

# Each is written again when the content of its database changes, wherever
# that database is read from.
$(PART_SPEF).source: FORCE
	$(call need_input,$(FLAT_PART_DIR)/final.odb,the partition has no final.odb yet)
	$(call stamp,$(FLAT_PART_DIR)/final.odb scripts/level_parasitics.tcl,extracted)

$(PART_SPEF): $(PART_SPEF).source
	$(call level_parasitics,$(FLAT_PART_DIR)/final.odb,$@,extracted,$(TARGETS)/parasitics/refs_part.log)

$(TOP_SPEF).source: FORCE
	$(call need_input,$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb,the top has no $(FLAT_TOP_STAGE).odb yet)
	$(call stamp,$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb scripts/level_parasitics.tcl,$(FLAT_TOP_WIRES))

$(TOP_SPEF): $(TOP_SPEF).source
	$(call level_parasitics,$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb,$@,$(FLAT_TOP_WIRES),$(TARGETS)/parasitics/refs_top_$(FLAT_TOP_STAGE).log)

flat_parasitics: $(PART_SPEF) $(TOP_SPEF)

# One session for each mode and corner, with only that corner's libraries.
# A session that stops leaves no summary, and the check then fails.
# $(1) top netlist, $(2) report folder, $(3) modes
define flat_sessions
	$(call need_input,$(1),no top netlist)
	$(call need_input,$(FLAT_PART_NETLIST),no partition netlist)
	@rm -rf $(2) && mkdir -p $(2)
	@for mode in $(3); do for corner in slow fast; do \
	  libs="$(flat_libs_slow)"; [ $$corner = fast ] && libs="$(flat_libs_fast)"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CELL_LIBS="$$libs" FLAT_SRAMS="$(FLAT_SRAMS)" \
	  FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" FLAT_TOP_NETLIST=$(1) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PART_SPEF=$(PART_SPEF) FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
	  FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_REPORT_DIR=$(2) \
	  $(PNR_RUN) -log $(2)/$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	    && echo "flat timing $$mode $$corner: done" \
	    || { echo "flat timing $$mode $$corner: stopped"; tail -5 $(2)/$${mode}_$$corner.log; }; \
	done; done
endef

flat_timing: flat_parasitics
	$(call flat_sessions,$(FLAT_TOP_NETLIST),$(FLAT_REPORTS),$(FLAT_MODES))
	python3 scripts/check_flat_timing $(FLAT_REPORTS) --out $(FLAT_REPORTS)/report.txt

# The same check must fail the top with a chain of buffers in front of one
# partition's core clock pin (tests/cases/flat_clock_delay, made by its
# generate.py), on skew and on hold across the boundary.
FLAT_BAD := $(TARGETS)/cases/flat_clock_delay
flat_timing_bad: flat_parasitics
	@mkdir -p $(FLAT_BAD)
	python3 tests/cases/flat_clock_delay/generate.py $(FLAT_TOP_NETLIST) $(FLAT_BAD)/top.v
	$(call flat_sessions,$(FLAT_BAD)/top.v,$(FLAT_BAD)/reports,func)
	@if python3 scripts/check_flat_timing $(FLAT_BAD)/reports --modes func --out $(FLAT_BAD)/report.txt; then \
	  echo "check_flat_timing passed a partition clock delayed by a buffer chain"; exit 1; fi
	@grep -q 'core skew' $(FLAT_BAD)/report.txt && grep -q 'hold WNS' $(FLAT_BAD)/report.txt || \
	  { echo "check_flat_timing failed the delayed clock, but not on skew and hold"; exit 1; }
	@echo "check_flat_timing failed the delayed partition clock on skew and hold, as it must"

# SLVT share, hold-buffer area and partition utilization
TARGET_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(FLAT_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
TARGETS_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v

# $(1) top netlist, $(2) partition netlist, $(3) partition DEF, $(4) report, $(5) used spares of the top
check_chip_targets = python3 scripts/check_chip_targets --top-netlist $(1) --part-netlist $(2) \
  --part-def $(3) --lef $(TARGET_LEFS) --out $(4) $(if $(strip $(5)),--used-spares $(5))

chip_targets:
	$(call need_input,$(TARGETS_TOP_NETLIST),no top netlist)
	$(call need_input,$(FLAT_PART_DIR)/final.def,no final partition layout)
	@mkdir -p $(TARGETS)
	$(call check_chip_targets,$(TARGETS_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_PART_DIR)/final.def,$(TARGETS)/chip_targets.txt,\
	  $(TOP_USED_SPARES))

# The same check must fail each of four copies that break one target
# (tests/cases/chip_targets, made by its generate.py).
TARGETS_BAD := $(TARGETS)/cases/chip_targets
chip_targets_bad: chip_targets_used_spares
	@mkdir -p $(TARGETS_BAD)
	python3 tests/cases/chip_targets/generate.py --netlist $(FLAT_PART_NETLIST) --def $(FLAT_PART_DIR)/final.def \
	  --out $(TARGETS_BAD)
	@for pair in slvt:SLVT hold:hold utilization:utilization spares:spare; do \
	  name=$${pair%%:*}; reason=$${pair##*:}; \
	  netlist=$(FLAT_PART_NETLIST); layout=$(FLAT_PART_DIR)/final.def; \
	  [ -f $(TARGETS_BAD)/$$name.v ] && netlist=$(TARGETS_BAD)/$$name.v; \
	  [ -f $(TARGETS_BAD)/$$name.def ] && layout=$(TARGETS_BAD)/$$name.def; \
	  if $(call check_chip_targets,$(TARGETS_TOP_NETLIST),$$netlist,$$layout,$(TARGETS_BAD)/$$name.txt,$(TOP_USED_SPARES)) \
	      > /dev/null; then \
	    echo "check_chip_targets passed the $$name case"; exit 1; fi; \
	  grep '^FAIL' $(TARGETS_BAD)/$$name.txt; \
	  grep -q "^FAIL partition: $$reason" $(TARGETS_BAD)/$$name.txt || { echo "the $$name case failed for another reason"; exit 1; }; \
	done
	@echo "check_chip_targets failed all four cases, as it must"

targets: flat_timing chip_targets

# The top grid's static drop with each partition's current drawn at its
# supply pins, as the partition's own sign-off run draws it. It reads the
# top's sign-off run (its layout and power per instance) and the partition's
# drop analysis, so it runs after both. Sign-off's own drop check loads each
# partition at one node (run record refs_top static IR drop).
IR_PINS := $(TARGETS)/ir_pins
IR_PINS_TOP ?= build/signoff/refs_top
IR_PINS_PART ?= build/signoff/refs_part
IR_RUN = openroad -exit -no_splash -threads $(THREADS)
check_ir_pins = python3 scripts/check_ir_pins --db $(IR_PINS_TOP)/layout/final.odb \
  --power $(IR_PINS_TOP)/power/instances.tsv --part-ir $(IR_PINS_PART)/ir --sources signoff/refs_top.power.toml \
  --runner "$(IR_RUN)"

.PHONY: ir_pins ir_pins_bad
ir_pins:
	$(check_ir_pins) --out $(IR_PINS)

# The same check must fail the grid with its M7, M8 and M9 straps four times
# as resistive, as if a quarter as wide. With each SRAM's power counted once,
# M8 and M9 at half width read 1.18% on VDD and pass (release_1_1_records).
ir_pins_bad:
	@if $(check_ir_pins) --out $(IR_PINS)_bad --thin M7=4 M8=4 M9=4; then \
	  echo "check_ir_pins passed the grid with thin M7, M8 and M9 straps"; exit 1; fi
	@grep -q '^FAIL' $(IR_PINS)_bad/ir_pins.txt || { echo "the case with thin straps failed for another reason"; exit 1; }
	@echo "check_ir_pins failed the grid with thin M7, M8 and M9 straps, as it must"
