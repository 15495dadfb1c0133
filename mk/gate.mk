# ---------------------------------------------------------------------------
# gate.mk  Routed layout gate of the landing checks
# ---------------------------------------------------------------------------
# Each level's routed database is held to its macros, supplies, wires and
# router report, then timed in every mode at SS (setup) and FF (hold), one
# corner a session. Negative slack passes only where signoff/pending lists
# the level's slack row.
GATE_BUILD := $(BUILD)/gate
GATE_MODES := func shift capture bist

.PHONY: bank-gate top-gate gate-bad top-equiv

# $(call layout_gate,LEVEL,ODB,DRC REPORT,SPEF,LIBERTY SS,LIBERTY FF)
layout_gate = mkdir -p $(GATE_BUILD)/$(1) && \
  env CHECK_STEP=structure CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_DRC_REPORT=$(3) \
    $(call layout_script,scripts/check_layout.tcl) > $(GATE_BUILD)/$(1)/structure.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|OPEN|CHECK)' $(GATE_BUILD)/$(1)/structure.log; \
  for mode in $(GATE_MODES); do \
    for corner in SS FF; do \
      if [ $$corner = SS ]; then libs="$(5)"; else libs="$(6)"; fi; \
      env CHECK_STEP=timing CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SPEF=$(4) CHECK_CORNER=$$corner \
        CHECK_LIBERTY="$$libs" CHECK_SDC=sdc/$(1)/$$mode.sdc CHECK_PENDING=signoff/pending \
        $(call layout_script,scripts/check_layout.tcl) > $(GATE_BUILD)/$(1)/$$mode.$$corner.log 2>&1 || status=1; \
      echo "$$mode $$corner"; grep -E '^(PASS|FAIL|OPEN|NOTE|CHECK)' $(GATE_BUILD)/$(1)/$$mode.$$corner.log | sed 's/^/  /'; \
      unmatched=$$(grep -c 'not found' $(GATE_BUILD)/$(1)/$$mode.$$corner.log); \
      if [ "$$unmatched" != 0 ]; then echo "  FAIL  constraints    $$unmatched objects named in the constraints not found"; status=1; \
      else echo "  PASS  constraints    every object named in the constraints found"; fi; \
    done; \
  done; \
  exit $$status

# The top reads the bank through its timing view of each corner, the one
# with the bank's derates in its setup and hold arcs, as the layout and the
# sign-off do
gate_top_liberty = $(call bank_liberty,$(1)) $(abspath $(BUILD)/bank/whelk_bank_$(1)_ocv.lib)

top-gate: $(TOP_RESULTS)/6_final.gds
	@$(call layout_gate,whelk_l1d,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/reports/asap7/whelk_l1d/base/5_route_drc.rpt,$(TOP_RESULTS)/6_final.spef,$(call gate_top_liberty,SS),$(call gate_top_liberty,FF))

bank-gate: $(BANK_RESULTS)/6_final.gds
	@$(call layout_gate,whelk_bank,$(BANK_RESULTS)/6_final.odb,$(BANK_WORK)/reports/asap7/whelk_bank/base/5_route_drc.rpt,$(BANK_RESULTS)/6_final.spef,$(call bank_liberty,SS),$(call bank_liberty,FF))

# ---------------------------------------------------------------------------
# The gate on bad inputs
# ---------------------------------------------------------------------------
# Each case must fail: an object the constraints name that doesn't exist, a
# period the bank misses, no clock, and a database without wires.
GATE_BAD := $(GATE_BUILD)/bad

gate-bad: $(BANK_RESULTS)/6_final.gds
	@mkdir -p $(GATE_BAD); status=0; \
	for case in unmatched tight noclock; do \
	  env CHECK_STEP=timing CHECK_LEVEL=whelk_bank CHECK_ODB=$(BANK_RESULTS)/6_final.odb CHECK_SPEF=$(BANK_RESULTS)/6_final.spef \
	    CHECK_CORNER=SS CHECK_LIBERTY="$(call bank_liberty,SS)" CHECK_SDC=tests/cases/gate/$$case.sdc \
	    CHECK_PENDING=signoff/pending $(call layout_script,scripts/check_layout.tcl) > $(GATE_BAD)/$$case.log 2>&1; \
	  failed=$$?; grep -q 'not found' $(GATE_BAD)/$$case.log && failed=1; \
	  if [ $$failed = 0 ]; then echo "MISSED $$case"; status=1; else echo "CAUGHT $$case"; fi; \
	  grep -E '^FAIL' $(GATE_BAD)/$$case.log | sed 's/^/  /'; \
	done; \
	env CHECK_STEP=structure CHECK_LEVEL=whelk_bank CHECK_ODB=$(BANK_RESULTS)/4_cts.odb \
	  CHECK_DRC_REPORT=$(BANK_WORK)/reports/asap7/whelk_bank/base/5_route_drc.rpt \
	  $(call layout_script,scripts/check_layout.tcl) > $(GATE_BAD)/unrouted.log 2>&1 \
	  && { echo "MISSED unrouted"; status=1; } || echo "CAUGHT unrouted"; \
	grep -E '^FAIL' $(GATE_BAD)/unrouted.log | sed 's/^/  /'; \
	exit $$status

# ---------------------------------------------------------------------------
# Equivalence of the routed top with its RTL
# ---------------------------------------------------------------------------
# The bank is a box of its timing view at both sides. The scan outputs exist
# only in the netlist and scan_en is held low, so the comparison is in
# functional mode. Three clocks leave glitches and crossings to the crossing
# check of the sign-off. The comparison starts from the three resets
# asserted, since a routed top was seen whose unreset registers could power
# up in a state that no RTL state matches.
TOP_PROVED ?= $(TOP_RESULTS)/6_final.v
TOP_EQUIV  ?= $(TOP_BUILD)_equiv
TOP_EQUIV_RTL = $(filter-out %/rtl/bank/whelk_bank.sv,$(TOP_RTL))

top-equiv: $(TOP_RESULTS)/6_final.gds
	$(call prove_equal,whelk_l1d,$(TOP_EQUIV_RTL),$(TOP_PROVED),$(TOP_EQUIV),$(call bank_liberty,SS) $(abspath $(TOP_BANK_DIR)/whelk_bank_SS_ocv.lib),clk hclk tck,scan_en=0,scan_out,control_rule=off,rst_n=0 hresetn=0 trst_n=0)

# ---------------------------------------------------------------------------
# Scan chain views and the chain rules
# ---------------------------------------------------------------------------
# The chain definitions for hand-off are traced from each level's routed
# database; the top's run through the bank's.
.PHONY: bank-chain-view top-chain-view bank-check-scan top-check-scan

bank-chain-view: $(BANK_BUILD)/whelk_bank.chains
$(BANK_BUILD)/whelk_bank.chains: $(BANK_RESULTS)/6_final.gds scripts/scan_chains.tcl
	env LAYOUT_ODB=$(BANK_RESULTS)/6_final.odb SCAN_CHAINS_VIEW=$@ \
	  $(call layout_script,scripts/scan_chains.tcl) > $(BANK_BUILD)/chains.log 2>&1 || { tail -5 $(BANK_BUILD)/chains.log; exit 1; }
	@tail -1 $(BANK_BUILD)/chains.log

top-chain-view: $(TOP_BUILD)/whelk_l1d.chains
$(TOP_BUILD)/whelk_l1d.chains: $(TOP_RESULTS)/6_final.gds $(BANK_BUILD)/whelk_bank.chains scripts/scan_chains.tcl
	env LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb SCAN_CHAINS_VIEW=$@ SCAN_BLOCK_VIEWS=$(BANK_BUILD)/whelk_bank.chains \
	  $(call layout_script,scripts/scan_chains.tcl) > $(TOP_BUILD)/chains.log 2>&1 || { tail -5 $(TOP_BUILD)/chains.log; exit 1; }
	@tail -1 $(TOP_BUILD)/chains.log

bank-check-scan: $(BANK_FINAL_DEF) $(BANK_BUILD)/whelk_bank.chains
	python3 scripts/check_scan.py $(BANK_FINAL_DEF) --count 8 --chains $(BANK_BUILD)/whelk_bank.chains

top-check-scan: $(TOP_FINAL_DEF) $(BANK_FINAL_DEF) $(TOP_BUILD)/whelk_l1d.chains
	python3 scripts/check_scan.py $(TOP_FINAL_DEF) --count 64 --block whelk_bank=$(BANK_FINAL_DEF) \
	  --chains $(TOP_BUILD)/whelk_l1d.chains
