# ---------------------------------------------------------------------------
# top.mk  Synthesis and layout of the whelk_l1d top level
# ---------------------------------------------------------------------------
BUILD   ?= build
THREADS ?= 8

TOP_BUILD   := $(BUILD)/top
TOP_CONFIG  := flow/whelk_l1d/config.mk
TOP_WORK    := $(TOP_BUILD)/flow
TOP_RESULTS := $(call layout_results,$(TOP_WORK),whelk_l1d)
TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_SDC     := sdc/whelk_l1d/layout.sdc

# Synthesis and layout read every constraint file but the timing views' own
TOP_SDC_FILES := $(filter-out sdc/whelk_l1d/views.sdc,$(wildcard sdc/whelk_l1d/*.sdc))

# The top is laid out from the patched sources (eco.mk), read once they are
# made. Packages and wrappers first. The bank is a black box: its own module
# gives the ports, and the slow view of the bank's ECO the timing.
TOP_SOURCED := $(BUILD)/eco/rtl.sum
TOP_SRC     := $(BUILD)/eco/src
TOP_RTL      = $(TOP_SRC)/rtl/pkg/whelk_pkg.sv $(sort $(wildcard $(TOP_SRC)/rtl/lib/*.sv)) $(TOP_SRC)/rtl/bank/whelk_bank.sv \
               $(sort $(wildcard $(TOP_SRC)/rtl/top/*.sv))

# Views of the bank's ECO: abstract, slow-corner timing view
TOP_BANK_DIR ?= $(BUILD)/eco/bank
TOP_BANK_LEF ?= $(TOP_BANK_DIR)/whelk_bank.lef
TOP_BANK_LIB ?= $(TOP_BANK_DIR)/whelk_bank_SS.lib

# The viewer draws and reads layouts without a display; its GUI session
# writes no image there.
TOP_VIEW = env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -threads $(THREADS) -exit

# Sign-off reads the same bank abstract as the layout
TOP_SIGNOFF_VARS ?= -D bank_lef=$(TOP_BANK_LEF)

# Libraries and views that the reports read
TOP_VT      := L R SL
TOP_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(TOP_BANK_LEF)

.PHONY: bank-feeds top-synth top-floorplan top-place top-cts top-grt top-route top-final top-def top-final-def top-picture \
        top-picture-routed top-timing top-clock-power top-bank-inputs top-cells top-cut top-congestion top-bumps top-early top-partial top-clean

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCED) $(TOP_SDC_FILES) tools/synth.tcl $(TOP_BANK_LIB)
	@mkdir -p $(TOP_BUILD)/reports
	$(call synthesize,whelk_l1d,$@,$(TOP_SDC),$(TOP_BUILD)/reports,$(TOP_RTL),,whelk_bank,$(TOP_BANK_LIB)) \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@awk '$$1 ~ /_ASAP7_75t_(L|R|SL)$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "cells %d, SLVT %d (%.1f%%)\n", cells, slvt, 100 * slvt / cells }' $@ | tee $(TOP_BUILD)/reports/synth_vt.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# A new netlist, constraint or placement script starts the flow afresh. A
# later stage's own script starts it again from the stage before, whose
# database stays. The scripts that only read a layout start nothing.
TOP_READERS := $(addprefix flow/whelk_l1d/,report_timing.tcl picture.tcl congestion.tcl congestion_picture.tcl \
                 spine_cut.tcl bump_sources.tcl bank_feeds.tcl abstract.tcl views.tcl cell_classes.tcl)
TOP_LATER   := $(addprefix flow/whelk_l1d/,clock_tree.tcl cts_repair.tcl fastroute.tcl route_settings.tcl final_layers.tcl \
                 eco_hold.tcl extract.tcl cut_resistance.tcl)
TOP_PLACERS := $(filter-out $(TOP_READERS) $(TOP_LATER),$(wildcard flow/whelk_l1d/*))

TOP_BANK_FAST_LIB ?= $(TOP_BANK_DIR)/whelk_bank_FF.lib
TOP_BANK_GDS      ?= $(TOP_BANK_DIR)/whelk_bank.gds

# The layout times the banks as the sign-off does, with their views that
# carry the bank's derates in their setup and hold arcs: with the plain
# views its repair read the paths into the banks up to 14.7 ps better for
# setup and 7.1 ps for hold than the sign-off.
TOP_LAYOUT_BANK_LIB      ?= $(TOP_BANK_DIR)/whelk_bank_SS_ocv.lib
TOP_LAYOUT_BANK_FAST_LIB ?= $(TOP_BANK_DIR)/whelk_bank_FF_ocv.lib

# The bank's views reach the flow's settings from here.
TOP_LAYOUT = $(TOP_LAYOUT_TUNING) TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) TOP_BANK_LIB="$(abspath $(TOP_LAYOUT_BANK_LIB))" \
  TOP_BANK_FAST_LIB="$(abspath $(TOP_LAYOUT_BANK_FAST_LIB))" TOP_BANK_GDS=$(abspath $(TOP_BANK_GDS)) \
  ECO_EXTRACT_EXE=$(EXTRACT_EXE) $(call layout,$(TOP_CONFIG),$(TOP_WORK),whelk_l1d,$(abspath $(TOP_NETLIST)),$(1)) > $(TOP_BUILD)/$(basename $(1)).log 2>&1

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_PLACERS) $(TOP_BANK_LEF) $(TOP_LAYOUT_BANK_LIB) \
                           $(TOP_LAYOUT_BANK_FAST_LIB) $(wildcard tools/top.mk)
	$(call layout_start,$(TOP_WORK),whelk_l1d,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(call TOP_LAYOUT,$(notdir $@))

# Clock tree with its repair, then global route: each removes its own
# results and those after it before it runs.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/whelk_l1d/clock_tree.tcl flow/whelk_l1d/cts_repair.tcl
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call TOP_LAYOUT,4_cts.odb)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/whelk_l1d/fastroute.tcl flow/whelk_l1d/route_settings.tcl \
                            $(wildcard tools/top_repair.tcl)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call TOP_LAYOUT,5_1_grt.odb)

# Detailed route, then the hold repair on its extracted wires with the
# fillers, each restarted by its own scripts, then the final report and the
# GDS, merged with the bank's own
TOP_ECO := $(addprefix flow/whelk_l1d/,eco_hold.tcl extract.tcl cut_resistance.tcl)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call TOP_LAYOUT,5_2_route.odb)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_ECO)
	rm -f $(TOP_RESULTS)/5_2_eco* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call TOP_LAYOUT,5_route.odb)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/whelk_l1d/final_layers.tcl flow/whelk_l1d/cut_resistance.tcl $(TOP_BANK_GDS)
	rm -f $(TOP_RESULTS)/6_*
	$(call TOP_LAYOUT,6_final.gds)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.gds

TOP_PLACED ?= $(TOP_RESULTS)/3_place.odb

top-def: $(TOP_BUILD)/whelk_l1d_placed.def
$(TOP_BUILD)/whelk_l1d_placed.def: $(TOP_PLACED)
	$(call write_def,$<,$@) > $(TOP_BUILD)/def.log 2>&1

# Routed top for sign-off and pictures: the final stage's DEF, GDS and netlist
TOP_FINAL_DEF := $(TOP_BUILD)/whelk_l1d_final.def
TOP_GDS       := $(TOP_BUILD)/whelk_l1d.gds

top-final-def: $(TOP_FINAL_DEF)
$(TOP_FINAL_DEF): $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_GDS)
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/whelk_l1d_final.v

# Globally routed top, for the congestion picture
$(TOP_BUILD)/whelk_l1d_grt.def: $(TOP_RESULTS)/5_1_grt.odb
	$(call write_def,$<,$@) > $(TOP_BUILD)/def_grt.log 2>&1

# ---------------------------------------------------------------------------
# Reports and pictures
# ---------------------------------------------------------------------------
top-picture: $(TOP_BUILD)/whelk_l1d_placed.def
	@mkdir -p $(TOP_BUILD)/pictures
	env LAYOUT_LEF="$(TOP_LEF)" LAYOUT_DEF=$< LAYOUT_PICTURE=$(abspath $(TOP_BUILD)/pictures/placed.png) \
	  $(TOP_VIEW) flow/whelk_l1d/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

top-picture-routed: $(TOP_FINAL_DEF)
	@mkdir -p $(TOP_BUILD)/pictures
	env LAYOUT_LEF="$(TOP_LEF)" LAYOUT_DEF=$< LAYOUT_PICTURE=$(abspath $(TOP_BUILD)/pictures/routed.png) \
	  $(TOP_VIEW) flow/whelk_l1d/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1

# Worst paths in the layout constraints and in each mode, at the slow corner
# or TOP_CORNER=FF. A layout with its clock tree is timed with it, a globally
# routed one with the router's wires and the final one with its extraction.
TOP_MODES  := layout func shift capture bist
TOP_CORNER ?= SS
TOP_STAGE   = $(basename $(notdir $(TOP_PLACED)))
TOP_WIRES   = $(if $(filter 6_%,$(TOP_STAGE)),extracted,$(if $(filter 5_%,$(TOP_STAGE)),routes,placement))
TOP_TIMING_LIBERTY = $(call bank_liberty,$(TOP_CORNER)) $(TOP_BANK_DIR)/whelk_bank_$(TOP_CORNER).lib

top-timing: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/reports
	@set -e; for mode in $(TOP_MODES); do \
	  env LAYOUT_LIBERTY="$(TOP_TIMING_LIBERTY)" LAYOUT_ODB=$< LAYOUT_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	    LAYOUT_TREE=$(if $(filter 4_% 5_% 6_%,$(TOP_STAGE)),1,0) LAYOUT_WIRES=$(TOP_WIRES) \
	    LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef \
	    LAYOUT_REPORT=$(TOP_BUILD)/reports/$(TOP_STAGE)_$(TOP_CORNER)_$$mode.txt \
	    $(call layout_script,flow/whelk_l1d/report_timing.tcl) > $(TOP_BUILD)/timing_$$mode.log 2>&1; \
	done
	@for mode in $(TOP_MODES); do head -3 $(TOP_BUILD)/reports/$(TOP_STAGE)_$(TOP_CORNER)_$$mode.txt; done

# Clock power by part of the tree at TT: the placed stage with placement
# estimates, the final one with its extraction (TOP_PLACED as for top-timing)
top-clock-power: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/reports
	env LAYOUT_LIBERTY="$(call bank_liberty,TT) $(TOP_BANK_DIR)/whelk_bank_TT.lib" LAYOUT_ODB=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_SPEF=$(if $(filter 6_%,$(TOP_STAGE)),$(TOP_RESULTS)/6_final.spef) \
	  LAYOUT_REPORT=$(TOP_BUILD)/reports/$(TOP_STAGE)_clock_power.txt \
	  $(call layout_script,scripts/clock_power.tcl) > $(TOP_BUILD)/clock_power.log 2>&1 \
	  || { tail -3 $(TOP_BUILD)/clock_power.log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(TOP_STAGE)_clock_power.txt; grep -E '^(Clock|Total) ' $(TOP_BUILD)/clock_power.log

# Worst setup at SS and hold at FF of the routed top's paths into the banks,
# in each mode, with the banks' plain views or TOP_BANK_VIEW=ocv
TOP_BANK_VIEW ?=
TOP_BANK_SIDE := SS:setup FF:hold

# $(call bank_inputs,CORNER,SIDE,MODE)
bank_inputs = env LAYOUT_LIBERTY="$(call bank_liberty,$(1)) $(TOP_BANK_DIR)/whelk_bank_$(1)$(if $(TOP_BANK_VIEW),_$(TOP_BANK_VIEW)).lib" \
    LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef LAYOUT_MODE=$(3) LAYOUT_CORNER=$(1) \
    $(call layout_script,scripts/bank_inputs.tcl) > $(TOP_BUILD)/bank_inputs_$(1)_$(3).log 2>&1 \
    || { tail -3 $(TOP_BUILD)/bank_inputs_$(1)_$(3).log; exit 1; }; \
  grep -E '^bank inputs .* $(1) $(2) ' $(TOP_BUILD)/bank_inputs_$(1)_$(3).log || { echo "no $(2) line for $(3) at $(1)"; exit 1; };

top-bank-inputs: $(TOP_RESULTS)/6_final.gds $(if $(TOP_BANK_VIEW),$(foreach corner,SS FF,$(TOP_BANK_DIR)/whelk_bank_$(corner)_ocv.lib))
	@set -e; $(foreach side,$(TOP_BANK_SIDE),$(foreach mode,func shift capture bist,\
	  $(call bank_inputs,$(word 1,$(subst :, ,$(side))),$(word 2,$(subst :, ,$(side))),$(mode))))

# Every cell of each stage by class and net group, then the cells that the
# layout adds by the step that added them
TOP_CELL_STAGES := 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 6_final

top-cells:
	@mkdir -p $(TOP_BUILD)/reports/cells
	@set -e; for stage in $(TOP_CELL_STAGES); do \
	  env LAYOUT_ODB=$(TOP_RESULTS)/$$stage.odb LAYOUT_REPORT=$(TOP_BUILD)/reports/cells/$$stage.txt \
	    $(call layout_script,flow/whelk_l1d/cell_classes.tcl) > $(TOP_BUILD)/reports/cells/$$stage.log 2>&1 \
	    || { tail -3 $(TOP_BUILD)/reports/cells/$$stage.log; exit 1; }; \
	done
	tclsh scripts/cell_breakdown.tcl $(TOP_BUILD)/reports/cell_breakdown.txt \
	  $(foreach stage,$(TOP_CELL_STAGES),$(TOP_BUILD)/reports/cells/$(stage).txt)
	@cat $(TOP_BUILD)/reports/cell_breakdown.txt

top-cut: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/reports
	env LAYOUT_ODB=$< LAYOUT_REPORT=$(TOP_BUILD)/reports/spine_cut.txt \
	  SPINE_CUT_NETS=$$(awk '$$2 == "SPINE_CUT_NETS" { print $$4 }' $(TOP_CONFIG)) \
	  $(call layout_script,flow/whelk_l1d/spine_cut.tcl) > $(TOP_BUILD)/cut.log 2>&1
	@tail -3 $(TOP_BUILD)/reports/spine_cut.txt

top-congestion: $(TOP_PLACED) $(TOP_BUILD)/whelk_l1d_placed.def
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/pictures
	env LAYOUT_ODB=$< LAYOUT_MARKERS=$(TOP_BUILD)/reports/congestion.rpt \
	  $(call layout_script,flow/whelk_l1d/congestion.tcl) > $(TOP_BUILD)/reports/congestion.txt 2>&1
	env LAYOUT_LEF="$(TOP_LEF)" LAYOUT_DEF=$(TOP_BUILD)/whelk_l1d_placed.def \
	  LAYOUT_PICTURE=$(abspath $(TOP_BUILD)/pictures/congestion.png) \
	  $(TOP_VIEW) flow/whelk_l1d/congestion_picture.tcl > $(TOP_BUILD)/congestion_picture.log 2>&1
	@grep -A14 "Final congestion report" $(TOP_BUILD)/reports/congestion.txt

# Bump feed points for sign-off's drop analysis, from the grid of the layout
top-bumps: $(TOP_BUILD)/whelk_l1d_placed.def
	env LAYOUT_LEF="$(TOP_LEF)" LAYOUT_DEF=$< BUMP_CONFIG=signoff/whelk_l1d.common.toml \
	  $(TOP_VIEW) flow/whelk_l1d/bump_sources.tcl > $(TOP_BUILD)/bumps.log 2>&1
	@tail -1 $(TOP_BUILD)/bumps.log

# The bank's drop sources: where the top's M7 straps cross the bank's M6 pins
bank-feeds: $(TOP_RESULTS)/2_floorplan.odb
	env LAYOUT_ODB=$< BANK_CONFIG=signoff/whelk_bank.common.toml \
	  $(call layout_script,flow/whelk_l1d/bank_feeds.tcl) > $(TOP_BUILD)/bank_feeds.log 2>&1
	@tail -1 $(TOP_BUILD)/bank_feeds.log

# ---------------------------------------------------------------------------
# Sign-off of constraints and taps on the placed top
# ---------------------------------------------------------------------------
top-early: $(TOP_BUILD)/whelk_l1d_placed.def
	signoff run signoff/whelk_l1d.toml --early $< --out $(TOP_BUILD)/early -j $(THREADS) $(TOP_SIGNOFF_VARS)

# Timing, electrical rules, clocks and routing of the routed top
top-partial: $(TOP_FINAL_DEF)
	signoff run signoff/whelk_l1d.toml --only slack,electrical,clocks,routing --out $(TOP_BUILD)_so -j $(THREADS) \
	  $(TOP_SIGNOFF_VARS)

top-clean:
	rm -rf $(TOP_WORK) $(TOP_NETLIST) $(TOP_BUILD)/*.def
