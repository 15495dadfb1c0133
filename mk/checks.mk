# ---------------------------------------------------------------------------
# checks.mk  The project's own short checks
# ---------------------------------------------------------------------------
CHECK_BUILD := $(BUILD)/checks

XPROP_TB ?= tests/cases/xprop/whelk_xprop_tb.sv
DESIGN_RTL := rtl/pkg/whelk_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
              $(sort $(wildcard rtl/top/*.sv)) model/fakeram_32x46.sv model/fakeram_256x128.sv

.PHONY: xprop checks-bad

# No control output unknown once every reset has acted
xprop:
	@mkdir -p $(CHECK_BUILD)
	$(call simulate,whelk_xprop_tb,$(DESIGN_RTL) $(XPROP_TB),$(CHECK_BUILD)/xprop.log) \
	  || { tail -20 $(CHECK_BUILD)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(CHECK_BUILD)/xprop.log || { tail -20 $(CHECK_BUILD)/xprop.log; exit 1; }
	@echo "xprop: PASS"

# ---------------------------------------------------------------------------
# Checks on bad inputs
# ---------------------------------------------------------------------------
# Each case must fail: the four-state check on a copy of the RTL whose fill
# credit counter has lost its reset, the chain rules on the routed bank held to a
# wrong chain count, to equal lengths and to a scan enable fanout of 8, the
# floorplan check against settings whose die is one step wider, and the
# equivalence proof of a bank netlist with one NAND gate made a NOR.
CHECK_BAD := $(CHECK_BUILD)/bad

# $(call bad_case,CASE,COMMAND,PATTERN): the command must fail and its
# log hold the pattern, so that a crash or a run without an answer is no catch
bad_case = if $(2) > $(CHECK_BAD)/$(1).log 2>&1; then echo "MISSED $(1)"; status=1; \
  elif grep -q -E '$(3)' $(CHECK_BAD)/$(1).log; then echo "CAUGHT $(1): $$(grep -h -m1 -E '$(3)' $(CHECK_BAD)/$(1).log)"; \
  else echo "MISSED $(1): failed without '$(3)'"; status=1; fi;

bad_rtl = $(CHECK_BAD)/rtl/pkg/whelk_pkg.sv $(CHECK_BAD)/rtl/lib/*.sv $(CHECK_BAD)/rtl/bank/*.sv $(CHECK_BAD)/rtl/top/*.sv \
  model/fakeram_32x46.sv model/fakeram_256x128.sv

checks-bad: $(BANK_FINAL_DEF) $(BANK_BUILD)/whelk_bank.chains
	@rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD) && cp -r rtl $(CHECK_BAD)/rtl
	@patch -s -d $(CHECK_BAD) -p1 < tests/cases/xprop/faults/credit_reset.patch
	@perl -pe 'if (!$$done && s/^ NAND2xp5_ASAP7_75t_R / NOR2xp33_ASAP7_75t_R /) { $$done = 1 }' \
	  $(BANK_RESULTS)/6_final.v > $(CHECK_BAD)/bank_nor.v
	@sed -E 's/^(export DIE_AREA +=) 0 0 169.344 119.232$$/\1 0 0 171.072 119.232/' $(BANK_CONFIG) > $(CHECK_BAD)/bank_config.mk
	@status=0; \
	$(call bad_case,xprop_credit_reset,( $(call simulate,whelk_xprop_tb,$(bad_rtl) $(XPROP_TB),$(CHECK_BAD)/xprop.log); \
	  status=$$?; cat $(CHECK_BAD)/xprop.log; grep -q '^XPROP PASS' $(CHECK_BAD)/xprop.log && exit $$status; exit 1 ),XPROP FAIL) \
	$(call bad_case,scan_count,python3 scripts/check_scan.py $(BANK_FINAL_DEF) --count 9 \
	  --chains $(BANK_BUILD)/whelk_bank.chains,^FAIL) \
	$(call bad_case,scan_spread,python3 scripts/check_scan.py $(BANK_FINAL_DEF) --count 8 --spread 0 \
	  --chains $(BANK_BUILD)/whelk_bank.chains,^FAIL) \
	$(call bad_case,scan_enable_fanout,python3 scripts/check_scan.py $(BANK_FINAL_DEF) --count 8 --max-fanout 8 \
	  --chains $(BANK_BUILD)/whelk_bank.chains,^FAIL) \
	$(call bad_case,floorplan_wider_die,env CHECK_DEF=$(BANK_FINAL_DEF) CHECK_LEF="$(BANK_LEF)" \
	  CHECK_CONFIG=$(CHECK_BAD)/bank_config.mk $(VIEW_EXE) -no_init -exit scripts/check_floorplan.tcl,^FAIL) \
	$(call bad_case,equiv_nor,$(MAKE) --no-print-directory bank-equiv BANK_PROVED=$(abspath $(CHECK_BAD))/bank_nor.v \
	  BANK_EQUIV=$(abspath $(CHECK_BAD))/bank_equiv,$(EQUIV_REFUTED)) \
	exit $$status
