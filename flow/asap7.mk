PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_TAGS ?= R L SL

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLACE_SITE = asap7sc7p5t
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# libraries by corner
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIB_FILES = $(call cell_libs,SS) $(MACRO_LIBS) $(call BLOCK_LIBS,slow)
TYPICAL_LIB_FILES = $(call cell_libs,TT) $(MACRO_LIBS) $(call BLOCK_LIBS,typical)
FAST_LIB_FILES = $(call cell_libs,FF) $(MACRO_LIBS) $(call BLOCK_LIBS,fast)

# the platform's list less scan flops and clock gates, which repair must be free to size, and DFFHQx4,
# which has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
