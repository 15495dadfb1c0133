# ---------------------------------------------------------------------------
# unit.mk  Unit testbench of the bank
# ---------------------------------------------------------------------------
UNIT_BUILD   := $(BUILD)/unit
UNIT_TB      := tests/cases/bank/tb_whelk_bank.sv
UNIT_MODELS  := model/fakeram_32x46.sv model/fakeram_256x128.sv
UNIT_FAULT   := tests/cases/bank/faults/response_bit.patch

# MSHR entries as built, and the planned size
UNIT_ENTRIES ?= 12 24

# $(call unit_rtl,ROOT): the bank's sources below ROOT, listed by the shell,
# since the copy of the bad case exists only once its recipe runs
unit_rtl = $(1)/pkg/whelk_pkg.sv $(1)/lib/*.sv $(1)/bank/*.sv

# $(call unit_run,ROOT,ENTRIES,LOG): passes only on the testbench's verdict
unit_run = $(call unit_sim,tb_whelk_bank,ENTRIES=$(2),$(call unit_rtl,$(1)) $(UNIT_MODELS) $(UNIT_TB),$(3)) \
  && grep -q '^PASS$$' $(3)

.PHONY: bank-unit bank-unit-bad

bank-unit:
	@mkdir -p $(UNIT_BUILD)
	@status=0; for entries in $(UNIT_ENTRIES); do \
	  log=$(UNIT_BUILD)/bank_$$entries.log; \
	  if $(call unit_run,rtl,$$entries,$$log); then \
	    echo "bank-unit: PASS at $$entries MSHR entries, $$(grep -h '^requests' $$log)"; \
	  else echo "bank-unit: FAIL at $$entries MSHR entries (see $$log)"; status=1; fi; \
	done; [ $$status -eq 0 ] || $(call listed_miss,bank-unit)

# The testbench must fail on a copy of the RTL with a deliberate bug
bank-unit-bad:
	@rm -rf $(UNIT_BUILD)/bad && mkdir -p $(UNIT_BUILD)/bad && cp -r rtl $(UNIT_BUILD)/bad/rtl
	@patch -s -d $(UNIT_BUILD)/bad -p1 < $(UNIT_FAULT)
	@if $(call unit_run,$(UNIT_BUILD)/bad/rtl,$(firstword $(UNIT_ENTRIES)),$(UNIT_BUILD)/bad/bank.log); then \
	  echo "bank-unit-bad: MISSED $(notdir $(UNIT_FAULT))"; exit 1; \
	else echo "bank-unit-bad: CAUGHT $(notdir $(UNIT_FAULT)): $$(grep -h -m1 -i 'error' $(UNIT_BUILD)/bad/bank.log)"; fi
