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

# Packages and wrappers first. The bank is a black box: its own module gives
# the ports, and its slow view the timing once it exists.
TOP_RTL := rtl/pkg/whelk_pkg.sv $(wildcard rtl/lib/*.sv) rtl/bank/whelk_bank.sv $(wildcard rtl/top/*.sv)

# Bank abstract and slow-corner timing view
TOP_BANK_LEF ?= $(BUILD)/bank/whelk_bank.lef
TOP_BANK_LIB ?= $(wildcard $(BUILD)/bank/whelk_bank_SS.lib)

# The viewer draws and reads layouts without a display; its GUI session
# writes no image there.
TOP_VIEW = env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -threads $(THREADS) -exit

# Sign-off reads the same bank abstract as the layout
TOP_SIGNOFF_VARS ?= -D bank_lef=$(TOP_BANK_LEF)

# Libraries and views that the reports read
TOP_VT      := L R SL
TOP_LIBERTY  = $(SYNTH_LIBERTY) $(TOP_BANK_LIB)
TOP_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(TOP_BANK_LEF)

.PHONY: top-synth top-floorplan top-place top-def top-picture top-timing top-cut top-congestion \
        top-bumps top-early top-clean

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(wildcard sdc/whelk_l1d/*.sdc) tools/synth.tcl $(TOP_BANK_LIB)
	@mkdir -p $(TOP_BUILD)/reports
	$(call synthesize,whelk_l1d,$@,$(TOP_SDC),$(TOP_BUILD)/reports,$(TOP_RTL),,whelk_bank,$(TOP_BANK_LIB)) \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@awk '$$1 ~ /_ASAP7_75t_(L|R|SL)$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "cells %d, SLVT %d (%.1f%%)\n", cells, slvt, 100 * slvt / cells }' $@ | tee $(TOP_BUILD)/reports/synth_vt.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# Each call hands the netlist to the flow afresh and runs it up to the
# results named. The bank's views reach the flow's settings from here.
TOP_FLOW = $(call layout_start,$(TOP_WORK),whelk_l1d,$(TOP_NETLIST),$(TOP_SDC)) && \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) TOP_BANK_LIB="$(abspath $(TOP_BANK_LIB))" \
  $(call layout,$(TOP_CONFIG),$(TOP_WORK),whelk_l1d,$(abspath $(TOP_NETLIST)),$(1))

top-floorplan: $(TOP_NETLIST)
	$(call TOP_FLOW,2_floorplan.odb) > $(TOP_BUILD)/floorplan.log 2>&1

# Through placement (global, repair of slew and load, legalization) for now
top-place: $(TOP_NETLIST)
	$(call TOP_FLOW,3_place.odb) > $(TOP_BUILD)/place.log 2>&1

TOP_PLACED ?= $(TOP_RESULTS)/3_place.odb

top-def: $(TOP_BUILD)/whelk_l1d_placed.def
$(TOP_BUILD)/whelk_l1d_placed.def: $(TOP_PLACED)
	$(call write_def,$<,$@) > $(TOP_BUILD)/def.log 2>&1

# ---------------------------------------------------------------------------
# Reports of the placed top
# ---------------------------------------------------------------------------
top-picture: $(TOP_BUILD)/whelk_l1d_placed.def
	@mkdir -p $(TOP_BUILD)/pictures
	env LAYOUT_LEF="$(TOP_LEF)" LAYOUT_DEF=$< LAYOUT_PICTURE=$(abspath $(TOP_BUILD)/pictures/placed.png) \
	  $(TOP_VIEW) flow/whelk_l1d/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Worst paths at the slow corner, in the layout constraints and in each mode
TOP_MODES := layout func shift capture bist

top-timing: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/reports
	@set -e; for mode in $(TOP_MODES); do \
	  env LAYOUT_LIBERTY="$(TOP_LIBERTY)" LAYOUT_ODB=$< LAYOUT_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	    LAYOUT_REPORTS=$(TOP_BUILD)/reports \
	    $(call layout_script,flow/whelk_l1d/report_timing.tcl) > $(TOP_BUILD)/timing_$$mode.log 2>&1; \
	done
	@grep -h "^wns\|^tns" $(TOP_BUILD)/reports/placed_paths_*.txt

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
	env LAYOUT_LEF="$(TOP_LEF)" LAYOUT_DEF=$< BUMP_CONFIG=signoff/whelk_l1d.toml \
	  $(TOP_VIEW) flow/whelk_l1d/bump_sources.tcl > $(TOP_BUILD)/bumps.log 2>&1
	@tail -1 $(TOP_BUILD)/bumps.log

# ---------------------------------------------------------------------------
# Sign-off of constraints and taps on the placed top
# ---------------------------------------------------------------------------
top-early: $(TOP_BUILD)/whelk_l1d_placed.def
	signoff run signoff/whelk_l1d.toml --early $< --out $(TOP_BUILD)/early -j $(THREADS) $(TOP_SIGNOFF_VARS)

top-clean:
	rm -rf $(TOP_WORK) $(TOP_NETLIST) $(TOP_BUILD)/*.def
