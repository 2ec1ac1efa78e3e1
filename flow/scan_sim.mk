BUILD ?= build
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SIM_THREADS ?= 3
SCAN_SIM_SEED ?= 1
SCAN_SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# netlists under test, a DEF or Verilog each: each level's final layout
lofa_slice_SIM_NETLIST ?= $(BUILD)/lofa_slice/final/final.v
lofa_iwf_SIM_NETLIST ?= $(BUILD)/lofa_iwf/final/final.v
lofa_slice_SIM_SYNCHRONIZERS ?= $(BUILD)/lofa_slice/synth/synchronizers.txt
lofa_iwf_SIM_SYNCHRONIZERS ?= $(BUILD)/lofa_iwf/synth/synchronizers.txt

# the top runs every slice copy on the slice's own netlist
lofa_slice_SIM_BLOCKS =
lofa_iwf_SIM_BLOCKS = lofa_slice
lofa_slice_SIM_LEFS =
lofa_iwf_SIM_LEFS = $(BUILD)/lofa_slice/views/lofa_slice.lef
lofa_slice_SIM_DEFINES =
lofa_iwf_SIM_DEFINES = LEVEL_IWF

scan_sim_lefs = $(SCAN_SIM_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SCAN_SIM_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SCAN_SIM_PLATFORM)/lef/fakeram_256x64.lef $(SCAN_SIM_PLATFORM)/lef/fakeram_256x128.lef
scan_sim_cells = $(wildcard $(SCAN_SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(SCAN_SIM_PLATFORM)/verilog/fakeram_256x64.v $(SCAN_SIM_PLATFORM)/verilog/fakeram_256x128.v
scan_sim_models = tb/scan/sram_models.sv
scan_sim_run = PLATFORM_DIR=$(SCAN_SIM_PLATFORM) SIM_SEED=$(SCAN_SIM_SEED) SIM_THREADS=$(SCAN_SIM_THREADS) tools/four_state.sh

.PHONY: scan-sim-force
scan-sim-force:

# $(1) level
# the stamp names the source and the hash of its content, so that another file or a new layout redoes the netlist
define scan_sim_rules
$(SCAN_SIM_DIR)/$(1)/source.txt: scan-sim-force
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_SIM_NETLIST) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SCAN_SIM_DIR)/$(1)/netlist.v: $(SCAN_SIM_DIR)/$(1)/source.txt $$($(1)_SIM_NETLIST) \
  $$(if $$(filter %.def,$$($(1)_SIM_NETLIST)),$$($(1)_SIM_LEFS))
	@mkdir -p $$(@D)
	@case "$$($(1)_SIM_NETLIST)" in \
	  *.def) \
	    { for lef in $(scan_sim_lefs) $$($(1)_SIM_LEFS); do echo "read_lef $$$$lef"; done; \
	      echo "read_def $$($(1)_SIM_NETLIST)"; echo "write_verilog $$@.new"; } > $$(@D)/netlist.tcl; \
	    openroad -no_init -exit $$(@D)/netlist.tcl > $$(@D)/netlist.log 2>&1 \
	      || { tail -n 20 $$(@D)/netlist.log; echo "$(1): no Verilog written from $$($(1)_SIM_NETLIST)"; exit 1; }; \
	    mv $$@.new $$@ ;; \
	  *.v) cp $$($(1)_SIM_NETLIST) $$@ ;; \
	  *) echo "$(1): $$($(1)_SIM_NETLIST) is neither DEF nor Verilog"; exit 1 ;; \
	esac
	@echo "$(1): netlist $$@ from $$($(1)_SIM_NETLIST)"

.PHONY: scan-shift-$(1) four-state-$(1)

# the walk and the simulation both run, so that a broken chain is reported by each
scan-shift-$(1): $(SCAN_SIM_DIR)/$(1)/netlist.v $(foreach block,$($(1)_SIM_BLOCKS),$(SCAN_SIM_DIR)/$(block)/netlist.v)
	@mkdir -p $(SCAN_SIM_DIR)/$(1)/shift
	@start=$$$$(date +%s); walk=0; simulation=0; \
	python3 scripts/scan_shift.py --level $(1) --netlist $(SCAN_SIM_DIR)/$(1)/netlist.v \
	  --synchronizers $$($(1)_SIM_SYNCHRONIZERS) \
	  $(foreach block,$($(1)_SIM_BLOCKS),--block $(block)=$(SCAN_SIM_DIR)/$(block)/netlist.v:$$($(block)_SIM_SYNCHRONIZERS)) \
	  --cells $(scan_sim_cells) --table $(SCAN_SIM_DIR)/$(1)/shift/chains.txt \
	  --listing $(SCAN_SIM_DIR)/$(1)/shift/order.txt --report $(SCAN_SIM_DIR)/$(1)/shift/walk.txt || walk=$$$$?; \
	SIM_DIR=$(SCAN_SIM_DIR)/$(1)/shift SIM_TOP=scan_shift_tb SIM_DEFINES="$($(1)_SIM_DEFINES)" \
	  SIM_FILES="rtl/lofa_pkg.sv tb/scan/scan_shift_tb.sv $(scan_sim_models) $(SCAN_SIM_DIR)/$(1)/netlist.v $(foreach block,$($(1)_SIM_BLOCKS),$(SCAN_SIM_DIR)/$(block)/netlist.v)" \
	  SIM_PLUSARGS="+chains=$$$$(realpath $(SCAN_SIM_DIR)/$(1)/shift/chains.txt)" $(scan_sim_run) || simulation=$$$$?; \
	echo "scan-shift-$(1): walk $$$$walk, simulation $$$$simulation, $$$$(( $$$$(date +%s) - start )) s"; \
	[ $$$$walk -eq 0 ] && [ $$$$simulation -eq 0 ]

four-state-$(1): $(SCAN_SIM_DIR)/$(1)/netlist.v $(foreach block,$($(1)_SIM_BLOCKS),$(SCAN_SIM_DIR)/$(block)/netlist.v)
	@mkdir -p $(SCAN_SIM_DIR)/$(1)/reset
	@start=$$$$(date +%s); \
	SIM_DIR=$(SCAN_SIM_DIR)/$(1)/reset SIM_TOP=reset_tb SIM_DEFINES="$($(1)_SIM_DEFINES)" \
	  SIM_FILES="rtl/lofa_pkg.sv tb/scan/reset_tb.sv $(scan_sim_models) $(SCAN_SIM_DIR)/$(1)/netlist.v $(foreach block,$($(1)_SIM_BLOCKS),$(SCAN_SIM_DIR)/$(block)/netlist.v)" \
	  $(scan_sim_run) && \
	echo "four-state-$(1): passed in $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach level,lofa_slice lofa_iwf,$(eval $(call scan_sim_rules,$(level))))

.PHONY: scan-shift four-state scan-shift-bad four-state-bad
scan-shift: scan-shift-lofa_slice scan-shift-lofa_iwf
four-state: four-state-lofa_slice four-state-lofa_iwf

# bad inputs: a copy of the slice's netlist with the faults of a case file, which both checks must refuse
# with every line of the case's .expect file in their output
scan_sim_bad = $(SCAN_SIM_DIR)/bad

define scan_sim_expect
	@missing=0; while IFS= read -r pattern; do \
	  [ -z "$$pattern" ] && continue; \
	  grep -q -E -e "$$pattern" $(1) || { echo "$(2): no line matches '$$pattern'"; missing=1; }; \
	done < $(3); \
	[ $$missing -eq 0 ] && echo "$(2): refused as expected"
endef

scan-shift-bad: $(SCAN_SIM_DIR)/lofa_slice/netlist.v tests/cases/scan_chain_faults.txt tests/cases/scan_chain_faults.expect
	@mkdir -p $(scan_sim_bad)/shift
	@python3 scripts/scan_shift.py --level lofa_slice --netlist $(SCAN_SIM_DIR)/lofa_slice/netlist.v \
	  --synchronizers $(lofa_slice_SIM_SYNCHRONIZERS) --cells $(scan_sim_cells) \
	  --table $(scan_sim_bad)/shift/good_chains.txt --listing $(scan_sim_bad)/shift/good_order.txt \
	  --report $(scan_sim_bad)/shift/good_walk.txt > /dev/null \
	  || { echo "scan-shift-bad: the netlist before the edit fails its walk"; exit 1; }
	@python3 tb/scan/edit_netlist.py --level lofa_slice --netlist $(SCAN_SIM_DIR)/lofa_slice/netlist.v \
	  --case tests/cases/scan_chain_faults.txt --cells $(scan_sim_cells) \
	  --listing $(scan_sim_bad)/shift/good_order.txt --out $(scan_sim_bad)/shift/netlist.v
	@walk=0; simulation=0; \
	python3 scripts/scan_shift.py --level lofa_slice --netlist $(scan_sim_bad)/shift/netlist.v \
	  --synchronizers $(lofa_slice_SIM_SYNCHRONIZERS) --cells $(scan_sim_cells) \
	  --table $(scan_sim_bad)/shift/walked.txt --report $(scan_sim_bad)/shift/walk.txt > $(scan_sim_bad)/shift/output.txt || walk=$$?; \
	awk 'NR == FNR { if ($$2 == "-" && $$3 == "longer") longer[$$1] = 1; next } \
	     { if ($$1 in longer) $$2 = $$2 + 1; print }' tests/cases/scan_chain_faults.txt \
	  $(scan_sim_bad)/shift/walked.txt > $(scan_sim_bad)/shift/chains.txt; \
	SIM_DIR=$(scan_sim_bad)/shift SIM_TOP=scan_shift_tb \
	  SIM_FILES="rtl/lofa_pkg.sv tb/scan/scan_shift_tb.sv $(scan_sim_models) $(scan_sim_bad)/shift/netlist.v" \
	  SIM_PLUSARGS="+chains=$$(realpath $(scan_sim_bad)/shift/chains.txt)" $(scan_sim_run) >> $(scan_sim_bad)/shift/output.txt || simulation=$$?; \
	grep -E "FAULT|FAIL|four_state" $(scan_sim_bad)/shift/output.txt; \
	echo "scan-shift-bad: walk $$walk, simulation $$simulation"; \
	[ $$walk -eq 1 ] && [ $$simulation -eq 1 ] || { echo "scan-shift-bad: the faults were not refused by both"; exit 1; }
	$(call scan_sim_expect,$(scan_sim_bad)/shift/output.txt,scan-shift-bad,tests/cases/scan_chain_faults.expect)

four-state-bad: $(SCAN_SIM_DIR)/lofa_slice/netlist.v tests/cases/scan_reset_faults.txt tests/cases/scan_reset_faults.expect
	@mkdir -p $(scan_sim_bad)/reset
	@python3 tb/scan/edit_netlist.py --level lofa_slice --netlist $(SCAN_SIM_DIR)/lofa_slice/netlist.v \
	  --case tests/cases/scan_reset_faults.txt --cells $(scan_sim_cells) --out $(scan_sim_bad)/reset/netlist.v
	@simulation=0; \
	SIM_DIR=$(scan_sim_bad)/reset SIM_TOP=reset_tb \
	  SIM_FILES="rtl/lofa_pkg.sv tb/scan/reset_tb.sv $(scan_sim_models) $(scan_sim_bad)/reset/netlist.v" \
	  $(scan_sim_run) > $(scan_sim_bad)/reset/output.txt || simulation=$$?; \
	grep -E "FAIL|four_state" $(scan_sim_bad)/reset/output.txt; \
	echo "four-state-bad: simulation $$simulation"; \
	[ $$simulation -eq 1 ] || { echo "four-state-bad: the faults were not refused"; exit 1; }
	$(call scan_sim_expect,$(scan_sim_bad)/reset/output.txt,four-state-bad,tests/cases/scan_reset_faults.expect)
