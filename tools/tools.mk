# ---------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and checking tools
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

# Synthesis and layout results depend on the thread count, so both always
# run with this many threads, whatever THREADS says, and a run repeats
# exactly on any machine.
FLOW_THREADS := 8

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck
VIEW_EXE  := openroad
# The open extraction that the routed top's hold repair times with
EXTRACT_EXE := openroad

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Slow corner, every threshold flavour, macros last
SYNTH_VT      := LVT RVT SLVT
SYNTH_LIBERTY  = $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SYNTH_MACROS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin; scan flip-flops are swapped in after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call synthesize,TOP,NETLIST,SDC,REPORTS,SOURCES,PARAMETERS,BLACKBOXES,BLOCK LIBERTY)
# A black box without Liberty keeps its ports from the sources.
synthesize = env SYNTH_LIBERTY="$(SYNTH_LIBERTY) $(SYNTH_MACROS)" SYNTH_LEF="$(SYNTH_LEF)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_BLOCKS="$(8)" \
  SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The platform's list bars SDF*, which the layout must be free to resize.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# $(call layout_results,WORK,DESIGN): the stock flow's results folder
layout_results = $(abspath $(1))/results/asap7/$(2)/base

# $(call layout_start,WORK,DESIGN,NETLIST,SDC): hands a new netlist to the
# flow, whose earlier results are removed, since later calls take it as given
layout_start = rm -rf $(call layout_results,$(1),$(2)) && mkdir -p $(call layout_results,$(1),$(2)) && \
  cp $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v && cp $(4) $(call layout_results,$(1),$(2))/1_2_yosys.sdc

# $(call layout,CONFIG,WORK,DESIGN,NETLIST,RESULTS): the stock flow on the
# layout tool up to the results named (such as 3_place.odb), from the netlist
# that layout_start handed over, which the -o words keep from being remade
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(abspath $(2)) \
  SYNTH_NETLIST_FILES=$(4) OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(LAYOUT_TOOL_OPTIONS) \
  -o $(call layout_results,$(2),$(3))/1_2_yosys.v -o $(call layout_results,$(2),$(3))/1_2_yosys.sdc \
  $(addprefix $(call layout_results,$(2),$(3))/,$(5))

# $(call layout_script,SCRIPT): one script in the layout tool, settings from the environment
layout_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# A DEF of a layout database, for the viewer and sign-off, which can't read it
# $(call write_def,ODB,DEF)
write_def = env LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(PNR_EXE) -exit -no_init tools/write_def.tcl

# $(call view_script,SCRIPT): a script in the open viewer, without a display
view_script = env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -gui -exit $(1)

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------
# $(call prove,JOB)
prove = $(EQUIV_EXE) --config $(1)

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
# The kit's cell models stand in for the cells the RTL wrappers instantiate.
SIM_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# $(call simulate,TOP,SOURCES,LOG): builds and runs in four states; exits 1
# on $$error or a failed assertion.
simulate = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --top $(1) --seed 1 $(2) $(addprefix -v ,$(SIM_CELLS)) > $(3) 2>&1
