# Drizzly-REFS build

# The partition is the default design; another one is built with
# DESIGN=name from its own flow/name/config.mk and stage scripts.
DESIGN ?= refs_part

include tools/tools.mk
include flow/$(DESIGN)/config.mk

LAYOUT_STAGES ?= floorplan scan pdn place
BUILD_DIR := build/$(DESIGN)
B := $(BUILD_DIR)
LAYOUT_LIB := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
STAGE_SETUP := flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/config.mk $(LAYOUT_LIB) $(wildcard tools/hooks/*.tcl)
CONSTRAINTS := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

export DESIGN BUILD_DIR SDC_FILE THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS
export DONT_USE CORE_UTILIZATION GROWTH_PERCENT MACRO_HALO PIN_CHANNEL TAP_CELL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS PLACE_DENSITY

.PHONY: run_script all synth $(LAYOUT_STAGES) picture check_floorplan check_floorplan_bad ci lec FORCE
.DELETE_ON_ERROR:
all: place

FORCE:

# Each stage runs again only when the content of its inputs changes. The
# stamp holds a hash of the input files and settings, and is rewritten only
# when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) flow/$(DESIGN)/config.mk
$(B)/synth.inputs: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(B)/synth.v: $(B)/synth.inputs
	@start=$$(date +%s); \
	SYNTH_OUT_DIR=$(B) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_CELL_LIBS="$(CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $(B)/synth.log 2>&1 || { tail -20 $(B)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(B)/stage_times.txt
	@cat $(B)/synth_summary.txt

synth: $(B)/synth.v

# layout stages, each from the database of the one before
define layout_stage
$(B)/$(1).inputs: $(2) FORCE
	$$(call stamp,$(2) $(STAGE_SETUP) flow/$(DESIGN)/$(1).tcl $(CONSTRAINTS),$(SDC_FILE))

$(B)/$(1).odb: $(B)/$(1).inputs
	@start=$$$$(date +%s); \
	$$(PNR_RUN) -log $(B)/$(1).log flow/$(DESIGN)/$(1).tcl > /dev/null 2>&1 || { tail -30 $(B)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(B)/stage_times.txt
	@if [ -f $(B)/reports/$(1)_summary.rpt ]; then cat $(B)/reports/$(1)_summary.rpt; fi

$(1): $(B)/$(1).odb
endef

STAGE_INPUTS := $(B)/synth.v $(patsubst %,$(B)/%.odb,$(LAYOUT_STAGES))
STAGE_PAIRS := $(filter-out :%,$(join $(LAYOUT_STAGES),$(addprefix :,$(STAGE_INPUTS))))
$(foreach pair,$(STAGE_PAIRS),$(eval $(call layout_stage,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# layout picture of the placed partition
doc/figures/$(DESIGN)_place.png: $(B)/place.odb flow/lib/picture.tcl scripts/png_palette
	@mkdir -p $(@D)
	PICTURE_DEF=$(B)/place.def PICTURE_FILE=$@ $(VIEW_RUN) flow/lib/picture.tcl > $(B)/picture.log 2>&1 || { tail -20 $(B)/picture.log; exit 1; }
	python3 scripts/png_palette $@
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; test $$size -lt 200000

picture: doc/figures/$(DESIGN)_place.png

# floorplan and scan targets on the placed design
check_floorplan: $(B)/place.odb
	python3 scripts/check_floorplan --def $(B)/place.def --config flow/$(DESIGN)/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The same check passes a legal case and fails the kept case with u_bank1
# turned R180 (tests/cases/macro_r180, made by its generate.py).
CASE_DIR := tests/cases/macro_r180
check_floorplan_bad:
	@mkdir -p $(B)/cases
	python3 $(CASE_DIR)/generate.py --legal $(B)/cases/legal.def
	python3 scripts/check_floorplan --def $(B)/cases/legal.def --config $(CASE_DIR)/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	@if python3 scripts/check_floorplan --def $(CASE_DIR)/macro_r180.def --config $(CASE_DIR)/config.mk \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS); then \
	  echo "check_floorplan passed a macro turned R180"; exit 1; \
	else echo "check_floorplan failed the R180 case, as it must"; fi

# equivalence of the placed netlist with the RTL
lec: $(B)/place.odb
	$(LEC_RUN)

# continuous integration: flow through placement and its checks
ci: place check_floorplan check_floorplan_bad lec

# any layout script with the flow's settings, for debugging a stage
run_script:
	$(PNR_RUN) $(SCRIPT)
