# ---------------------------------------------------------------------------
# eco_top.mk  The top of functional ECO 1 on release 1.1
# ---------------------------------------------------------------------------
# The top keeps its routed database of release 1.1. Only its GDS is merged
# again, from the same DEF, with the GDS of the bank's ECO.
ECO_TOP_BUILD   := $(ECO_BUILD)/top
ECO_TOP_WORK    := $(ECO_TOP_BUILD)/flow
ECO_TOP_RESULTS := $(abspath $(ECO_TOP_WORK))/results/asap7/whelk_l1d/base
ECO_TOP_GDS     := $(ECO_TOP_BUILD)/whelk_l1d.gds

# The bank's ECO; another build's folder may stand in
ECO_BANK_BUILD ?= $(ECO_BUILD)/bank
ECO_BANK_GDS   ?= $(ECO_BANK_BUILD)/whelk_bank.gds

.PHONY: eco-top-gds eco-top-final-def

eco-top-gds: $(ECO_TOP_GDS)
eco-top-final-def: $(ECO_TOP_BUILD)/whelk_l1d_final.def

# The top's DEF and netlist as release 1.1 left them, beside the new GDS
$(ECO_TOP_BUILD)/whelk_l1d_final.def: $(ECO_TOP_GDS)
	cp $(TOP_FINAL_DEF) $@
	cp $(TOP_BUILD)/whelk_l1d_final.v $(ECO_TOP_BUILD)/whelk_l1d_final.v

$(ECO_TOP_GDS): $(TOP_FINAL_DEF) $(ECO_BANK_GDS) mk/eco_top.mk
	rm -rf $(ECO_TOP_WORK) && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/whelk_l1d/base
	cp $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(abspath $(ECO_TOP_WORK)) TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
	  TOP_BANK_LIB="$(abspath $(TOP_LAYOUT_BANK_LIB))" TOP_BANK_FAST_LIB="$(abspath $(TOP_LAYOUT_BANK_FAST_LIB))" \
	  TOP_BANK_GDS=$(abspath $(ECO_BANK_GDS)) do-gds > $(ECO_TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/gds.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $@
