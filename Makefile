# Drizzly-REFS build

# The partition is the default design; another one is built with
# DESIGN=name from its own flow/name/config.mk and stage scripts.
DESIGN ?= refs_part

include tools/tools.mk
include flow/$(DESIGN)/config.mk

LAYOUT_STAGES ?= floorplan scan pdn place clock route
# the stage that writes final.def, final.v and final.odb
FINAL_STAGE = $(lastword $(LAYOUT_STAGES))
BUILD_DIR := build/$(DESIGN)
B := $(BUILD_DIR)
LAYOUT_LIB := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
STAGE_SETUP := flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/config.mk $(LAYOUT_LIB) $(wildcard tools/hooks/*.tcl) \
  $(PART_VIEWS)
CONSTRAINTS := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

export DESIGN BUILD_DIR SDC_FILE THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS
export DONT_USE CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT GROWTH_PERCENT MACRO_HALO PIN_CHANNEL TAP_CELL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS PLACE_DENSITY
export WEST_END EAST_END CHANNEL SOUTH_BAND NORTH_STRIP NORTH_MARGIN BUMP_PITCH

.PHONY: run_script all synth $(LAYOUT_STAGES) cts gds chains views picture power_sources check_floorplan check_floorplan_bad \
  check_floorplan_top check_spares_bad \
  ci ci_early lec function_part function_top test FORCE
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

# Another design is built by a make of its own. Its constraints come from its
# config, so the exported SDC_FILE of this one is dropped.
DESIGN_MAKE = env -u SDC_FILE $(MAKE) --no-print-directory

# views of the hardened partition, for a level that holds it
ifneq ($(PART_VIEWS),)
$(PART_VIEWS) &: FORCE
	@$(DESIGN_MAKE) DESIGN=refs_part views
endif

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) flow/$(DESIGN)/config.mk $(PART_VIEWS)
$(B)/synth.inputs: $(PART_VIEWS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(BLACKBOXES))

$(B)/synth.v: $(B)/synth.inputs
	@start=$$(date +%s); \
	SYNTH_OUT_DIR=$(B) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_CELL_LIBS="$(CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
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

cts: clock

# GDS of the routed layout, with the kit's cell layouts and those of
# hardened blocks (MACRO_GDS) merged in by name. The SRAMs have no layout in
# the kit and stay empty cells.
GDS_MERGE := flow/lib/merge_gds.py
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram.*
$(B)/final.gds: $(B)/$(FINAL_STAGE).odb $(GDS_MERGE) $(MACRO_GDS)
	$(PYTHON_EXE) $(GDS_MERGE) --def $(B)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(B)/gds.log 2>&1 || { tail -20 $(B)/gds.log; exit 1; }
	@tail -1 $(B)/gds.log

gds: $(B)/final.gds

# Timing views and abstract of the routed partition, each corner in a session
# of its own with only that corner's cell libraries loaded
VIEW_SCRIPT := flow/$(DESIGN)/views.tcl
VIEW_CORNERS := slow typ fast
view_process_slow := SS
view_process_typ := TT
view_process_fast := FF
# A timing model lumps the load at each output pin, so the slope that the
# resistance between an output buffer and its pin adds is put into the view's
# late transition tables afterwards, from the parasitics that the view session
# extracted.
define write_view
	@start=$$(date +%s); \
	VIEW_CORNER=$(1) VIEW_LIB=$(B)/$(DESIGN)_$(1).lib VIEW_LEF=$(2) VIEW_PARASITICS=$(B)/views_$(1).spef \
	  CELL_LIBS="$(subst _SS_,_$(view_process_$(1))_,$(CELL_LIBS))" \
	  $(PNR_RUN) -log $(B)/views_$(1).log $(VIEW_SCRIPT) > /dev/null 2>&1 || { tail -30 $(B)/views_$(1).log; exit 1; }; \
	python3 scripts/view_output_slope $(B)/$(DESIGN)_$(1).lib $(B)/views_$(1).spef \
	  --report $(B)/views_$(1)_slopes.txt || { rm -f $(B)/$(DESIGN)_$(1).lib; exit 1; }; \
	rm -f $(B)/views_$(1).spef; \
	echo "views $(1): $$(( $$(date +%s) - start )) s" | tee -a $(B)/stage_times.txt
endef

$(B)/views.inputs: $(B)/$(FINAL_STAGE).odb FORCE
	$(call stamp,$(B)/$(FINAL_STAGE).odb $(VIEW_SCRIPT) scripts/view_output_slope $(STAGE_SETUP) $(CONSTRAINTS),$(CELL_LIBS) $(MACRO_LIBS))

$(B)/$(DESIGN)_slow.lib $(B)/$(DESIGN).lef &: $(B)/views.inputs
	$(call write_view,slow,$(B)/$(DESIGN).lef)

$(B)/$(DESIGN)_typ.lib: $(B)/views.inputs
	$(call write_view,typ,)

$(B)/$(DESIGN)_fast.lib: $(B)/views.inputs
	$(call write_view,fast,)

# scan chain definitions for hand-off, in stitch order, traced on the routed netlist
$(B)/chains: $(B)/$(FINAL_STAGE).odb flow/$(DESIGN)/chains.tcl
	@$(PNR_RUN) -log $(B)/chains.log flow/$(DESIGN)/chains.tcl > /dev/null 2>&1 || { tail -20 $(B)/chains.log; exit 1; }
	@grep '^chain ' $@

chains: $(B)/chains

views: $(B)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(DESIGN)_$(corner).lib)

# layout picture of the placed design
PICTURE_SCRIPT ?= flow/lib/picture.tcl
doc/figures/$(DESIGN)_place.png: $(B)/place.odb $(PICTURE_SCRIPT) scripts/png_palette
	@mkdir -p $(@D)
	PICTURE_DEF=$(B)/place.def PICTURE_FILE=$@ $(VIEW_RUN) $(PICTURE_SCRIPT) > $(B)/picture.log 2>&1 || { tail -20 $(B)/picture.log; exit 1; }
	python3 scripts/png_palette $@
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; test $$size -lt 200000

picture: doc/figures/$(DESIGN)_place.png

# Bump feed points of the top for sign-off, written by its grid stage. The
# committed copy must follow the outline, so CI compares the two.
TOP_POWER := signoff/refs_top.power.toml
power_sources:
	$(DESIGN_MAKE) DESIGN=refs_top pdn
	cp build/refs_top/power_sources.toml $(TOP_POWER)

# floorplan and scan targets on the placed design, and the spare cells of the
# top (FLOORPLAN_CHECK_ARGS of its config)
check_floorplan: $(B)/place.odb
	python3 scripts/check_floorplan --def $(B)/place.def --config flow/$(DESIGN)/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FLOORPLAN_CHECK_ARGS)

check_floorplan_top:
	$(DESIGN_MAKE) DESIGN=refs_top check_floorplan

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

# The same check fails two copies of the placed partition
# (tests/cases/spare_cells, made by its generate.py): one with spare cluster 0
# taken out, and one with a scan flop bypassed on its chain.
SPARE_CASE_DIR := tests/cases/spare_cells
check_spares_bad: $(B)/place.odb
	python3 $(SPARE_CASE_DIR)/generate.py --def $(B)/place.def --cluster 0 --out $(B)/cases
	@for pair in spare_removed:'spare clusters, expected' flop_off_chain:'scan flops are in no chain'; do \
	  name=$${pair%%:*}; reason=$${pair#*:}; \
	  if python3 scripts/check_floorplan --def $(B)/cases/$$name.def --config flow/$(DESIGN)/config.mk \
	      --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(B)/cases/$$name.txt; then \
	    echo "check_floorplan passed the $$name case"; exit 1; fi; \
	  grep '^FAULT' $(B)/cases/$$name.txt; \
	  grep -q "^FAULT.*$$reason" $(B)/cases/$$name.txt || { echo "the $$name case failed for another reason"; exit 1; }; \
	done
	@echo "check_floorplan failed both spare cases, as it must"

# equivalence of the placed netlist with the RTL
lec: $(B)/place.odb
	$(LEC_RUN)

# Early sign-off of both levels on their placed layouts. The committed bump
# list must be the one that the top's grid writes for the current outline.
ci_early:
	$(DESIGN_MAKE) DESIGN=refs_part place
	$(DESIGN_MAKE) DESIGN=refs_top place
	@cmp -s build/refs_top/power_sources.toml $(TOP_POWER) || \
	  { echo "$(TOP_POWER) is not the top grid's bump list: run make power_sources"; exit 1; }
	signoff run signoff/refs_part.toml --early build/refs_part/place.def --out build/toprun/early_part -j $(THREADS)
	signoff run signoff/refs_top.toml --early build/refs_top/place.def --out build/toprun/early -j $(THREADS)

# continuous integration: flow through placement and its checks
ci: place check_floorplan check_floorplan_bad check_spares_bad lec ci_early check_floorplan_top

# Function checks of both levels from the sources alone, coverage included
# from the RTL freeze on. Each run gets its
# own folder, because a run empties the folder it writes to.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function_part:
	signoff run signoff/refs_part.toml --only $(FUNCTION_CHECKS) --out build/ci/function_part -j $(THREADS)

function_top:
	signoff run signoff/refs_top.toml --only $(FUNCTION_CHECKS) --out build/ci/function_top -j $(THREADS)

# The README's test command. Its three lanes run side by side on eight
# threads in all, and the checks of a lane run in turn. The split follows the
# work: the top's function checks and the top's early sign-off each take
# about as long on three threads as the partition's function checks on two.
TEST_CHECKS := 3:function_top 2:function_part \
  3:place,check_floorplan,check_floorplan_bad,check_spares_bad,lec,ci_early,check_floorplan_top
test:
	python3 scripts/run_checks $(TEST_CHECKS)

# any layout script with the flow's settings, for debugging a stage
run_script:
	$(PNR_RUN) $(SCRIPT)

# checks and hand-off targets kept in files of their own
include $(sort $(wildcard mk/*.mk))
