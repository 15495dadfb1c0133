# ---------------------------------------------------------------------------
# handoff_eco.mk  Views of release 1.3 for integration
# ---------------------------------------------------------------------------
# The bank's views come from its ECO, the top's from its layout of the
# patched RTL, with timing views written with the ECO's bank views and chain
# definitions through the ECO's bank chains.
.PHONY: handoff eco-handoff-bank eco-handoff-top eco-top-views

handoff: eco-handoff-bank eco-handoff-top
	@$(MAKE) --no-print-directory handoff-read

ECO_BANK_VIEW_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_BANK_BUILD)/whelk_bank_$(corner).lib \
                         $(ECO_BANK_BUILD)/whelk_bank_$(corner)_ocv.lib)

eco-handoff-bank: $(ECO_BANK_BUILD)/whelk_bank_final.def $(ECO_BANK_BUILD)/whelk_bank.lef $(ECO_BANK_VIEW_FILES) \
  $(ECO_BANK_BUILD)/whelk_bank.chains
	@rm -rf $(HANDOFF)/whelk_bank && mkdir -p $(HANDOFF)/whelk_bank
	cp $(ECO_BANK_BUILD)/whelk_bank.gds $(ECO_BANK_BUILD)/whelk_bank.lef $(ECO_BANK_VIEW_FILES) \
	  $(ECO_BANK_BUILD)/whelk_bank.chains $(HANDOFF)/whelk_bank/
	$(call routed_views,whelk_bank,$(ECO_BANK_RESULTS_DIR),$(ECO_BANK_BUILD)/whelk_bank_final.def)
	@$(call mode_sdcs,whelk_bank,$(call bank_liberty,SS),$(ECO_BANK_RESULTS_DIR)/6_final.odb,$(ECO_BANK_RESULTS_DIR)/6_final.spef)
	$(call manifest,whelk_bank)
	@cat $(HANDOFF)/whelk_bank/MANIFEST

# The top's timing views, one corner a session, with the ECO's bank views
ECO_TOP_VIEWS     := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_BUILD)/whelk_l1d_$(corner).lib)
ECO_TOP_OCV_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_BUILD)/whelk_l1d_$(corner)_ocv.lib)

eco-top-views: $(ECO_TOP_VIEWS) $(ECO_TOP_OCV_VIEWS)
$(ECO_TOP_VIEWS) $(ECO_TOP_OCV_VIEWS): BANK_BUILD := $(ECO_BANK_BUILD)
$(ECO_TOP_VIEWS): $(ECO_TOP_BUILD)/whelk_l1d_%.lib: $(TOP_RESULTS)/6_final.odb $(ECO_BANK_BUILD)/whelk_bank_%.lib \
  flow/whelk_l1d/views.tcl sdc/whelk_l1d/views.sdc
	@mkdir -p $(@D)
	$(call top_view,$*,0,$@,$(ECO_TOP_BUILD)/views_$*.log)
$(ECO_TOP_OCV_VIEWS): $(ECO_TOP_BUILD)/whelk_l1d_%_ocv.lib: $(TOP_RESULTS)/6_final.odb $(ECO_BANK_BUILD)/whelk_bank_%.lib \
  flow/whelk_l1d/views.tcl sdc/whelk_l1d/views.sdc sdc/whelk_l1d/boundary.sdc
	@mkdir -p $(@D)
	$(call top_view,$*,1,$@,$(ECO_TOP_BUILD)/views_$*_ocv.log)

eco-handoff-top: $(TOP_FINAL_DEF) $(TOP_ABSTRACT) $(ECO_TOP_VIEWS) $(ECO_TOP_OCV_VIEWS) \
  $(ECO_TOP_BUILD)/whelk_l1d.chains $(ECO_BANK_BUILD)/whelk_bank.chains
	@rm -rf $(HANDOFF)/whelk_l1d && mkdir -p $(HANDOFF)/whelk_l1d
	cp $(TOP_GDS) $(TOP_ABSTRACT) $(ECO_TOP_VIEWS) $(ECO_TOP_OCV_VIEWS) $(HANDOFF)/whelk_l1d/
	$(call routed_views,whelk_l1d,$(TOP_RESULTS),$(TOP_FINAL_DEF))
	@$(call mode_sdcs,whelk_l1d,$(call bank_liberty,SS) $(abspath $(ECO_BANK_BUILD))/whelk_bank_SS.lib,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	python3 scripts/chain_defs.py $(ECO_TOP_BUILD)/whelk_l1d.chains $(ECO_BANK_BUILD)/whelk_bank.chains --output $(TOP_CHAIN_DEFS)
	python3 scripts/tap_map.py $(ECO_SRC)/rtl/top/whelk_tap.sv $(ECO_SRC)/rtl/pkg/whelk_pkg.sv $(HANDOFF)/whelk_l1d/whelk_l1d_tap.csv \
	  --top $(ECO_SRC)/rtl/top/whelk_l1d.sv --bank-netlist $(ECO_BANK_FINAL_NETLIST) --bist-control $(ECO_SRC)/rtl/top/whelk_bist_ctrl.sv \
	  --document $(HANDOFF)/whelk_l1d/whelk_l1d_tap.rst
	$(call manifest,whelk_l1d)
	@cat $(HANDOFF)/whelk_l1d/MANIFEST
