# ---------------------------------------------------------------------------
# bank.mk  Synthesis and layout of the bank partition
# ---------------------------------------------------------------------------
BUILD   ?= build
THREADS ?= 8

BANK_BUILD   := $(BUILD)/bank
BANK_CONFIG  := flow/whelk_bank/config.mk
BANK_WORK    := $(BANK_BUILD)/flow
BANK_RESULTS := $(abspath $(BANK_WORK))/results/asap7/whelk_bank/base
BANK_NETLIST := $(BANK_BUILD)/synth.v
BANK_SDC     := sdc/whelk_bank/layout.sdc

# Package first
BANK_RTL := rtl/pkg/whelk_pkg.sv $(sort $(wildcard rtl/bank/*.sv))

# Only for a trial size: the default stays in the RTL
MSHR_ENTRIES ?=

# Libraries and views that the reports read
BANK_VT      := L R SL
# The first release of each family, as the stock flow and sign-off read it:
# a later FF release of the RVT gates would otherwise give the FF view its
# delays.
BANK_FAMILIES := AO INVBUF OA SEQ SIMPLE
bank_liberty   = $(foreach vt,LVT RVT SLVT,$(foreach family,$(BANK_FAMILIES),$(firstword \
                   $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*))))) \
                 $(SYNTH_MACROS)
BANK_CORNER  ?= SS
BANK_LIBERTY  = $(call bank_liberty,$(BANK_CORNER))
BANK_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(BANK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: bank-synth bank-floorplan bank-place bank-legal bank-cts bank-grt bank-route bank-final bank-views bank-ocv-views bank-def \
        bank-final-def bank-lef bank-figures bank-timing bank-early bank-check-floorplan bank-partial bank-equiv \
        bank-clean

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
bank-synth: $(BANK_NETLIST)

$(BANK_NETLIST): $(BANK_RTL) $(wildcard sdc/whelk_bank/*.sdc) tools/synth.tcl
	@mkdir -p $(BANK_BUILD)/reports
	$(call synthesize,whelk_bank,$@,$(BANK_SDC),$(BANK_BUILD)/reports,$(BANK_RTL),$(if $(MSHR_ENTRIES),MSHR_ENTRIES=$(MSHR_ENTRIES)),,) \
	  > $(BANK_BUILD)/synth.log 2>&1 || { tail -20 $(BANK_BUILD)/synth.log; exit 1; }
	@awk '$$1 ~ /_ASAP7_75t_(L|R|SL)$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "cells %d, SLVT %d (%.1f%%)\n", cells, slvt, 100 * slvt / cells }' $@ | tee $(BANK_BUILD)/reports/synth_vt.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# A new netlist, constraint or layout script starts the flow afresh. The
# scripts that only read a finished layout don't, and a changed clock tree
# script starts it again at the tree, from the legal placement.
BANK_READERS := $(addprefix flow/whelk_bank/,abstract.tcl views.tcl picture.tcl report_timing.tcl eco.tcl eco_edit.tcl)
BANK_TREE    := $(addprefix flow/whelk_bank/,clock_tree.tcl cts_repair.tcl)
BANK_REDONE  := $(BANK_BUILD)/tree.done

$(BANK_RESULTS)/1_2_yosys.v: $(BANK_NETLIST) $(wildcard sdc/whelk_bank/*.sdc) \
                             $(filter-out $(BANK_READERS) $(BANK_TREE),$(wildcard flow/whelk_bank/*))
	$(call layout_start,$(BANK_WORK),whelk_bank,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_REDONE): $(BANK_TREE) $(BANK_RESULTS)/1_2_yosys.v
	rm -f $(addprefix $(BANK_RESULTS)/,4_* 5_* 6_*)
	touch $@

$(BANK_RESULTS)/%.odb: $(BANK_RESULTS)/1_2_yosys.v $(BANK_REDONE)
	$(call layout,$(BANK_CONFIG),$(BANK_WORK),whelk_bank,$(BANK_NETLIST),$*.odb) > $(BANK_BUILD)/$*.log 2>&1

bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb

# Global placement, then repair and legal placement
bank-place: $(BANK_RESULTS)/3_3_place_gp.odb
bank-legal: $(BANK_RESULTS)/3_place.odb
bank-cts:   $(BANK_RESULTS)/4_cts.odb

# Global route, detailed route with fill, then the final database and GDS.
# Each stage keeps its own database in the results folder.
bank-grt:   $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_RESULTS)/6_final.gds

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/1_2_yosys.v $(BANK_REDONE)
	$(call layout,$(BANK_CONFIG),$(BANK_WORK),whelk_bank,$(BANK_NETLIST),6_final.gds) > $(BANK_BUILD)/6_final.log 2>&1

BANK_PLACED ?= $(BANK_RESULTS)/3_place.odb

bank-def: $(BANK_BUILD)/whelk_bank_placed.def
$(BANK_BUILD)/whelk_bank_placed.def: $(BANK_PLACED)
	$(call write_def,$<,$@) > $(BANK_BUILD)/def.log 2>&1

# Macro views for power and drop. The kit's memory views carry the same
# placeholder energy and leakage whatever their size (about 3 mW a macro in
# the workload), so sign-off reads copies without them, and each macro draws
# the specification's estimate instead.
BANK_MACRO_POWER := $(foreach macro,fakeram_32x46 fakeram_256x128,$(BANK_BUILD)/macros/$(macro).lib)

$(BANK_BUILD)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk 'skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  /internal_power *\( *\) *\{/ { skip = 1; depth = gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  { sub(/cell_leakage_power *: *[0-9.]+/, "cell_leakage_power : 0"); print }' $< > $@

# Routed bank for sign-off and pictures; the final stage writes its DEF.
BANK_FINAL_DEF := $(BANK_BUILD)/whelk_bank_final.def

BANK_GDS       := $(BANK_BUILD)/whelk_bank.gds

bank-final-def: $(BANK_FINAL_DEF) $(BANK_MACRO_POWER)
$(BANK_FINAL_DEF): $(BANK_RESULTS)/6_final.gds
	cp $(BANK_RESULTS)/6_final.def $@
	cp $(BANK_RESULTS)/6_final.gds $(BANK_GDS)

# Globally routed bank, for the congestion picture
$(BANK_BUILD)/whelk_bank_grt.def: $(BANK_RESULTS)/5_1_grt.odb
	$(call write_def,$<,$@) > $(BANK_BUILD)/def_grt.log 2>&1

# Abstract of the routed bank for the top
BANK_ABSTRACT ?= $(BANK_RESULTS)/6_final.odb

bank-lef: $(BANK_BUILD)/whelk_bank.lef
$(BANK_BUILD)/whelk_bank.lef: $(BANK_ABSTRACT)
	env LAYOUT_ODB=$< ABSTRACT_LEF=$@ $(call layout_script,flow/whelk_bank/abstract.tcl) > $(BANK_BUILD)/lef.log 2>&1

# Timing views for the top, one corner a session, from the routed bank and
# its extracted parasitics
BANK_VIEWED ?= $(BANK_RESULTS)/6_final.odb
BANK_SPEF   ?= $(if $(filter 6_final.odb,$(notdir $(BANK_VIEWED))),$(BANK_RESULTS)/6_final.spef)
BANK_VIEWS  := $(foreach corner,SS TT FF,$(BANK_BUILD)/whelk_bank_$(corner).lib)

# $(call bank_view,CORNER,OCV,LOG)
bank_view = env LAYOUT_LIBERTY="$(call bank_liberty,$(1))" LAYOUT_ODB=$< LAYOUT_SPEF=$(BANK_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEW_CORNER=$(1) VIEW_OCV=$(2) VIEW_LIBERTY=$@ $(call layout_script,flow/whelk_bank/views.tcl) > $(3) 2>&1

bank-views: $(BANK_VIEWS)
$(BANK_VIEWS): $(BANK_BUILD)/whelk_bank_%.lib: $(BANK_VIEWED)
	$(call bank_view,$*,0,$(BANK_BUILD)/views_$*.log)

# The same with the bank's derates in the setup and hold arcs, for the
# hand-off and for the top's timing into the banks (top-bank-inputs). The
# top's layout and sign-off read the plain views.
BANK_OCV_VIEWS := $(foreach corner,SS TT FF,$(BANK_BUILD)/whelk_bank_$(corner)_ocv.lib)

bank-ocv-views: $(BANK_OCV_VIEWS)
$(BANK_OCV_VIEWS): $(BANK_BUILD)/whelk_bank_%_ocv.lib: $(BANK_VIEWED) flow/whelk_bank/views.tcl sdc/whelk_bank/derate.sdc
	$(call bank_view,$*,1,$(BANK_BUILD)/views_$*_ocv.log)

# Pictures for the documents: placement, routing and the global router's
# congestion. Each is drawn at 900 pixels and cut to 64 colours, which keeps
# it under 300 KB.
BANK_FIGURES   := doc/figures
BANK_TOP_LAYER := M6
bank_picture    = env LAYOUT_LEF="$(BANK_LEF)" LAYOUT_DEF=$(1) LAYOUT_VIEW=$(2) LAYOUT_PICTURE=$(abspath $(BANK_BUILD))/pictures/$(3) \
                    MAX_ROUTING_LAYER=$(BANK_TOP_LAYER) $(call view_script,flow/whelk_bank/picture.tcl) > $(BANK_BUILD)/picture_$(2).log 2>&1 && \
                  convert $(BANK_BUILD)/pictures/$(3) -colors 64 PNG8:$(BANK_FIGURES)/$(3)

bank-figures: $(BANK_BUILD)/whelk_bank_placed.def $(BANK_BUILD)/whelk_bank_grt.def $(BANK_FINAL_DEF)
	@mkdir -p $(BANK_FIGURES) $(BANK_BUILD)/pictures
	$(call bank_picture,$(BANK_BUILD)/whelk_bank_placed.def,placement,whelk_bank_placed.png)
	$(call bank_picture,$(BANK_FINAL_DEF),routing,whelk_bank_routed.png)
	$(call bank_picture,$(BANK_BUILD)/whelk_bank_grt.def,congestion,whelk_bank_congestion.png)

# Worst paths at one corner; a layout with its clock tree is timed with it
BANK_REPORT = $(BANK_BUILD)/reports/$(basename $(notdir $(BANK_PLACED)))_$(BANK_CORNER)_paths.txt

bank-timing: $(BANK_PLACED)
	@mkdir -p $(BANK_BUILD)/reports
	env LAYOUT_LIBERTY="$(BANK_LIBERTY)" LAYOUT_ODB=$< LAYOUT_SDC=$(BANK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_TREE=$(if $(filter 4_% 5_% 6_%,$(notdir $<)),1,0) LAYOUT_REPORT=$(BANK_REPORT) \
	  $(call layout_script,flow/whelk_bank/report_timing.tcl) > $(BANK_BUILD)/timing.log 2>&1
	@head -4 $(BANK_REPORT)

# ---------------------------------------------------------------------------
# Sign-off of constraints and taps on the placed bank
# ---------------------------------------------------------------------------
bank-early: $(BANK_BUILD)/whelk_bank_placed.def $(BANK_MACRO_POWER)
	signoff run signoff/whelk_bank.toml -D bank=$(BANK_BUILD) --early $< --out $(BANK_BUILD)/early

# Timing, electrical rules, clocks and routing of the routed bank
bank-partial: $(BANK_FINAL_DEF) $(BANK_MACRO_POWER)
	signoff run signoff/whelk_bank.toml -D bank=$(BANK_BUILD) --only slack,electrical,clocks,routing --out $(BANK_BUILD)/so_partial

# ---------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ---------------------------------------------------------------------------
# The scan outputs exist only in the netlist and scan_en is held low, so the
# comparison is in functional mode. BANK_PROVED picks another netlist.
BANK_PROVED ?= $(BANK_RESULTS)/6_final.v
BANK_EQUIV  ?= $(BANK_BUILD)_equiv

bank-equiv: $(BANK_RESULTS)/6_final.gds
	$(call prove_equal,whelk_bank,$(BANK_RTL),$(BANK_PROVED),$(BANK_EQUIV),$(BANK_LIBERTY),clk,scan_en=0,scan_out)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
# The routed bank by default; BANK_CHECKED=$(BANK_BUILD)/whelk_bank_placed.def
# holds the placement to them.
BANK_CHECKED ?= $(BANK_FINAL_DEF)

bank-check-floorplan: $(BANK_CHECKED)
	set -o pipefail; env CHECK_DEF=$< CHECK_LEF="$(BANK_LEF)" CHECK_CONFIG=$(BANK_CONFIG) \
	  $(VIEW_EXE) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BANK_BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL|NOTE|CHECK)'
	@grep -q '^CHECK PASSED' $(BANK_BUILD)/check_floorplan.log

bank-clean:
	rm -rf $(BANK_WORK) $(BANK_NETLIST) $(BANK_BUILD)/*.def $(BANK_BUILD)/*.lef $(BANK_BUILD)/*.lib $(BANK_BUILD)/*.gds
