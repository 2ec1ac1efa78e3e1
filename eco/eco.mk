ifndef DESIGN_NAME

# B0 of each level, an ECO on the routed A0 database; the top's takes the slice's B0 views
ECO_REVISION = b0
ECO_GOALS = eco final gds views handoff flow-result routed-picture
eco_targets := $(foreach level,$(FLOW_LEVELS),$(foreach goal,$(ECO_GOALS),$(level)-$(ECO_REVISION)-$(goal)))

.PHONY: $(foreach level,$(FLOW_LEVELS),$(level)-$(ECO_REVISION)) $(eco_targets)

# $(1) level
eco_settings = DESIGN_NAME=$(1) BUILD_DIR=build/$(1)_$(ECO_REVISION) ECO_START=build/$(1)/final/final.odb \
  SDC_FILE=constraints/$(1)_func_$(ECO_REVISION).sdc SDC_SUFFIX=_$(ECO_REVISION) \
  SDC_DEPENDS="constraints/$(1)_func_$(ECO_REVISION).sdc constraints/$(1)_func.sdc constraints/$(1)_ports.sdc" \
  SLICE_VIEWS_DIR=build/lofa_slice_$(ECO_REVISION)/views SLICE_GDS=build/lofa_slice_$(ECO_REVISION)/final/final.gds \
  ROUTED_PICTURE_FILE=runs/$(1)_$(ECO_REVISION)_routed.png

$(eco_targets):
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk \
	  $(call eco_settings,$(firstword $(subst -, ,$@))) \
	  $(patsubst $(firstword $(subst -, ,$@))-$(ECO_REVISION)-%,%,$@)

lofa_slice-$(ECO_REVISION): lofa_slice-$(ECO_REVISION)-gds lofa_slice-$(ECO_REVISION)-views
lofa_iwf-$(ECO_REVISION): lofa_iwf-$(ECO_REVISION)-gds

else

# repair under B0's rules, on top of the constraints' own figures
# the top's lane inputs have little room between hold at the fast corner and setup at the slow one, so its hold
# repair aims at the constraint alone. The top repairs with the router's rounds on the routed design
# (tools/hooks/lofa_iwf/eco.tcl), whose own slack reads up to 8 ps better than a full extraction of the result
# and that 3 ps better than sign-off's on the A0 layout, so its setup repair aims at 12 ps
eco_top = $(filter lofa_iwf,$(DESIGN_NAME))
ECO_HOLD_MARGIN = $(if $(eco_top),0,2)
ECO_SETUP_MARGIN = $(if $(eco_top),12,0)
# the flow's extraction and the sign-off's differ by a few ps of slew on long nets
ECO_SLEW_MARGIN = $(if $(eco_top),3,10)
# hold buffers that the repair may add, as a share of the instances, below the 3% touch budget
ECO_BUFFER_PERCENT = 2
# rounds of the slice's repair and most rounds of the top's
ECO_ROUNDS = 3
# the slice keeps every A0 cell in place, so its frozen table holds the whole placement; the top's band is too
# full for resized cells to fit where they stand, so it legalizes them and holds its SRAMs and slices in place
ECO_KEEP_PLACES = $(if $(eco_top),0,1)
# the top sizes drivers for slew before its repair, which would else buffer long nets in the band's middle
ECO_SIZE_FIRST = $(if $(eco_top),1,0)
ECO_VARS = ECO_SIZE_FIRST ECO_ROUNDS ECO_KEEP_PLACES ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_BUFFER_PERCENT
export ECO_VARS $(ECO_VARS)

$(BUILD_DIR)/eco/inputs.sha: FORCE | $(ECO_START)
	$(call stamp,$(ECO_START) $(COMMON_INPUTS) eco/eco.tcl $(CTS_SCRIPTS) $(call hook,eco),\
	  $(COMMON_SETTINGS) $(foreach name,$(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS) $(FINAL_VARS) $(ECO_VARS),$(name)=$($(name))))

$(BUILD_DIR)/eco/eco.odb: $(BUILD_DIR)/eco/inputs.sha
	$(call run_stage,eco,eco/eco.tcl,$(ECO_START))

.PHONY: eco
eco: $(BUILD_DIR)/eco/eco.odb

endif
