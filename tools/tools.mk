# Commands behind each step of the flow. The Makefile includes this file and
# uses only the variables below, so a change of tools stays inside tools/.

THREADS ?= 4

# synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# place and route (OpenROAD command line and Tcl)
PNR      := laypnr
PNR_RUN   = $(PNR) -exit -no_splash -threads $(THREADS)

# layout pictures, read from DEF
VIEW_RUN  = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# simulation
SIM      := poppy

# equivalence
LEC      := eqcheck

LEC_RUN   = tools/lec.sh $(B) $(B)/place.v $(B)/stages $(RTL_FILES)

# Release 1.3's top from its final netlist against the patched RTL, with the
# partitions compared at their pins. The netlist is release 1.2's synthesis
# changed in metal, so release 1.2's stages are the hints.
LEC_TOP_RUN = LEC_TOP=refs_top LEC_WORK=$(LEC_TOP_WORK) LEC_CLOCKS="core_clk apb_clk tap_tck" LEC_MERGE_GATE_CLONES=1 \
  tools/lec.sh build/refs_top_eco1 build/refs_top_eco1/final.v build/refs_top/stages $(RTL_FILES)

# Tcl hooks that the layout flow sources after its steps, for commands that
# only this place-and-route tool has
export FLOW_HOOKS := $(CURDIR)/tools/hooks
