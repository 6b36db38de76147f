# refs_top settings, by stage

DESIGN := refs_top

# sources
RTL_FILES := rtl/refs_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
SDC_FILE  ?= constraints/refs_top/func.sdc
export LAYOUT_SDC_FILE := constraints/refs_top/layout.sdc

# libraries, slow corner
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_LIST      := L R
CELL_LIBS    := $(foreach vt,LVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 \
                    OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The partition is a macro, from its abstract and slow timing view. Its RTL
# is read for the ports only.
PART_LEF     := build/refs_part/refs_part.lef
PART_LIB     := build/refs_part/refs_part_slow.lib
PART_VIEWS   := $(PART_LEF) $(PART_LIB)
MACRO_LEFS   := $(PART_LEF)
MACRO_LIBS   := $(PART_LIB)
MACRO_GDS    := build/refs_part/final.gds
BLACKBOXES   := refs_part

LAYOUT_STAGES := floorplan scan pdn place clock route eco patch holdfix

# synthesis
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7*

# floorplan, in um
WEST_END     := 40
EAST_END     := 4
CHANNEL      := 8
SOUTH_BAND   := 25
NORTH_STRIP  := 5
NORTH_MARGIN := 2
MACRO_HALO   := 1
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
TAP_CELL     := TAPCELL_ASAP7_75t_L

# power grid
BUMP_PITCH   := 50

# placement
PLACE_DENSITY := 0.60

# Spare clusters on a line every 38 um along the band and a column every
# 25 um in the west end. Only those rows are held to the 40 um reach.
SPARE_CLUSTERS := 45
SPARE_COVER    := south-west
FLOORPLAN_CHECK_ARGS := --spares-only
PICTURE_SCRIPT := flow/refs_top/picture.tcl
