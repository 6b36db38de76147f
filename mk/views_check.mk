# The partition's timing views against its own layout, and the top timed
# with them against flat timing

VIEWS_CHECK_DIR ?= build/views_check
VIEWS_PART_DIR ?= build/refs_part
VIEWS_TOP_DIR ?= build/refs_top
VIEWS_DB := $(VIEWS_CHECK_DIR)/db
VIEWS_CORNERS := slow typ fast
VIEWS_MODES ?= func
# the constraints that the views are written from
VIEWS_PART_SDC := constraints/refs_part/func.sdc

.PHONY: views_check_inputs views_check_part views_check_top views_check views_check_bad

# cell libraries of a corner
views_cell_libs = $(subst _SS_,_$(view_process_$(1))_,$(CELL_LIBS))

# Copies of both levels' final files, so that a check keeps its inputs while
# the levels are rebuilt
views_check_inputs:
	$(call need_input,$(VIEWS_PART_DIR)/final.odb,no routed partition)
	$(call need_input,$(VIEWS_TOP_DIR)/final.v,no routed top)
	@rm -rf $(VIEWS_DB) && mkdir -p $(VIEWS_DB)/refs_part $(VIEWS_DB)/refs_top
	cp $(VIEWS_PART_DIR)/final.odb $(VIEWS_PART_DIR)/final.v $(VIEWS_PART_DIR)/final.spef \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART_DIR)/refs_part_$(corner).lib) $(VIEWS_DB)/refs_part/
	cp $(VIEWS_TOP_DIR)/final.v $(VIEWS_TOP_DIR)/final.spef $(VIEWS_DB)/refs_top/
	cd $(VIEWS_DB) && sha256sum refs_part/* refs_top/* > sha256.txt && cat sha256.txt

# The partition's layout and its view at one corner, with test_mode low
# (func) or high (test). $(1) corner, $(2) func or test, $(3) view library,
# $(4) table folder, $(5) name of the view's table
views_test_mode = $(if $(filter test,$(1)),1,0)
define views_part_sessions
	@mkdir -p $(4)
	@echo "views check: layout and view of refs_part, $(1) corner, $(2)"
	@CELL_LIBS="$(call views_cell_libs,$(1))" SDC_FILE=$(VIEWS_PART_SDC) VIEWS_SIDE=layout VIEWS_CORNER=$(1) \
	  VIEWS_TEST_MODE=$(call views_test_mode,$(2)) VIEWS_TABLE=$(4)/layout_$(1)_$(2).txt \
	  VIEWS_WRAPPER=$(4)/wrapper_$(1)_$(2).v VIEWS_PART_DB=$(VIEWS_DB)/refs_part/final.odb \
	  VIEWS_PART_SPEF=$(VIEWS_DB)/refs_part/final.spef \
	  $(PNR_RUN) -log $(4)/layout_$(1)_$(2).log scripts/check_views_part.tcl > /dev/null 2>&1 || \
	  { tail -20 $(4)/layout_$(1)_$(2).log; exit 1; }
	@VIEWS_SIDE=view VIEWS_CORNER=$(1) VIEWS_TEST_MODE=$(call views_test_mode,$(2)) VIEWS_TABLE=$(4)/$(5) \
	  VIEWS_LIB=$(3) VIEWS_WRAPPER=$(4)/wrapper_$(1)_$(2).v \
	  $(PNR_RUN) -log $(4)/$(basename $(5)).log scripts/check_views_part.tcl > /dev/null 2>&1 || \
	  { tail -20 $(4)/$(basename $(5)).log; exit 1; }
endef

# tables named view_CORNER_VARIANT.txt
VIEWS_PART_OUT := $(VIEWS_CHECK_DIR)/part
VIEWS_VARIANTS := func test
views_session_word = $(word $(2),$(subst _, ,$(1)))
$(VIEWS_PART_OUT)/view_%.txt: FORCE
	$(call need_input,$(VIEWS_DB)/refs_part/final.odb,run make views_check_inputs first)
	$(call views_part_sessions,$(call views_session_word,$*,1),$(call views_session_word,$*,2),$(VIEWS_DB)/refs_part/refs_part_$(call views_session_word,$*,1).lib,$(VIEWS_PART_OUT),view_$*.txt)

views_check_part: $(foreach corner,$(VIEWS_CORNERS),$(foreach variant,$(VIEWS_VARIANTS),$(VIEWS_PART_OUT)/view_$(corner)_$(variant).txt))
	python3 scripts/check_views part $(VIEWS_PART_OUT) --corners $(VIEWS_CORNERS) --out $(VIEWS_PART_OUT)/report.txt

# The top in one mode at one corner, with the views or flat. $(1) model,
# $(2) mode, $(3) corner, $(4) partition view library, $(5) table
define views_top_session
	@mkdir -p $(dir $(5))
	@echo "views check: top with the partition $(1), $(2) mode, $(3) corner"
	@VIEWS_MODEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_TABLE=$(5) \
	  VIEWS_CELL_LIBS="$(call views_cell_libs,$(3))" VIEWS_PART_LIB=$(4) \
	  VIEWS_SRAMS="$(FLAT_SRAMS)" VIEWS_SRAM_LIBS="$(FLAT_SRAM_LIBS)" VIEWS_CONSTRAINTS=constraints/refs_top \
	  VIEWS_TOP_NETLIST=$(VIEWS_DB)/refs_top/final.v VIEWS_TOP_SPEF=$(VIEWS_DB)/refs_top/final.spef \
	  VIEWS_PART_NETLIST=$(VIEWS_DB)/refs_part/final.v VIEWS_PART_SPEF=$(VIEWS_DB)/refs_part/final.spef \
	  $(PNR_RUN) -log $(basename $(5)).log scripts/check_views_top.tcl > /dev/null 2>&1 || { tail -20 $(basename $(5)).log; exit 1; }
endef

# tables named MODEL_MODE_CORNER.txt
VIEWS_TOP_OUT := $(VIEWS_CHECK_DIR)/top
$(VIEWS_TOP_OUT)/%.txt: FORCE
	$(call need_input,$(VIEWS_DB)/refs_top/final.v,run make views_check_inputs first)
	$(call views_top_session,$(call views_session_word,$*,1),$(call views_session_word,$*,2),$(call views_session_word,$*,3),$(VIEWS_DB)/refs_part/refs_part_$(call views_session_word,$*,3).lib,$@)

VIEWS_TOP_TABLES := $(foreach model,view flat,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_OUT)/$(model)_$(mode)_$(corner).txt)))
views_check_top: $(VIEWS_TOP_TABLES)
	python3 scripts/check_views top $(VIEWS_TOP_OUT) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --out $(VIEWS_TOP_OUT)/report.txt

views_check: views_check_part views_check_top

# Both comparisons must fail the fast view given for the slow corner, whose
# arcs are far too short.
VIEWS_BAD := $(VIEWS_CHECK_DIR)/bad
views_check_bad:
	$(call need_input,$(VIEWS_DB)/refs_part/final.odb,run make views_check_inputs first)
	$(call views_part_sessions,slow,func,$(VIEWS_DB)/refs_part/refs_part_fast.lib,$(VIEWS_BAD)/part,view_slow_func.txt)
	@if python3 scripts/check_views part $(VIEWS_BAD)/part --corners slow --variants func --out $(VIEWS_BAD)/part/report.txt > /dev/null; then \
	  echo "check_views part passed the fast view at the slow corner"; exit 1; fi
	@grep -q '^FAIL slow func: the view is optimistic' $(VIEWS_BAD)/part/report.txt || \
	  { echo "check_views part failed the fast view, but not as optimistic"; exit 1; }
	$(call need_input,$(VIEWS_TOP_OUT)/flat_func_slow.txt,run make views_check_top first)
	$(call views_top_session,view,func,slow,$(VIEWS_DB)/refs_part/refs_part_fast.lib,$(VIEWS_BAD)/top/view_func_slow.txt)
	cp $(VIEWS_TOP_OUT)/flat_func_slow.txt $(VIEWS_BAD)/top/
	@if python3 scripts/check_views top $(VIEWS_BAD)/top --corners slow --out $(VIEWS_BAD)/top/report.txt > /dev/null; then \
	  echo "check_views top passed the fast view at the slow corner"; exit 1; fi
	@grep -Eq '^FAIL func slow: the view(.s worst| is optimistic)' $(VIEWS_BAD)/top/report.txt || \
	  { echo "check_views top failed the fast view, but not as optimistic"; exit 1; }
	@echo "check_views failed the fast view at the slow corner, as it must"
