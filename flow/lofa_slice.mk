MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
CORE_UTILIZATION = 58
MACRO_ROWS_HALO = 2
MACRO_PAIR_CHANNEL = 20
TAP_DISTANCE = 25
IO_PLACER_H = M4
IO_PLACER_V = M5
# the band along each pin edge that holds only the pins' own wires, which the abstract leaves open
PIN_BAND = 0.2
# pins reach past the band; between pins the band keeps the 72 nm that wide metal takes on M4 and M5
PIN_DEPTH = 0.4
PIN_BAND_CLEARANCE = 0.072
# the abstract's M6 supply straps are written as pieces one top M7 strap pitch long (flow/abstract_pins.py), so
# that a drop analysis of the top joins the slice's current where the top's straps meet them; the top's M7 straps
# (flow/power_top.tcl) stand at 1.728 to 3.360 um modulo 10.8 um, and the slices at x = 14.256 um (BLOCK_STRIP),
# so over a slice they lie at 9.072 to 10.704 um modulo 10.8 in its own frame, and a cut at 4.5 um modulo 10.8
# lies midway between them, under no top strap
SUPPLY_PIN_LAYER = M6
SUPPLY_PIN_PIECE = 10.8
SUPPLY_PIN_FIRST_CUT = 4.5
VIEW_VARS = PIN_BAND SUPPLY_PIN_LAYER SUPPLY_PIN_PIECE SUPPLY_PIN_FIRST_CUT
FLOORPLAN_TCL = floorplan_slice.tcl
FLOORPLAN_VARS = PIN_BAND PIN_DEPTH PIN_BAND_CLEARANCE CORE_UTILIZATION MACRO_ROWS_HALO MACRO_PAIR_CHANNEL TAP_DISTANCE IO_PLACER_H IO_PLACER_V \
  BAND_HEIGHT BLOCK_MARGIN BLOCK_CHANNEL BLOCK_STRIP

# power grid
PDN_TCL = power_slice.tcl
# how far past its outer M5 strap a row piece may hold cells (flow/power_slice.tcl)
RAIL_END_REACH = 1.2
POWER_VARS = RAIL_END_REACH

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
PLACE_DENSITY = 0.62
PLACE_VARS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# detailed placement and repair
# 110 ps less 28% is B0's 80 ps on data nets
SLEW_MARGIN = 28
CAP_MARGIN = 0
SETUP_SLACK_MARGIN = 0
HOLD_SLACK_MARGIN = 10
REPAIR_VARS = SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

# clock tree
# the tree aims 15 ps under the clock slew limit, and its trunks are priced and routed on M4 to M6
CTS_WIRE_LAYER = M5
MIN_CLOCK_ROUTING_LAYER = M4
MAX_CLOCK_ROUTING_LAYER = M6
CTS_MAX_SLEW = 45
CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
CTS_CLUSTER_SIZE = 64
CTS_CLUSTER_DIAMETER = 80
CTS_BUF_DISTANCE = 150
CTS_NDR = root_only
SRAM_MASTER = fakeram_*
SRAM_CLOCK_PIN = clk
SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
CTS_VARS = CTS_WIRE_LAYER MIN_CLOCK_ROUTING_LAYER MAX_CLOCK_ROUTING_LAYER CTS_MAX_SLEW CTS_BUF_LIST CTS_ROOT_BUF \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_NDR SRAM_MASTER SRAM_CLOCK_PIN \
  SRAM_CLOCK_BUFFER

# global route
GRT_LAYER_ADJUSTMENT = 0
GRT_REPAIR_DESIGN = 1
GRT_VARS = GRT_LAYER_ADJUSTMENT GRT_REPAIR_DESIGN

# detailed route
DROUTE_END_ITER = 64
ROUTE_VARS = DROUTE_END_ITER

# fill, extraction and stream
FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_VARS = FILL_CELLS RCX_RULES
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the kit ships no layout for its SRAM models, which stay black boxes in the GDS
GDS_ALLOW_EMPTY = fakeram_.*

# picture, at 0.1 um a pixel shrunk by this factor
PICTURE_SHRINK = 4
