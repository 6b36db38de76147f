# Change 1 of release 1.3: STATUS bit 2 in metal only, on release 1.2's
# routed top after its hold fix. Three sessions: the netlist edit on the
# spare cells, the route of the change's wiring alone, and the splice with
# its checks, final files and timing.

ifeq ($(DESIGN),refs_top)

ECO_BUILD := build/refs_top_eco1
ECO_SCRIPTS := flow/refs_top/eco1.tcl flow/refs_top/eco1_route.tcl flow/refs_top/eco1_finish.tcl \
  flow/refs_top/eco1_lib.tcl
ECO_ENV = BUILD_DIR=$(ECO_BUILD) ECO_DIR=$(ECO_BUILD) ECO_START=$(B)

.PHONY: eco1 eco1_gds eco1_chains

# The change starts from release 1.2's layouts exactly as closing run 4
# built them, so their final DEFs are held to that run's hashes.
START_HASHES := eco/release_1_2.sha256

$(ECO_BUILD)/eco1.inputs: $(B)/holdfix.odb FORCE
	$(call stamp,$(B)/holdfix.odb $(B)/holdfix.spef $(B)/reports/place_chains.rpt $(ECO_SCRIPTS) $(STAGE_SETUP) \
	  $(CONSTRAINTS) $(START_HASHES),$(SDC_FILE))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco1.inputs
	@sha256sum --check --quiet $(START_HASHES) || { echo "release 1.2's layouts differ from closing run 4's"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	@start=$$(date +%s); \
	for step in eco1 eco1_route eco1_finish; do \
	  $(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/$$step.log flow/refs_top/$$step.tcl > /dev/null 2>&1 || \
	    { tail -30 $(ECO_BUILD)/$$step.log; exit 1; }; \
	done; \
	echo "eco1: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/stage_times.txt
	@cat $(ECO_BUILD)/reports/eco1_summary.rpt

eco1: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(GDS_MERGE) $(MACRO_GDS)
	$(PYTHON_EXE) $(GDS_MERGE) --def $(ECO_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/gds.log

eco1_gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/chains: $(ECO_BUILD)/final.odb flow/refs_top/chains.tcl
	@BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) -log $(ECO_BUILD)/chains.log flow/refs_top/chains.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO_BUILD)/chains.log; exit 1; }
	@grep '^chain ' $@

eco1_chains: $(ECO_BUILD)/chains

# changed masks, from the measured difference of the two layouts
.PHONY: eco1_masks

$(ECO_BUILD)/masks.txt: $(B)/final.gds $(ECO_BUILD)/final.gds scripts/mask_diff
	$(PYTHON_EXE) scripts/mask_diff --start $(B)/final.gds --final $(ECO_BUILD)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(ECO_BUILD)/masks.log 2>&1 || { tail -20 $(ECO_BUILD)/masks.log; exit 1; }
	@tail -1 $@

eco1_masks: $(ECO_BUILD)/masks.txt

endif
