# ---------------------------------------------------------------------------
# handoff.mk  Views of both levels for integration
# ---------------------------------------------------------------------------
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := func shift capture bist

.PHONY: handoff handoff-bank handoff-top

handoff: handoff-bank handoff-top

# $(call mode_sdcs,LEVEL,LIBERTY,ODB,SPEF): each sign-off mode's constraints, flat
mode_sdcs = for mode in $(HANDOFF_MODES); do \
    env LAYOUT_LIBERTY="$(2)" LAYOUT_ODB=$(3) LAYOUT_SPEF=$(4) MODE_SDC=sdc/$(1)/$$mode.sdc \
      MODE_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc $(call layout_script,scripts/write_mode_sdc.tcl) \
      > $(HANDOFF)/$(1)/sdc_$$mode.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/sdc_$$mode.log; exit 1; }; \
  done

# Bank: GDS, abstract, timing views, netlist, parasitics, constraints and chains
handoff-bank: $(BANK_FINAL_DEF) $(BUILD)/bank/whelk_bank.lef $(BANK_VIEWS) $(BANK_BUILD)/whelk_bank.chains
	@rm -rf $(HANDOFF)/whelk_bank && mkdir -p $(HANDOFF)/whelk_bank
	cp $(BANK_GDS) $(BANK_BUILD)/whelk_bank.lef $(BANK_VIEWS) $(BANK_BUILD)/whelk_bank.chains $(HANDOFF)/whelk_bank/
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF)/whelk_bank/whelk_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(HANDOFF)/whelk_bank/whelk_bank.spef
	@$(call mode_sdcs,whelk_bank,$(call bank_liberty,SS),$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/6_final.spef)
	cd $(HANDOFF)/whelk_bank && rm -f sdc_*.log && sha256sum * > MANIFEST
	@cat $(HANDOFF)/whelk_bank/MANIFEST

# Top: GDS, netlist, parasitics, constraints, chains and the TAP register map
handoff-top: $(TOP_FINAL_DEF) $(TOP_BUILD)/whelk_l1d.chains
	@rm -rf $(HANDOFF)/whelk_l1d && mkdir -p $(HANDOFF)/whelk_l1d
	cp $(TOP_BUILD)/whelk_l1d.gds $(TOP_BUILD)/whelk_l1d.chains $(HANDOFF)/whelk_l1d/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/whelk_l1d/whelk_l1d.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/whelk_l1d/whelk_l1d.spef
	@$(call mode_sdcs,whelk_l1d,$(call bank_liberty,SS) $(TOP_BANK_LIB),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	python3 scripts/tap_map.py rtl/top/whelk_tap.sv rtl/pkg/whelk_pkg.sv $(HANDOFF)/whelk_l1d/whelk_l1d_tap.csv
	cd $(HANDOFF)/whelk_l1d && rm -f sdc_*.log && sha256sum * > MANIFEST
	@cat $(HANDOFF)/whelk_l1d/MANIFEST

# The register map generator refuses a TAP whose BIST fields miss a bit
.PHONY: handoff-bad
handoff-bad:
	@mkdir -p $(HANDOFF)/bad
	sed 's/|bist_fail, done_sync/done_sync/' rtl/top/whelk_tap.sv > $(HANDOFF)/bad/whelk_tap.sv
	@if python3 scripts/tap_map.py $(HANDOFF)/bad/whelk_tap.sv rtl/pkg/whelk_pkg.sv $(HANDOFF)/bad/tap.csv; then \
	  echo "MISSED tap-map-short-capture"; exit 1; \
	else echo "CAUGHT tap-map-short-capture"; fi
