BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# layout steps run in the router, which takes OpenROAD's command line and Tcl; its own settings and steps for a
# level's stage stand in tools/hooks/LEVEL/STAGE.tcl
OPENROAD_EXE = laypnr
FLOW_HOOKS_ROOT = tools/hooks
export OPENROAD_EXE FLOW_HOOKS_ROOT

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

lofa_slice_RTL = rtl/lofa_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/slice/*.sv))
lofa_slice_BOXES =
lofa_slice_BOX_LIBS =
lofa_slice_BOX_LEFS =

# the top takes the slice's slow view; with SLICE_VIEW_LIB empty the slice is a box without timing
SLICE_VIEW_LIB ?= $(BUILD)/lofa_slice/views/lofa_slice_slow.lib
SLICE_VIEW_LEF ?= $(BUILD)/lofa_slice/views/lofa_slice.lef
lofa_iwf_RTL = rtl/lofa_pkg.sv $(sort $(filter-out rtl/lofa_pkg.sv,$(wildcard rtl/*.sv rtl/*/*.sv)))
lofa_iwf_BOXES = lofa_slice
lofa_iwf_BOX_LIBS = $(SLICE_VIEW_LIB)
lofa_iwf_BOX_LEFS = $(SLICE_VIEW_LEF)

# equivalence of the last layout of each level
EQUIV_WALL_S ?= 3600
lofa_slice_CLOCKS = clk
lofa_iwf_CLOCKS = clk ref_clk
lofa_slice_FINAL_NETLIST ?= $(BUILD)/lofa_slice/final/final.def
lofa_iwf_FINAL_NETLIST ?= $(BUILD)/lofa_iwf/final/final.def

define level_rules
$(BUILD)/$(1)/synth/synth.v: $$($(1)_RTL) constraints/$(1)_func.sdc constraints/$(1)_ports.sdc tools/synth.tcl $$($(1)_BOX_LIBS)
	@mkdir -p $$(@D)
	set -o pipefail; SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_BOXES="$$($(1)_BOXES)" SYNTH_BOX_LIBS="$$($(1)_BOX_LIBS)" SYNTH_BOX_LEFS="$$(if $$($(1)_BOX_LIBS),$$($(1)_BOX_LEFS))" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $$(@D)/synth.log

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $(BUILD)/$(1)/synth/synth.v

equiv-$(1): $(BUILD)/$(1)/synth/synth.v $$($(1)_FINAL_NETLIST)
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(SYNTH_THREADS) \
	LEVEL=$(1) CLOCKS="$($(1)_CLOCKS)" RTL="$$($(1)_RTL)" BOXES="$$($(1)_BOXES)" BOX_LEFS="$$($(1)_BOX_LEFS)" \
	NETLIST=$$($(1)_FINAL_NETLIST) tools/eqcheck.sh
endef

$(foreach level,lofa_slice lofa_iwf,$(eval $(call level_rules,$(level))))

.PHONY: synth equiv
synth: synth-lofa_slice synth-lofa_iwf
equiv: equiv-lofa_slice equiv-lofa_iwf

# block testbench of the search engine: uncontended round trips, on every lane
SEARCH_BENCH_DIR ?= $(BUILD)/search_bench
SEARCH_LANE_RTL ?= rtl/search/lofa_search_lane.sv
SEARCH_BENCH_FILES = rtl/lofa_pkg.sv rtl/common/lofa_clock_gate.sv rtl/common/lofa_sram_256x128.sv \
  rtl/search/lofa_lru_arbiter.sv rtl/search/lofa_mac_bank.sv rtl/search/lofa_endpoint_bank.sv \
  $(SEARCH_LANE_RTL) rtl/search/lofa_search.sv tb/scan/sram_models.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/search/lofa_search_tb.sv

.PHONY: search-bench
search-bench:
	@mkdir -p $(SEARCH_BENCH_DIR)
	@printf '%s\n' $(abspath $(SEARCH_BENCH_FILES)) > $(SEARCH_BENCH_DIR)/files.f
	cd $(SEARCH_BENCH_DIR) && poppy sim -f files.f --top lofa_search_tb --seed 1 -nospecify --timescale 1ns/1ps \
	  > sim.log 2>&1 || { tail -n 30 sim.log; exit 1; }
	@grep -q '^RESULT PASS' $(SEARCH_BENCH_DIR)/sim.log || { tail -n 30 $(SEARCH_BENCH_DIR)/sim.log; exit 1; }
	@grep -E 'cycles|RESULT' $(SEARCH_BENCH_DIR)/sim.log | tail -n 12
