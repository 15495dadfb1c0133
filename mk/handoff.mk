# ---------------------------------------------------------------------------
# handoff.mk  Views of both levels for integration
# ---------------------------------------------------------------------------
HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff-1-1 handoff-bank handoff-top handoff-read handoff-bad top-lef top-views top-views-compare

# Release 1.1's views, in a folder of their own; make handoff builds those of
# the current release (mk/handoff_eco.mk). Since build/top holds the top of
# the patched RTL, this target gives release 1.1's top only at commit
# ca8e370, where build/top is release 1.1's.
HANDOFF_1_1 := $(BUILD)/handoff_1_1

handoff-1-1: HANDOFF := $(HANDOFF_1_1)
handoff-1-1: handoff-bank handoff-top
	@$(MAKE) --no-print-directory handoff-read HANDOFF=$(HANDOFF_1_1)

# ---------------------------------------------------------------------------
# Views of the routed top
# ---------------------------------------------------------------------------
# Abstract and timing views, as for the bank: one corner a session, each with
# the banks' view of the same corner
TOP_ABSTRACT := $(TOP_BUILD)/whelk_l1d.lef
TOP_VIEWS    := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/whelk_l1d_$(corner).lib)

top-lef: $(TOP_ABSTRACT)
$(TOP_ABSTRACT): $(TOP_RESULTS)/6_final.gds flow/whelk_l1d/abstract.tcl
	env LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb ABSTRACT_LEF=$@ $(call layout_script,flow/whelk_l1d/abstract.tcl) \
	  > $(TOP_BUILD)/lef.log 2>&1 || { tail -5 $(TOP_BUILD)/lef.log; exit 1; }

# Each corner also in an on-chip-variation view, which holds the sign-off
# modes' derates in its arcs (doc/integration.rst, timing views).
TOP_OCV_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/whelk_l1d_$(corner)_ocv.lib)

# $(call top_view,CORNER,OCV,VIEW,LOG[,DERATES])
top_view = env LAYOUT_LIBERTY="$(call bank_liberty,$(1)) $(abspath $(BANK_BUILD))/whelk_bank_$(1).lib" \
  LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_OCV=$(2) \
  VIEW_DERATES=$(or $(5),sdc/whelk_l1d/boundary.sdc) VIEW_LIBRARY=$(basename $(notdir $(3))) VIEW_LIBERTY=$(3) \
  $(call layout_script,flow/whelk_l1d/views.tcl) > $(4) 2>&1 || { tail -5 $(4); exit 1; }

top-views: $(TOP_VIEWS) $(TOP_OCV_VIEWS)
$(TOP_VIEWS): $(TOP_BUILD)/whelk_l1d_%.lib: $(TOP_RESULTS)/6_final.gds $(BANK_BUILD)/whelk_bank_%.lib flow/whelk_l1d/views.tcl \
  sdc/whelk_l1d/views.sdc
	$(call top_view,$*,0,$@,$(TOP_BUILD)/views_$*.log)
$(TOP_OCV_VIEWS): $(TOP_BUILD)/whelk_l1d_%_ocv.lib: $(TOP_RESULTS)/6_final.gds $(BANK_BUILD)/whelk_bank_%.lib \
  flow/whelk_l1d/views.tcl sdc/whelk_l1d/views.sdc sdc/whelk_l1d/boundary.sdc
	$(call top_view,$*,1,$@,$(TOP_BUILD)/views_$*_ocv.log)

# ---------------------------------------------------------------------------
# Common steps
# ---------------------------------------------------------------------------
# $(call mode_sdcs,LEVEL,LIBERTY,ODB,SPEF): each sign-off mode's constraints,
# flat, then held to stand alone
mode_sdcs = for mode in $(HANDOFF_MODES); do \
    env LAYOUT_LIBERTY="$(2)" LAYOUT_ODB=$(3) LAYOUT_SPEF=$(4) MODE_SDC=sdc/$(1)/$$mode.sdc \
      MODE_OUT=$(abspath $(HANDOFF))/$(1)/$(1)_$$mode.sdc $(call layout_script,scripts/write_mode_sdc.tcl) \
      > $(HANDOFF)/$(1)/sdc_$$mode.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/sdc_$$mode.log; exit 1; }; \
  done; \
  python3 scripts/check_sdc.py $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# $(call routed_views,LEVEL,RESULTS,DEF): netlist, routed database and the
# parasitics of each corner. The kit's extraction rules hold one set of
# parasitics, which every corner takes, so the three files are one extraction.
routed_views = cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(3) $(HANDOFF)/$(1)/$(1).def && \
  cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(1).odb && \
  cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_SS.spef && \
  ln -f $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_TT.spef && \
  ln -f $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_FF.spef

# $(call manifest,LEVEL)
manifest = cd $(HANDOFF)/$(1) && rm -f sdc_*.log && sha256sum * > MANIFEST

# ---------------------------------------------------------------------------
# Bank
# ---------------------------------------------------------------------------
# GDS, abstract, timing views, netlist, parasitics, constraints, routed
# database and the bank's own chain definitions
handoff-bank: $(BANK_FINAL_DEF) $(BUILD)/bank/whelk_bank.lef $(BANK_VIEWS) $(BANK_OCV_VIEWS) $(BANK_BUILD)/whelk_bank.chains
	@rm -rf $(HANDOFF)/whelk_bank && mkdir -p $(HANDOFF)/whelk_bank
	cp $(BANK_GDS) $(BANK_BUILD)/whelk_bank.lef $(BANK_VIEWS) $(BANK_OCV_VIEWS) $(BANK_BUILD)/whelk_bank.chains $(HANDOFF)/whelk_bank/
	$(call routed_views,whelk_bank,$(BANK_RESULTS),$(BANK_FINAL_DEF))
	@$(call mode_sdcs,whelk_bank,$(call bank_liberty,SS),$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/6_final.spef)
	$(call manifest,whelk_bank)
	@cat $(HANDOFF)/whelk_bank/MANIFEST

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# The same set, with the flat definitions of all 64 chains in place of the
# chain view, and the TAP register map
# (expanded in the recipe, so that handoff-1-1 writes them into its own
# folder)
TOP_CHAIN_DEFS = $(HANDOFF)/whelk_l1d/whelk_l1d_scan_chains.txt

handoff-top: $(TOP_FINAL_DEF) $(TOP_ABSTRACT) $(TOP_VIEWS) $(TOP_OCV_VIEWS) $(TOP_BUILD)/whelk_l1d.chains \
  $(BANK_BUILD)/whelk_bank.chains
	@rm -rf $(HANDOFF)/whelk_l1d && mkdir -p $(HANDOFF)/whelk_l1d
	cp $(TOP_GDS) $(TOP_ABSTRACT) $(TOP_VIEWS) $(TOP_OCV_VIEWS) $(HANDOFF)/whelk_l1d/
	$(call routed_views,whelk_l1d,$(TOP_RESULTS),$(TOP_FINAL_DEF))
	@$(call mode_sdcs,whelk_l1d,$(call bank_liberty,SS) $(TOP_BANK_LIB),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	python3 scripts/chain_defs.py $(TOP_BUILD)/whelk_l1d.chains $(BANK_BUILD)/whelk_bank.chains --output $(TOP_CHAIN_DEFS)
	python3 scripts/tap_map.py rtl/top/whelk_tap.sv rtl/pkg/whelk_pkg.sv $(HANDOFF)/whelk_l1d/whelk_l1d_tap.csv \
	  --top rtl/top/whelk_l1d.sv --bank-netlist $(BANK_RESULTS)/6_final.v --bist-control rtl/top/whelk_bist_ctrl.sv \
	  --document $(HANDOFF)/whelk_l1d/whelk_l1d_tap.rst
	$(call manifest,whelk_l1d)
	@cat $(HANDOFF)/whelk_l1d/MANIFEST

# ---------------------------------------------------------------------------
# Constraints read with the hand-off alone
# ---------------------------------------------------------------------------
# Each mode is timed at SS from the folder's netlist, parasitics and
# constraints, with the kit's Liberty and, at the top, the bank's view from
# its own folder. Every object the constraints name must be found.
HANDOFF_READ := $(HANDOFF)/read

# $(call handoff_read,LEVEL,LIBERTY,MODE,SDC,LOG)
handoff_read = env LAYOUT_LIBERTY="$(2)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_DESIGN=$(1) \
    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef HANDOFF_SDC=$(4) HANDOFF_MODE=$(3) \
    $(call layout_script,scripts/handoff_read.tcl) > $(5) 2>&1 && ! grep -q 'not found' $(5) && grep -q '^slack ' $(5)

handoff_read_liberty_whelk_bank = $(call bank_liberty,SS)
handoff_read_liberty_whelk_l1d  = $(call bank_liberty,SS) $(abspath $(HANDOFF))/whelk_bank/whelk_bank_SS.lib

handoff-read:
	@rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ)
	@status=0; \
	$(foreach level,whelk_bank whelk_l1d,$(foreach mode,$(HANDOFF_MODES),\
	  if $(call handoff_read,$(level),$(handoff_read_liberty_$(level)),$(mode),$(HANDOFF)/$(level)/$(level)_$(mode).sdc,$(HANDOFF_READ)/$(level)_$(mode).log); then \
	    echo "PASS  $$(grep '^slack ' $(HANDOFF_READ)/$(level)_$(mode).log | sed 's/^slack //')"; \
	  else echo "FAIL  $(level) $(mode): $$(grep -m1 -E 'not found|Error' $(HANDOFF_READ)/$(level)_$(mode).log || echo no slack)"; \
	    status=1; fi;)) \
	exit $$status

# ---------------------------------------------------------------------------
# Views against the routed top
# ---------------------------------------------------------------------------
# A few ports of each mode, timed in the routed top and in a wrapper that
# holds the top as one cell of its view, at SS and FF. Each entry: direction,
# port, clock and edge of its delay.
COMPARE_BUILD ?= $(TOP_BUILD)/views_compare
COMPARE_PORTS_func    := in ls0_req_valid clk rise out ls0_rsp_valid clk rise in ahb_haddr[2] hclk rise \
                         out ahb_hrdata[0] hclk rise in tap_tdi tck rise out tap_tdo tck fall in scan_in[0] clk rise
COMPARE_PORTS_shift   := in scan_in[0] clk rise out scan_out[0] clk rise in scan_in[47] clk rise \
                         out scan_out[47] clk rise in ls0_req_valid clk rise
COMPARE_PORTS_capture := in ls0_req_addr[10] clk rise out l2_miss_valid clk rise in ahb_hwdata[0] clk rise \
                         out ahb_hrdata[0] clk rise
COMPARE_PORTS_bist    := in ls1_req_valid clk rise out ls1_rsp_valid clk rise in l2_fill_data[0] clk rise \
                         out l2_miss_data[0] clk rise
COMPARE_CORNERS       := SS FF

# COMPARE_KEEP=set_timing_derate keeps the modes' derates on both sides.
# COMPARE_VIEW=ocv compares the on-chip-variation views, always with the
# derates on both sides, as a unit that derates its cells would time them.
COMPARE_KEEP ?=
COMPARE_VIEW ?=
ifeq ($(COMPARE_VIEW),ocv)
compare_view_suffix := _ocv
override COMPARE_KEEP := set_timing_derate
else ifneq ($(COMPARE_VIEW),)
$(error COMPARE_VIEW is '$(COMPARE_VIEW)', neither empty nor ocv)
endif

# $(call compare_session,SIDE,MODE,CORNER): the routed top, or the wrapper
# around its view, in one session
compare_libs_flat  = $(call bank_liberty,$(1)) $(abspath $(BANK_BUILD))/whelk_bank_$(1).lib
compare_libs_model = $(abspath $(TOP_BUILD))/whelk_l1d_$(1)$(compare_view_suffix).lib
compare_session = env LAYOUT_LIBERTY="$(call compare_libs_$(1),$(3))" LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb \
    LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef COMPARE_WRAPPER=$(COMPARE_BUILD)/wrapper.v COMPARE_SIDE=$(1) \
    COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SDC=$(COMPARE_BUILD)/$(2).$(1).sdc COMPARE_PORTS="$(COMPARE_PORTS_$(2))" \
    COMPARE_REPORT=$(COMPARE_BUILD)/$(2).$(3).$(1).txt $(call layout_script,scripts/views_compare.tcl) \
    > $(COMPARE_BUILD)/$(2).$(3).$(1).log 2>&1 || { tail -5 $(COMPARE_BUILD)/$(2).$(3).$(1).log; exit 1; }

top-views-compare: $(TOP_VIEWS) $(TOP_OCV_VIEWS)
	@test -f $(HANDOFF)/whelk_l1d/whelk_l1d_func.sdc || { echo "no hand-off constraints: make handoff-top first"; exit 1; }
	@rm -rf $(COMPARE_BUILD) && mkdir -p $(COMPARE_BUILD)
	python3 scripts/views_compare.py prepare --netlist $(TOP_RESULTS)/6_final.v --design whelk_l1d --out $(COMPARE_BUILD) \
	  $(if $(COMPARE_KEEP),--keep $(COMPARE_KEEP)) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/whelk_l1d/whelk_l1d_$(mode).sdc)
	@$(foreach corner,$(COMPARE_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call compare_session,flat,$(mode),$(corner)) && $(call compare_session,model,$(mode),$(corner)) &&)) true
	python3 scripts/views_compare.py table --output $(COMPARE_BUILD)/table.rst \
	  $(foreach corner,$(COMPARE_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(foreach side,flat model,\
	    $(COMPARE_BUILD)/$(mode).$(corner).$(side).txt)))

# ---------------------------------------------------------------------------
# The checks on bad inputs
# ---------------------------------------------------------------------------
# Each case must fail: a TAP whose BIST fields miss a bit, a controller that
# runs no March C-, constraints that read a file, name a path, hold a
# variable or an expression, or are missing, constraints that name a port the
# netlist lacks, a chain view whose bank part has the wrong length, an
# on-chip-variation view from constraints without derates, and a comparison
# with one side's report missing.
HANDOFF_BAD := $(HANDOFF)/bad

# $(call handoff_expect_failure,CASE,COMMANDS)
handoff_expect_failure = if ( $(2) ) > $(HANDOFF_BAD)/$(1).out 2>&1; then echo "MISSED $(1)"; status=1; \
  else echo "CAUGHT $(1): $$(grep -v -E 'instructions,|^(FAIL|PASS|check_sdc)' $(HANDOFF_BAD)/$(1).out | head -1 \
    | sed -E 's/^ +//')"; fi;

handoff-bad:
	@test -f $(HANDOFF)/whelk_bank/whelk_bank_func.sdc || { echo "no hand-off constraints: make handoff-bank first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@sed 's/|bist_fail, done_sync/done_sync/' rtl/top/whelk_tap.sv > $(HANDOFF_BAD)/whelk_tap.sv
	@sed "s/LAST_ELEMENT    = 3'd5/LAST_ELEMENT    = 3'd4/" rtl/top/whelk_bist_ctrl.sv > $(HANDOFF_BAD)/whelk_bist_ctrl.sv
	@good=$(HANDOFF)/whelk_bank/whelk_bank_func.sdc; \
	{ echo "source sdc/whelk_bank/clock.sdc"; cat $$good; } > $(HANDOFF_BAD)/source.sdc; \
	{ echo "# libraries: $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib"; cat $$good; } > $(HANDOFF_BAD)/path.sdc; \
	sed '0,/-max -add_delay/s/ 454.5000 -clock/ $$half -clock/' $$good > $(HANDOFF_BAD)/variable.sdc; \
	sed '0,/-max -add_delay/s/ 454.5000 -clock/ [expr {0.5 * 909}] -clock/' $$good > $(HANDOFF_BAD)/expression.sdc; \
	sed '0,/get_ports {bist_active}/s//get_ports {bist_missing}/' $$good > $(HANDOFF_BAD)/unmatched.sdc
	@awk '$$1 == "chain" && $$2 == 3 { $$5 += 1 } { print }' $(BANK_BUILD)/whelk_bank.chains > $(HANDOFF_BAD)/length.chains
	@status=0; \
	$(call handoff_expect_failure,tap-map-short-capture,python3 scripts/tap_map.py $(HANDOFF_BAD)/whelk_tap.sv rtl/pkg/whelk_pkg.sv \
	  $(HANDOFF_BAD)/tap.csv) \
	$(call handoff_expect_failure,tap-map-not-march,python3 scripts/tap_map.py rtl/top/whelk_tap.sv rtl/pkg/whelk_pkg.sv \
	  $(HANDOFF_BAD)/tap.csv --top rtl/top/whelk_l1d.sv --bank-netlist $(BANK_RESULTS)/6_final.v \
	  --bist-control $(HANDOFF_BAD)/whelk_bist_ctrl.sv --document $(HANDOFF_BAD)/tap.rst) \
	$(foreach case,source path variable expression,\
	  $(call handoff_expect_failure,sdc-$(case),python3 scripts/check_sdc.py $(HANDOFF_BAD)/$(case).sdc)) \
	$(call handoff_expect_failure,sdc-missing,python3 scripts/check_sdc.py $(HANDOFF_BAD)/missing.sdc) \
	$(call handoff_expect_failure,read-unmatched,$(call handoff_read,whelk_bank,$(call bank_liberty,SS),func,$(HANDOFF_BAD)/unmatched.sdc,$(HANDOFF_BAD)/read-unmatched.log) \
	  || { grep -m1 'not found' $(HANDOFF_BAD)/read-unmatched.log; false; }) \
	$(call handoff_expect_failure,chain-bank-length,python3 scripts/chain_defs.py $(TOP_BUILD)/whelk_l1d.chains \
	  $(HANDOFF_BAD)/length.chains --output $(HANDOFF_BAD)/chains.txt) \
	$(call handoff_expect_failure,view-without-derates,( $(call top_view,SS,1,$(HANDOFF_BAD)/whelk_l1d_SS_ocv.lib,\
	  $(HANDOFF_BAD)/view-without-derates.log,sdc/whelk_l1d/views.sdc) ) > /dev/null \
	  || { grep -m1 ERROR $(HANDOFF_BAD)/view-without-derates.log; false; }) \
	$(call handoff_expect_failure,compare-one-side,python3 scripts/views_compare.py table --output $(HANDOFF_BAD)/table.rst \
	  $(COMPARE_BUILD)/func.SS.flat.txt) \
	exit $$status
