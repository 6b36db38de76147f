# refs_part settings, by stage

DESIGN := refs_part

# sources
RTL_FILES := rtl/refs_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
SDC_FILE  ?= constraints/refs_part/func.sdc
# The layout stages repair all four modes at once.
export LAYOUT_SDC_FILE := constraints/refs_part/layout.sdc

# libraries, slow corner
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_LIST      := L R
CELL_LIBS    := $(foreach vt,LVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 \
                    OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
MACROS       := fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram_256x128
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7*

# floorplan
CORE_UTILIZATION := 53
GROWTH_PERCENT   := 16

# Fixed core outline, set from the measured area of the LANES = 2 partition
# (3,800 um2 of cells with scan flops, 8,379 um2 of macros), which gave
# 168.37 x 144.99 um for 53% with 16% growth: rounded up to whole sites.
CORE_WIDTH       := 168.48
CORE_HEIGHT      := 144.99
MACRO_HALO       := 2
PIN_CHANNEL      := 10
MAX_ROUTING_LAYER := M6
MIN_ROUTING_LAYER := M2
TAP_CELL         := TAPCELL_ASAP7_75t_L

# layout stages, with an ECO round on the routed database
LAYOUT_STAGES := floorplan scan pdn place clock route eco

# scan
SCAN_CHAINS := 4

# placement
PLACE_DENSITY := 0.62

# Spare clusters that placement puts on its 42 x 36 um grid, with those it
# adds where the macros leave rows out of reach
SPARE_CLUSTERS := 25

# Placed utilization window. The outline gives 53% once the cells have grown
# by 16% through clock tree, timing and hold repair, so a placed design with
# the planned 3,600 um2 of cells reads about 50.5%.
PLACED_UTILIZATION_MIN := 48
PLACED_UTILIZATION_MAX := 53
