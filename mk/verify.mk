# Gate-level checks of the netlists: scan shift, chain lengths, reset from X
# and BIST of the whole chip

VERIFY ?= build/verify
GATE_SIM := tools/gate_sim.sh

# Netlists and chain definitions, the routed ones where they exist, else the
# placed netlist and the stitch report of placement. Any of them can be given
# on the command line (PART_NETLIST=build/refs_part/place.v).
PART_NETLIST ?= $(firstword $(wildcard build/refs_part/final.v build/refs_part/place.v build/refs_part/synth.v))
PART_CHAINS  ?= $(firstword $(wildcard build/refs_part/chains build/refs_part/reports/place_chains.rpt) build/refs_part/chains)
TOP_NETLIST  ?= $(firstword $(wildcard build/refs_top/final.v build/refs_top/place.v build/refs_top/synth.v))
TOP_CHAINS   ?= $(firstword $(wildcard build/refs_top/chains build/refs_top/reports/place_chains.rpt) build/refs_top/chains)
PARTITIONS   := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7

# Spares of the top that a metal-only change takes into the logic, as its
# layout stage lists them. Empty for a top that uses none (release 1.2).
TOP_USED_SPARES ?=
TOP_USED_SPARES_ARGS = $(if $(TOP_USED_SPARES),--used-spares $(TOP_USED_SPARES))

# The kit models its RVT cells only. The LVT cells have the same functions,
# so they are simulated from copies under their own names.
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS := $(sort $(wildcard sim/*.v))
CELL_MODELS := build/verify/cells.v

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	for model in $(KIT_MODELS); do cat $$model; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model; done > $@

# Control outputs that must be known after reset. cs_last is left out: it
# comes from the output queue's data registers, which have no reset, and
# counts only with cs_valid.
PART_CONTROLS := '*_ready' '*_valid' bist_fail
TOP_CONTROLS  := '*_ready' '*_valid' 'axi_*valid' axi_bready axi_wlast axi_awlen axi_awsize axi_awburst apb_pready apb_pslverr \
  tap_tdo
PART_BLOCKS = $(foreach part,$(PARTITIONS),--block $(part)=$(PART_CHAINS)=$(PART_NETLIST))

.PHONY: verify verify_part verify_top verify_scan_part verify_scan_top verify_chains_part verify_chains_top \
  verify_reset_part verify_reset_top verify_tap_bist verify_bist verify_bist_fault verify_chip_runs verify_bad_part \
  verify_bad_top verify_used_spares chip_targets_used_spares

# The layout flow may rewrite a netlist while the checks run, so the whole set
# works on copies taken together at the start.
SNAPSHOT := build/verify/inputs
SNAPSHOT_FILES = part.v:$(PART_NETLIST) part.chains:$(PART_CHAINS) top.v:$(TOP_NETLIST) top.chains:$(TOP_CHAINS) \
  $(if $(TOP_USED_SPARES),top.used_spares:$(TOP_USED_SPARES))

verify:
	@mkdir -p $(SNAPSHOT)
	@for entry in $(SNAPSHOT_FILES); do source=$${entry#*:}; copy=$(SNAPSHOT)/$${entry%%:*}; \
	  test -f "$$source" || { echo "missing $$source"; exit 1; }; cp -p "$$source" "$$copy"; \
	  echo "$$copy: $$source, $$(date -r "$$source" '+%Y-%m-%d %H:%M'), sha256 $$(sha256sum < "$$copy" | cut -c1-12)"; done
	@for level in part top; do test $(SNAPSHOT)/$$level.chains -ot $(SNAPSHOT)/$$level.v && \
	  echo "note: the chains of $$level are older than its netlist and may be from an older layout"; done; true
	@$(MAKE) --no-print-directory verify_part verify_top PART_NETLIST=$(SNAPSHOT)/part.v PART_CHAINS=$(SNAPSHOT)/part.chains \
	  TOP_NETLIST=$(SNAPSHOT)/top.v TOP_CHAINS=$(SNAPSHOT)/top.chains \
	  $(if $(TOP_USED_SPARES),TOP_USED_SPARES=$(SNAPSHOT)/top.used_spares)

verify_part: verify_chains_part verify_scan_part verify_reset_part verify_bad_part
verify_top: verify_chains_top verify_scan_top verify_reset_top verify_bist verify_chip_runs verify_bad_top \
  verify_used_spares

need_file = @test -f $(1) || { echo "missing $(1): $(2)"; exit 1; }

# bench and file list of one level
# $(1) level, $(2) top module, $(3) netlists, $(4) controls, $(5) chains and ties
define gate_level
$(VERIFY)/$(1)/gate_pkg.sv $(VERIFY)/$(1)/gate_dut.sv &: $(3) $(wildcard $(PART_CHAINS) $(TOP_CHAINS)) \
    scripts/gate_bench scripts/chain_file.py FORCE
	@test -n "$(3)" || { echo "no netlist for $(1)"; exit 1; }
	python3 scripts/gate_bench --top $(2) --out $(VERIFY)/$(1) $(addprefix --netlist ,$(3)) \
	  $(addprefix --control ,$(4)) $(5)

$(VERIFY)/$(1)/gate.f: $(CELL_MODELS) $(VERIFY)/$(1)/gate_pkg.sv FORCE
	@echo $(CELL_MODELS) $(SRAM_MODELS) $(3) $(VERIFY)/$(1)/gate_pkg.sv $(VERIFY)/$(1)/gate_dut.sv | tr ' ' '\n' > $$@
endef

PART_CHAIN_ARGS = $(if $(wildcard $(PART_CHAINS)),--chains $(PART_CHAINS))
TOP_CHAIN_ARGS = $(if $(wildcard $(TOP_CHAINS)),--chains $(TOP_CHAINS) $(PART_BLOCKS)) --tie tap_tms=1
$(eval $(call gate_level,part,refs_part,$(PART_NETLIST),$(PART_CONTROLS),$(PART_CHAIN_ARGS)))
$(eval $(call gate_level,top,refs_top,$(TOP_NETLIST) $(PART_NETLIST),$(TOP_CONTROLS),$(TOP_CHAIN_ARGS)))

# scan shift through every chain
# $(1) level, $(2) its variable prefix
define scan_shift
	$(call need_file,$($(2)_CHAINS),chain definitions of $(1))
	@$(GATE_SIM) scan_shift_tb $(VERIFY)/$(1)/gate.f $(VERIFY)/$(1)/scan_shift.log tests/gate/scan_shift_tb.sv; \
	  status=$$?; grep -E '^(SCAN|Error|ERROR)' $(VERIFY)/$(1)/scan_shift.log; \
	  grep -q '^SCAN PASS' $(VERIFY)/$(1)/scan_shift.log && test $$status -eq 0
endef

verify_scan_part: $(VERIFY)/part/gate.f
	$(call scan_shift,part,PART)

verify_scan_top: $(VERIFY)/top/gate.f
	$(call scan_shift,top,TOP)

# control outputs known after reset, from X
# $(1) level
define reset_x
	@$(GATE_SIM) reset_x_tb $(VERIFY)/$(1)/gate.f $(VERIFY)/$(1)/reset_x.log tests/gate/reset_x_tb.sv; \
	  status=$$?; grep -E '^(RESET|Error|ERROR)' $(VERIFY)/$(1)/reset_x.log; \
	  grep -q '^RESET PASS' $(VERIFY)/$(1)/reset_x.log && test $$status -eq 0
endef

verify_reset_part: $(VERIFY)/part/gate.f
	$(call reset_x,part)

verify_reset_top: $(VERIFY)/top/gate.f
	$(call reset_x,top)

# chain lengths and balance
verify_chains_part:
	$(call need_file,$(PART_CHAINS),chain definitions of the partition)
	python3 scripts/check_chains --chains $(PART_CHAINS) --netlist $(PART_NETLIST) --chain-count 4

verify_chains_top:
	$(call need_file,$(TOP_CHAINS),chain definitions of the top)
	$(call need_file,$(PART_CHAINS),chain definitions of the partition)
	python3 scripts/check_chains --chains $(TOP_CHAINS) --netlist $(TOP_NETLIST) $(PART_BLOCKS) --chain-count 32 \
	  $(TOP_USED_SPARES_ARGS)

# Each check fails on a faulty copy of its input. A case passes only when the
# check fails with its own verdict line.
CASES := build/verify/cases
MAKE_FAULT := python3 tests/cases/gate_faults/make_fault.py
CASE_FLOP := u_tin.ready_q$$_SDFF_PP0_

# $(1) case, $(2) make arguments, $(3) verdict that the log must hold
define expect_fail
	@mkdir -p $(CASES)/$(1)
	@if $(MAKE) --no-print-directory VERIFY=$(CASES)/$(1) $(2) > $(CASES)/$(1).log 2>&1; then \
	  cat $(CASES)/$(1).log; echo "$(1): the check passed a faulty input"; exit 1; fi
	@grep -E '^(make_fault|SCAN chain [0-9]+: (expected|the pattern|[0-9]+ flop states)|RESET .*unknown|FAULT|BENCH FAIL|ERROR at)' \
	  $(CASES)/$(1).log | head -8
	@grep -q '$(3)' $(CASES)/$(1).log || { tail -20 $(CASES)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): failed, as it must"
endef

verify_bad_part: $(CELL_MODELS)
	$(call need_file,$(PART_CHAINS),chain definitions of the partition)
	@mkdir -p $(CASES)
	$(MAKE_FAULT) cut --netlist $(PART_NETLIST) --chains $(PART_CHAINS) --out $(CASES)/cut.v
	$(call expect_fail,scan_cut,verify_scan_part PART_NETLIST=$(CASES)/cut.v,SCAN FAIL)
	$(MAKE_FAULT) skip --netlist $(PART_NETLIST) --chains $(PART_CHAINS) --out $(CASES)/skip.v
	$(call expect_fail,scan_skip,verify_scan_part PART_NETLIST=$(CASES)/skip.v,SCAN FAIL)
	$(MAKE_FAULT) length --chains $(PART_CHAINS) --out $(CASES)/length.chains
	$(call expect_fail,scan_length,verify_scan_part PART_CHAINS=$(CASES)/length.chains,SCAN FAIL)
	$(call expect_fail,chains_length,verify_chains_part PART_CHAINS=$(CASES)/length.chains,CHAINS FAIL)
	$(MAKE_FAULT) balance --chains $(PART_CHAINS) --out $(CASES)/balance.chains
	$(call expect_fail,chains_balance,verify_chains_part PART_CHAINS=$(CASES)/balance.chains,CHAINS FAIL)
	$(MAKE_FAULT) long --chains $(PART_CHAINS) --out $(CASES)/long.chains
	$(call expect_fail,chains_long,verify_chains_part PART_CHAINS=$(CASES)/long.chains,CHAINS FAIL)
	$(MAKE_FAULT) omit --chains $(PART_CHAINS) --out $(CASES)/omit.chains
	$(call expect_fail,chains_omit,verify_chains_part PART_CHAINS=$(CASES)/omit.chains,is on no chain)
	$(MAKE_FAULT) unknown --netlist $(PART_NETLIST) --instance '$(CASE_FLOP)' --out $(CASES)/unknown.v
	$(call expect_fail,reset_unknown,verify_reset_part PART_NETLIST=$(CASES)/unknown.v,RESET FAIL)

# Whole chip on its netlists: the top's and eight copies of the partition's,
# running the testbench's BIST runs. The bench fails a run whose status read
# comes later than 50,000 core cycles after the TAP reset.
# BENCH_DIR and BENCH_DESIGN name another copy of the model and testbench
# with its run list, such as release 1.3's patched one.
BENCH_DIR ?= .
BENCH_DESIGN ?= design.json
CHIP_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(TOP_NETLIST) $(PART_NETLIST) $(BENCH_DIR)/model/refs_model_pkg.sv \
  $(BENCH_DIR)/tb/refs_tb_pkg.sv $(BENCH_DIR)/tb/refs_tb.sv

$(VERIFY)/chip/bench.f: $(CHIP_FILES) FORCE
	@test -n "$(TOP_NETLIST)" || { echo "no netlist of the top"; exit 1; }
	@mkdir -p $(@D)
	@echo $(CHIP_FILES) | tr ' ' '\n' > $@
	@sha256sum $(TOP_NETLIST) $(PART_NETLIST) | awk '{print "netlist " $$2 " sha256 " substr($$1, 1, 12)}'

# A run passes when its last line is BENCH PASS.
# $(1) log name, $(2) plusargs
define chip_run
	@$(GATE_SIM) refs_tb $(VERIFY)/chip/bench.f $(VERIFY)/chip/$(1).log $(2); \
	  status=$$?; echo "$(1): $(2)"; grep -E '^(CHECK (TAP|BIST)|FIGURE|ERROR|BENCH)' $(VERIFY)/chip/$(1).log | head -12; \
	  test $$status -eq 0 && test "$$(grep -v '^ *$$' $(VERIFY)/chip/$(1).log | tail -1)" = "BENCH PASS"
endef

# BIST_PLUSARGS puts a fault into the passing run, for the failing case
verify_tap_bist: $(VERIFY)/chip/bench.f
	$(call chip_run,tap_bist,+test=tap_bist $(BIST_PLUSARGS))

# The fault runs of the testbench's own list come again in verify_chip_runs.
# These three take other partitions, SRAMs and addresses, so that every bit
# of the partition, SRAM and address fields is read as 0 and as 1 in some run
# (addresses 200 and 131 are the only ones with bit 7 set).
verify_bist: verify_tap_bist
	$(call chip_run,bist_fault_part1,+test=bist_fault +fault_sram=u_part1.u_bank0 +fault_addr=200 +fault_bit=100)
	$(call chip_run,bist_fault_part2,+test=bist_fault +fault_sram=u_part2.u_tile1 +fault_addr=53 +fault_bit=211)
	$(call chip_run,bist_fault_part0,+test=bist_fault +fault_sram=u_part0.u_bank1 +fault_addr=131 +fault_bit=17)

# one fault run for the failing cases, FAULT_PLUSARGS naming the fault
verify_bist_fault: $(VERIFY)/chip/bench.f
	$(call chip_run,bist_fault,+test=bist_fault $(FAULT_PLUSARGS))

# every run of the testbench on the whole chip's netlists
verify_chip_runs: $(VERIFY)/chip/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(VERIFY)/chip/runs.txt
	@failed=0; number=0; while read -r args; do number=$$((number + 1)); \
	  $(GATE_SIM) refs_tb $(VERIFY)/chip/bench.f $(VERIFY)/chip/run$$number.log $$args; status=$$?; \
	  last=$$(grep -v '^ *$$' $(VERIFY)/chip/run$$number.log | tail -1); \
	  echo "run $$number ($$args): $$last"; grep '^FIGURE' $(VERIFY)/chip/run$$number.log; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < $(VERIFY)/chip/runs.txt; test $$failed -eq 0

# failing cases of the top and the whole chip
TOP_CASE_FLOP := u_apb.ready$$_DFF_P_
verify_bad_top: $(CELL_MODELS)
	$(call need_file,$(TOP_CHAINS),chain definitions of the top)
	@mkdir -p $(CASES)
	$(MAKE_FAULT) cut --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) --chain 5 --position 100 --out $(CASES)/top_cut.v
	$(call expect_fail,top_scan_cut,verify_scan_top TOP_NETLIST=$(CASES)/top_cut.v,SCAN FAIL)
	$(MAKE_FAULT) length --chains $(TOP_CHAINS) --chain 9 --out $(CASES)/top_length.chains
	$(call expect_fail,top_scan_length,verify_scan_top TOP_CHAINS=$(CASES)/top_length.chains,SCAN FAIL)
	$(call expect_fail,top_chains_length,verify_chains_top TOP_CHAINS=$(CASES)/top_length.chains,CHAINS FAIL)
	$(MAKE_FAULT) balance --count 100 --chains $(TOP_CHAINS) --out $(CASES)/top_balance.chains
	$(call expect_fail,top_chains_balance,verify_chains_top TOP_CHAINS=$(CASES)/top_balance.chains,CHAINS FAIL)
	$(MAKE_FAULT) long --chains $(TOP_CHAINS) --out $(CASES)/top_long.chains
	$(call expect_fail,top_chains_long,verify_chains_top TOP_CHAINS=$(CASES)/top_long.chains,CHAINS FAIL)
	$(MAKE_FAULT) omit --chains $(TOP_CHAINS) --chain 9 --position 20 --out $(CASES)/top_omit.chains
	$(call expect_fail,top_chains_omit,verify_chains_top TOP_CHAINS=$(CASES)/top_omit.chains,is on no chain)
	$(MAKE_FAULT) unknown --netlist $(TOP_NETLIST) --instance '$(TOP_CASE_FLOP)' --out $(CASES)/top_unknown.v
	$(call expect_fail,top_reset_unknown,verify_reset_top TOP_NETLIST=$(CASES)/top_unknown.v,RESET FAIL)
	$(call expect_fail,bist_wrong_result,verify_tap_bist \
	  BIST_PLUSARGS='+fault_sram=u_part2.u_bank1 +fault_addr=200 +fault_bit=7',BENCH FAIL)
	python3 tests/cases/bist_address/make_case.py --netlist $(TOP_NETLIST) --bit 4 --out $(CASES)/bist_address.v
	$(call expect_fail,bist_wrong_address,verify_bist_fault TOP_NETLIST=$(CASES)/bist_address.v \
	  FAULT_PLUSARGS='+fault_sram=u_part5.u_code1 +fault_addr=17 +fault_bit=5',BIST failing address)

# A spare flop of release 1.2's top linked into chain 1 in front of
# u_apb.base[2], as a metal-only change links one (tests/cases/used_spares,
# made by its generate.py). With the spare on the list both checks pass. Each
# fails with its own line when the list leaves the spare out, when it names a
# spare that the netlist does not hold, and when release 1.2's unchanged top
# is checked against the list.
USED_SPARES_NETLIST ?= build/refs_top/final.v
USED_SPARES_CHAINS ?= build/refs_top/chains
USED_SPARES_CASE := $(CASES)/used_spares
USED_SPARES_FILES := $(addprefix $(USED_SPARES_CASE)/,top.v top.chains used_spares.txt used_spares_short.txt \
  used_spares_unknown.txt)

$(USED_SPARES_FILES) &: $(USED_SPARES_NETLIST) $(USED_SPARES_CHAINS) tests/cases/used_spares/generate.py
	python3 tests/cases/used_spares/generate.py --netlist $(USED_SPARES_NETLIST) --chains $(USED_SPARES_CHAINS) \
	  --spare spare_15_flop_0 --follower 'u_apb.base[2]$$_SDFFE_PP0P_' --out $(USED_SPARES_CASE)

# $(1) case, $(2) command, $(3) netlist, $(4) chains, $(5) list, $(6) line that the failing check must print
define used_spares_fails
	@if $(call $(2),$(3),$(4),$(5),$(USED_SPARES_CASE)/$(1)_$(2).txt); then \
	  cat $(USED_SPARES_CASE)/$(1)_$(2).txt; echo "$(2) passed the $(1) case"; exit 1; fi
	@grep -E '^FAULT|^FAIL' $(USED_SPARES_CASE)/$(1)_$(2).txt | sed 's/^/$(1) case: /'
	@grep -q '$(6)' $(USED_SPARES_CASE)/$(1)_$(2).txt || { echo "the $(1) case failed for another reason"; exit 1; }
endef

# $(1) netlist, $(2) chains, $(3) list, $(4) report
check_chains_top = python3 scripts/check_chains --chains $(2) --netlist $(1) $(PART_BLOCKS) --chain-count 32 \
  --used-spares $(3) > $(4)
check_targets_top = $(call check_chip_targets,$(1),$(FLAT_PART_NETLIST),$(FLAT_PART_DIR)/final.def,$(4),$(3)) > /dev/null

# $(1) command, $(2) netlist, $(3) chains, $(4) list
define used_spares_passes
	@$(call $(1),$(2),$(3),$(4),$(USED_SPARES_CASE)/linked_$(1).txt) || \
	  { cat $(USED_SPARES_CASE)/linked_$(1).txt; echo "$(1) failed the linked spare on the list"; exit 1; }
	@grep -E '^(chains|used spares|spare flops|CHAINS|  top|  used spares|chip targets)' $(USED_SPARES_CASE)/linked_$(1).txt
endef

verify_used_spares: $(USED_SPARES_FILES)
	$(call need_file,$(PART_CHAINS),chain definitions of the partition)
	$(call used_spares_passes,check_chains_top,$(USED_SPARES_CASE)/top.v,$(USED_SPARES_CASE)/top.chains,\
	  $(USED_SPARES_CASE)/used_spares.txt)
	$(call used_spares_fails,short,check_chains_top,$(USED_SPARES_CASE)/top.v,$(USED_SPARES_CASE)/top.chains,\
	  $(USED_SPARES_CASE)/used_spares_short.txt,FAULT spare flop spare_15_flop_0 is on chain 1 but not on the list)
	$(call used_spares_fails,unknown,check_chains_top,$(USED_SPARES_CASE)/top.v,$(USED_SPARES_CASE)/top.chains,\
	  $(USED_SPARES_CASE)/used_spares_unknown.txt,FAULT used spare spare_15_buf_medium .* is not in the netlist)
	$(call used_spares_fails,unchanged,check_chains_top,$(USED_SPARES_NETLIST),$(USED_SPARES_CHAINS),\
	  $(USED_SPARES_CASE)/used_spares.txt,FAULT used spare flop spare_15_flop_0 .* is on no chain)
	@echo "check_chains passed the linked spare on the list and failed the three wrong lists, as it must"

chip_targets_used_spares: $(USED_SPARES_FILES)
	$(call used_spares_passes,check_targets_top,$(USED_SPARES_CASE)/top.v,,$(USED_SPARES_CASE)/used_spares.txt)
	$(call used_spares_fails,short,check_targets_top,$(USED_SPARES_CASE)/top.v,,\
	  $(USED_SPARES_CASE)/used_spares_short.txt,FAIL top: spare cell spare_15_flop_0 is wired into the logic but not on the list)
	$(call used_spares_fails,unknown,check_targets_top,$(USED_SPARES_CASE)/top.v,,\
	  $(USED_SPARES_CASE)/used_spares_unknown.txt,FAIL top: used spare spare_15_buf_medium .* is not in the netlist)
	$(call used_spares_fails,unchanged,check_targets_top,$(USED_SPARES_NETLIST),,\
	  $(USED_SPARES_CASE)/used_spares.txt,FAIL top: used spare spare_15_flop_0 .* has every pin on its cluster)
	@echo "check_chip_targets passed the linked spare on the list and failed the three wrong lists, as it must"
