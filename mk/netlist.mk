# ---------------------------------------------------------------------------
# netlist.mk  Scan, BIST and macro checks on the final netlists
# ---------------------------------------------------------------------------
NETSIM_BUILD := $(BUILD)/netsim
NETSIM_TESTS := tests/cases/netlist

# Netlists under test. The top's make include is read after this one.
BANK_FINAL_NETLIST ?= $(BANK_RESULTS)/6_final.v
TOP_FINAL_NETLIST  ?= $(call layout_results,$(BUILD)/top/flow,whelk_l1d)/6_final.v
BANK_CHAIN_VIEW    ?= $(BANK_BUILD)/whelk_bank.chains
TOP_CHAIN_VIEW     ?= $(TOP_BUILD)/whelk_l1d.chains

# BIST runs on the routed top once it exists, else on the synthesized one
BIST_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_FINAL_NETLIST)) $(TOP_NETLIST))

MACRO_MODELS := model/fakeram_32x46.sv model/fakeram_256x128.sv

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit models only the regular threshold cells. The low and super-low
# threshold cells behave alike, so run-time copies are made under their names,
# without the primitives that the regular files already define.
NETSIM_KIT_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
NETSIM_VT_CELLS  := $(foreach vt,L SL,$(patsubst asap7sc7p5t_%,$(NETSIM_BUILD)/cells/asap7sc7p5t_%,\
                      $(subst _RVT_,_$(vt)VT_,$(notdir $(NETSIM_KIT_CELLS)))))
NETSIM_CELLS     := $(NETSIM_KIT_CELLS) $(NETSIM_VT_CELLS)

$(NETSIM_BUILD)/cells/%.v: $(NETSIM_KIT_CELLS)
	@mkdir -p $(@D)
	@vt=$$(echo $* | sed -E 's/.*_(S?L)VT_.*/\1/'); \
	kit=$(PLATFORM_DIR)/verilog/stdcell/$$(echo $*.v | sed -E 's/_S?LVT_/_RVT_/'); \
	test -f $$kit || { echo "cell models $$kit missing"; exit 1; }; \
	sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$kit > $@

netsim-cells: $(NETSIM_VT_CELLS)
	@test -n "$(NETSIM_KIT_CELLS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }

# $(call netsim_list,FILE,SOURCES): a file list, one source a line
netsim_list = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1)

# $(call netsim_result,LOG,PASS WORD): the run's status, then the bench's own
# verdict line; a run without it (crash, time-out) fails
netsim_result = status=$$?; grep -E '^(chain|macro|C3|BIST|SCAN|  (chain|shift))' $(1) | head -200; \
  if [ $$status = 124 ]; then echo "FAIL: time-out after $(NETSIM_LIMIT) s ($(1))"; exit 1; fi; \
  if [ $$status != 0 ]; then echo "FAIL: simulation ended with status $$status ($(1))"; tail -5 $(1); exit 1; fi; \
  if grep -qE '[A-Z0-9]+ FAIL:' $(1) || ! grep -q '^$(2)' $(1); then echo "FAIL: no '$(2)' verdict ($(1))"; exit 1; fi

# $(call chains_agree,TRACED,VIEW): lengths and polarity against the chain
# view that the scan stitching writes, where it exists
chains_agree = if [ -f $(2) ]; then \
  awk 'FNR == NR && $$1 ~ /^[0-9]+$$/ { traced[$$1] = $$3; inverts[$$1] = $$4 % 2; next } \
       $$1 == "chain" && $$2 ~ /^[0-9]+$$/ { seen++; \
         if (!($$2 in traced) || traced[$$2] != $$5 || inverts[$$2] != ($$6 == "yes")) { \
           printf "FAIL: chain %d is %d long, inverted %s in the view, traced %d long with %d inversions\n", \
             $$2, $$5, $$6, traced[$$2], inverts[$$2]; bad++ } } \
       END { if (bad || seen != length(traced)) { print "FAIL: chain view $(2) disagrees"; exit 1 } \
             print "chain view $(2) agrees on " seen " chains" }' $(1) $(2); \
  else echo "no chain view at $(2): lengths traced from the netlist alone"; fi

.PHONY: netsim-cells bank-chains bank-scan-sim top-chains top-scan-sim top-bist-sim bank-scan-capture \
        netlist-sims netlist-bad top-scan-bad top-bist-rtl

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
BANK_CHAINS := $(NETSIM_BUILD)/bank/whelk_bank.chains

# Chain lengths and polarity traced from the netlist itself
bank-chains: $(BANK_CHAINS)
$(BANK_CHAINS): $(BANK_FINAL_NETLIST) $(NETSIM_TESTS)/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh $(NETSIM_TESTS)/scan_chains.tcl $(BANK_FINAL_NETLIST) whelk_bank $@.new
	@$(call chains_agree,$@.new,$(BANK_CHAIN_VIEW))
	@mv $@.new $@

bank-scan-sim: $(BANK_CHAINS) netsim-cells
	@$(call netsim_list,$(NETSIM_BUILD)/bank/scan.f,$(BANK_FINAL_NETLIST) $(NETSIM_TESTS)/scan_shift_check.sv \
	  $(NETSIM_TESTS)/tb_bank_scan.sv $(MACRO_MODELS))
	@echo "bank scan shift on $(BANK_FINAL_NETLIST)"
	@start=$$(date +%s); \
	$(call netlist_sim,tb_bank_scan,$(NETSIM_BUILD)/bank/scan.f,$(NETSIM_BUILD)/bank/scan.log,$(NETSIM_CELLS),+chains=$(abspath $(BANK_CHAINS))); \
	$(call netsim_result,$(NETSIM_BUILD)/bank/scan.log,SCAN PASS); \
	echo "bank-scan-sim: PASS in $$(( $$(date +%s) - start )) s"

TOP_CHAINS := $(NETSIM_BUILD)/top/whelk_l1d.chains

# The top's chains run through the bank chains traced above. Where the scan
# stitching has written its own chain view, its lengths must agree.
top-chains: $(TOP_CHAINS)
$(TOP_CHAINS): $(TOP_FINAL_NETLIST) $(BANK_CHAINS) $(NETSIM_TESTS)/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh $(NETSIM_TESTS)/scan_chains.tcl $(TOP_FINAL_NETLIST) whelk_l1d $@.new whelk_bank=$(abspath $(BANK_CHAINS))
	@$(call chains_agree,$@.new,$(TOP_CHAIN_VIEW))
	@mv $@.new $@

top-scan-sim: $(TOP_CHAINS) netsim-cells
	@$(call netsim_list,$(NETSIM_BUILD)/top/scan.f,$(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(MACRO_MODELS) \
	  $(NETSIM_TESTS)/tap_driver.sv $(NETSIM_TESTS)/scan_shift_check.sv $(NETSIM_TESTS)/tb_top_scan.sv)
	@echo "top scan shift on $(TOP_FINAL_NETLIST) with $(BANK_FINAL_NETLIST)"
	@start=$$(date +%s); \
	$(call netlist_sim,tb_top_scan,$(NETSIM_BUILD)/top/scan.f,$(NETSIM_BUILD)/top/scan.log,$(NETSIM_CELLS),+chains=$(abspath $(TOP_CHAINS))); \
	$(call netsim_result,$(NETSIM_BUILD)/top/scan.log,SCAN PASS); \
	echo "top-scan-sim: PASS in $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# TAP-driven BIST on the top netlist
# ---------------------------------------------------------------------------
# Three runs: good macros, where all 64 must pass, then one data macro and
# one tag macro with a stuck cell, where exactly that macro must fail at the
# cell's address.
BIST_FAULTS      := none data tag
bist_models_none := $(MACRO_MODELS)
bist_models_data := model/fakeram_32x46.sv $(NETSIM_TESTS)/fakeram_256x128_stuck.sv
bist_models_tag  := $(NETSIM_TESTS)/fakeram_32x46_stuck.sv model/fakeram_256x128.sv

# $(call bist_run,FAULT,PLUSARGS,LOG)
bist_run = $(call netsim_list,$(NETSIM_BUILD)/top/bist_$(1).f,$(BIST_TOP_NETLIST) $(BANK_FINAL_NETLIST) \
    $(bist_models_$(1)) $(NETSIM_TESTS)/tap_driver.sv $(NETSIM_TESTS)/bist_fault_$(1).sv $(NETSIM_TESTS)/tb_top_bist.sv) && \
  $(call netlist_sim,tb_top_bist,$(NETSIM_BUILD)/top/bist_$(1).f,$(3),$(NETSIM_CELLS),$(2))

top-bist-sim: netsim-cells
	@for file in $(BIST_TOP_NETLIST) $(BANK_FINAL_NETLIST); do test -f "$$file" || { echo "FAIL: $$file missing"; exit 1; }; done
	@echo "BIST on $(BIST_TOP_NETLIST) with $(BANK_FINAL_NETLIST)"
	@start=$$(date +%s); \
	$(foreach fault,$(BIST_FAULTS),echo "--- macro fault: $(fault)"; \
	  $(call bist_run,$(fault),,$(NETSIM_BUILD)/top/bist_$(fault).log); \
	  $(call netsim_result,$(NETSIM_BUILD)/top/bist_$(fault).log,BIST PASS);) \
	echo "top-bist-sim: PASS in $$(( $$(date +%s) - start )) s"

# The same bench on the RTL, good macros only, for work on the bench itself
top-bist-rtl:
	@$(call netsim_list,$(NETSIM_BUILD)/rtl/bist_none.f,$(DESIGN_RTL) $(NETSIM_TESTS)/tap_driver.sv \
	  $(NETSIM_TESTS)/bist_fault_none.sv $(NETSIM_TESTS)/tb_top_bist.sv)
	@$(call netlist_sim,tb_top_bist,$(NETSIM_BUILD)/rtl/bist_none.f,$(NETSIM_BUILD)/rtl/bist_none.log,$(NETSIM_KIT_CELLS),); \
	$(call netsim_result,$(NETSIM_BUILD)/rtl/bist_none.log,BIST PASS)

# ---------------------------------------------------------------------------
# Macro words kept through shift (design review C3)
# ---------------------------------------------------------------------------
bank-scan-capture: $(BANK_CHAINS) netsim-cells
	@$(call netsim_list,$(NETSIM_BUILD)/bank/capture.f,$(BANK_FINAL_NETLIST) $(NETSIM_TESTS)/scan_shift_check.sv \
	  $(NETSIM_TESTS)/tb_bank_capture.sv $(MACRO_MODELS))
	@echo "C3 capture pattern on $(BANK_FINAL_NETLIST)"
	@start=$$(date +%s); \
	$(call netlist_sim,tb_bank_capture,$(NETSIM_BUILD)/bank/capture.f,$(NETSIM_BUILD)/bank/capture.log,$(NETSIM_CELLS),+chains=$(abspath $(BANK_CHAINS))); \
	$(call netsim_result,$(NETSIM_BUILD)/bank/capture.log,C3 PASS); \
	echo "bank-scan-capture: PASS in $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# All netlist checks
# ---------------------------------------------------------------------------
# The top's scan check stays in the list, and fails, until the stitched top
# netlist exists.
netlist-sims: bank-scan-sim bank-scan-capture top-bist-sim top-scan-sim

# ---------------------------------------------------------------------------
# The checks on bad inputs
# ---------------------------------------------------------------------------
# Every case must fail: chain views that give a wrong length or polarity, a
# chain broken in the netlist (for the trace and for the shift), a BIST run
# that expects all macros good with a stuck cell in one, a tag word corrupted
# between its write and its read, a macro enabled during shift, a missing
# netlist and a run over its time limit.
NETSIM_BAD := $(NETSIM_BUILD)/bad

# $(call expect_failure,CASE,COMMANDS)
expect_failure = if ( $(2) ) > $(NETSIM_BAD)/$(1).out 2>&1; then echo "MISSED $(1)"; status=1; \
  else echo "CAUGHT $(1): $$(grep -h -m1 -E '(SCAN|BIST|C3) FAIL: [a-z]|[A-Z0-9]+ FAIL: .*(macro|differ)|ERROR: chain|No rule|time-out' \
    $(NETSIM_BAD)/$(1).log $(NETSIM_BAD)/$(1).out 2>/dev/null | sed -E 's/^.*(ERROR|FAIL): //')"; fi;

# $(call bank_scan_run,CASE,NETLIST,CHAINS)
bank_scan_run = $(call netsim_list,$(NETSIM_BAD)/$(1).f,$(2) $(NETSIM_TESTS)/scan_shift_check.sv \
    $(NETSIM_TESTS)/tb_bank_scan.sv $(MACRO_MODELS)) && \
  $(call netlist_sim,tb_bank_scan,$(NETSIM_BAD)/$(1).f,$(NETSIM_BAD)/$(1).log,$(NETSIM_CELLS),+chains=$(abspath $(3))); \
  $(call netsim_result,$(NETSIM_BAD)/$(1).log,SCAN PASS)

# $(call capture_run,CASE,PLUSARG)
capture_run = $(call netlist_sim,tb_bank_capture,$(NETSIM_BUILD)/bank/capture.f,$(NETSIM_BAD)/$(1).log,$(NETSIM_CELLS),\
    +chains=$(abspath $(BANK_CHAINS)) +$(2)); \
  $(call netsim_result,$(NETSIM_BAD)/$(1).log,C3 PASS)

netlist-bad: $(BANK_CHAINS) netsim-cells
	@mkdir -p $(NETSIM_BAD)
	@awk '$$1 == 3 { $$3 += 1 } { print }' $(BANK_CHAINS) > $(NETSIM_BAD)/length.chains
	@awk '$$1 == 5 { $$4 += 1 } { print }' $(BANK_CHAINS) > $(NETSIM_BAD)/polarity.chains
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(BANK_FINAL_NETLIST) > $(NETSIM_BAD)/broken.v
	@$(MAKE) --no-print-directory bank-scan-capture > /dev/null || { echo "bank-scan-capture must pass first"; exit 1; }
	@status=0; \
	$(call expect_failure,scan-length,$(call bank_scan_run,scan-length,$(BANK_FINAL_NETLIST),$(NETSIM_BAD)/length.chains)) \
	$(call expect_failure,scan-polarity,$(call bank_scan_run,scan-polarity,$(BANK_FINAL_NETLIST),$(NETSIM_BAD)/polarity.chains)) \
	$(call expect_failure,scan-broken-trace,tclsh $(NETSIM_TESTS)/scan_chains.tcl $(NETSIM_BAD)/broken.v whelk_bank $(NETSIM_BAD)/broken.chains) \
	$(call expect_failure,scan-broken-shift,$(call bank_scan_run,scan-broken-shift,$(NETSIM_BAD)/broken.v,$(BANK_CHAINS))) \
	$(call expect_failure,bist-stuck-cell,$(call bist_run,data,+expect_pass,$(NETSIM_BAD)/bist-stuck-cell.log); \
	  $(call netsim_result,$(NETSIM_BAD)/bist-stuck-cell.log,BIST PASS)) \
	$(call expect_failure,c3-corrupt-word,$(call capture_run,c3-corrupt-word,corrupt_word)) \
	$(call expect_failure,c3-macro-enabled,$(call capture_run,c3-macro-enabled,force_ce)) \
	$(call expect_failure,missing-netlist,$(MAKE) --no-print-directory bank-scan-sim BANK_FINAL_NETLIST=$(NETSIM_BAD)/missing.v \
	  NETSIM_BUILD=$(NETSIM_BAD)/missing) \
	$(call expect_failure,time-limit,$(MAKE) --no-print-directory bank-scan-sim NETSIM_LIMIT=0.2 \
	  NETSIM_BUILD=$(NETSIM_BAD)/limit) \
	exit $$status

# The top's shift without test mode must fail, since scan_en acts only in
# test mode.
top-scan-bad: top-scan-sim
	@mkdir -p $(NETSIM_BAD)
	@status=0; \
	$(call expect_failure,top-scan-no-test-mode,$(call netlist_sim,tb_top_scan,$(NETSIM_BUILD)/top/scan.f,\
	  $(NETSIM_BAD)/top-scan-no-test-mode.log,$(NETSIM_CELLS),+chains=$(abspath $(TOP_CHAINS)) +skip_test_mode); \
	  $(call netsim_result,$(NETSIM_BAD)/top-scan-no-test-mode.log,SCAN PASS)) \
	exit $$status
