# ---------------------------------------------------------------------------
# checks.mk  The project's own short checks
# ---------------------------------------------------------------------------
CHECK_BUILD := $(BUILD)/checks

XPROP_TB ?= tests/cases/xprop/whelk_xprop_tb.sv
DESIGN_RTL := rtl/pkg/whelk_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
              $(sort $(wildcard rtl/top/*.sv)) model/fakeram_32x46.sv model/fakeram_256x128.sv

.PHONY: xprop

# No control output unknown once every reset has acted
xprop:
	@mkdir -p $(CHECK_BUILD)
	$(call simulate,whelk_xprop_tb,$(DESIGN_RTL) $(XPROP_TB),$(CHECK_BUILD)/xprop.log) \
	  || { tail -20 $(CHECK_BUILD)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(CHECK_BUILD)/xprop.log || { tail -20 $(CHECK_BUILD)/xprop.log; exit 1; }
	@echo "xprop: PASS"
