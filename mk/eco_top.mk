# ---------------------------------------------------------------------------
# eco_top.mk  Checks of the top with the bank's ECO
# ---------------------------------------------------------------------------
# The top is laid out afresh from the patched RTL with the ECO's bank views
# (top.mk). The GDS merge below kept release 1.1's routed top with the ECO's
# bank GDS, for release 1.2; no target of the build or CI calls it now.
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

# ---------------------------------------------------------------------------
# The project's checks with the bank's ECO
# ---------------------------------------------------------------------------
# The release 1.1 recipes, pointed at the ECO's bank and at folders of their
# own. None of them remakes a layout.
ECO_BANK_FINAL_NETLIST := $(ECO_BANK_BUILD)/6_final.v
ECO_BANK_RESULTS_DIR    = $(abspath $(ECO_BANK_BUILD))/flow/results/asap7/whelk_bank/base

.PHONY: eco-top-gate eco-top-chain-view eco-top-check-scan eco-top-scan-bad eco-netlist-sims eco-timing-checks eco-timing-checks-bank

# The top reads the ECO's bank through its timing views with derates
eco_top_liberty = $(call bank_liberty,$(1)) $(abspath $(ECO_BANK_BUILD))/whelk_bank_$(1)_ocv.lib

eco-top-gate: GATE_BUILD := $(ECO_BUILD)/gate
eco-top-gate:
	@$(call layout_gate,whelk_l1d,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/reports/asap7/whelk_l1d/base/5_route_drc.rpt,$(TOP_RESULTS)/6_final.spef,$(call eco_top_liberty,SS),$(call eco_top_liberty,FF))

# The top's chains through the ECO's bank chains
eco-top-chain-view: $(ECO_TOP_BUILD)/whelk_l1d.chains
$(ECO_TOP_BUILD)/whelk_l1d.chains: $(TOP_RESULTS)/6_final.odb $(ECO_BANK_BUILD)/whelk_bank.chains scripts/scan_chains.tcl
	@mkdir -p $(@D)
	env LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb SCAN_CHAINS_VIEW=$@ SCAN_BLOCK_VIEWS=$(ECO_BANK_BUILD)/whelk_bank.chains \
	  $(call layout_script,scripts/scan_chains.tcl) > $(ECO_TOP_BUILD)/chains.log 2>&1 || { tail -5 $(ECO_TOP_BUILD)/chains.log; exit 1; }
	@tail -1 $(ECO_TOP_BUILD)/chains.log

eco-top-check-scan: $(ECO_TOP_BUILD)/whelk_l1d.chains
	python3 scripts/check_scan.py $(TOP_FINAL_DEF) --count 64 --block whelk_bank=$(ECO_BANK_BUILD)/whelk_bank_final.def \
	  --chains $(ECO_TOP_BUILD)/whelk_l1d.chains

# The chain check on a copy of the top whose scan enable reaches its NOR2
# qualifier uninverted (scripts/scan_enable_bad.py), which must fail the
# scan-enable rule
eco-top-scan-bad: CHECK_BAD = $(ECO_TOP_BUILD)/bad
eco-top-scan-bad: $(ECO_TOP_BUILD)/whelk_l1d.chains
	@rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)
	@status=0; \
	$(call bad_case,scan_enable_parity,( python3 scripts/scan_enable_bad.py $(TOP_FINAL_DEF) $(CHECK_BAD)/scan_enable.def \
	  && python3 scripts/check_scan.py $(CHECK_BAD)/scan_enable.def --count 64 \
	  --block whelk_bank=$(ECO_BANK_BUILD)/whelk_bank_final.def --chains $(ECO_TOP_BUILD)/whelk_l1d.chains ),^FAIL scan_enable) \
	exit $$status

# Scan shift, scan capture and TAP-driven BIST on the routed netlists
eco-netlist-sims: $(ECO_TOP_BUILD)/whelk_l1d.chains
	$(MAKE) --no-print-directory netlist-sims NETSIM_BUILD=$(ECO_BUILD)/netsim BANK_FINAL_NETLIST=$(ECO_BANK_FINAL_NETLIST) \
	  BANK_CHAIN_VIEW=$(ECO_BANK_BUILD)/whelk_bank.chains TOP_CHAIN_VIEW=$(ECO_TOP_BUILD)/whelk_l1d.chains

# Flat timing, clock tree, clock slew and area with the ECO's bank
eco_timing_vars = TIMING_BUILD=$(ECO_BUILD)/checks_timing TIMING_BANK_NETLIST=$(ECO_BANK_RESULTS_DIR)/6_final.v \
  TIMING_BANK_SPEF=$(ECO_BANK_RESULTS_DIR)/6_final.spef TIMING_BANK_ODB=$(ECO_BANK_RESULTS_DIR)/6_final.odb

eco-timing-checks-bank:
	$(MAKE) --no-print-directory timing-checks-bank $(eco_timing_vars)

eco-timing-checks:
	$(MAKE) --no-print-directory timing-checks $(eco_timing_vars)

# ---------------------------------------------------------------------------
# Start of the ECO and the top's early sign-off
# ---------------------------------------------------------------------------
# The bank's databases that make has just rebuilt must be those of release
# 1.1, where the ECO starts. The top's lines serve release 1.2 alone.
.PHONY: eco-start-check eco-top-early

eco-start-check:
	grep ' build/bank/' eco/release_1_1.md5 | md5sum -c

# The placed top, with the views of the ECO's bank
eco-top-early: $(TOP_BUILD)/whelk_l1d_placed.def
	signoff run signoff/whelk_l1d_eco.toml --early $< --out $(ECO_TOP_BUILD)/early -j $(THREADS)
