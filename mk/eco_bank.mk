# ---------------------------------------------------------------------------
# eco_bank.mk  Functional ECO on the routed bank of release 1.1
# ---------------------------------------------------------------------------
# The patched RTL is synthesized as the release was, compared with the
# release's synthesis point by point, and the cones of the points that
# differ are copied into the release's routed database, which is repaired,
# routed where it changed, filled and finished by the stock flow's last
# steps. Results mirror build/bank in $(ECO_BANK_BUILD).
ECO_BANK_BUILD   := $(ECO_BUILD)/bank

# The release's recipes run on the patched copy (eco-bank-synth) with the
# bank's folder set to this one. There the rules below would take the place
# of theirs, so the file defines none.
ifneq ($(abspath $(BANK_BUILD)),$(abspath $(ECO_BANK_BUILD)))

ECO_BANK_NETLIST := $(ECO_BANK_BUILD)/synth.v
ECO_BANK_WORK    := $(ECO_BANK_BUILD)/flow
ECO_BANK_RESULTS := $(abspath $(ECO_BANK_WORK))/results/asap7/whelk_bank/base
ECO_BANK_REPORTS := $(abspath $(ECO_BANK_WORK))/reports/asap7/whelk_bank/base

# The release's routed database and its synthesis
ECO_BANK_START  := $(BANK_RESULTS)/6_final.odb
ECO_BANK_ROUTED := $(BANK_RESULTS)/6_final.v

.PHONY: eco-bank-points eco-bank-patch eco-bank-layout eco-bank-final eco-bank-final-def \
        eco-bank-lef eco-bank-views eco-bank-ocv-views eco-bank-gate eco-bank-equiv eco-bank-chain-view \
        eco-bank-check-scan eco-bank-check-floorplan eco-bank-checks eco-bank

eco-bank: eco-bank-final-def eco-bank-lef eco-bank-views eco-bank-ocv-views eco-bank-chain-view

# Layout gate, equivalence with the patched RTL, scan and floorplan rules
eco-bank-checks: eco-bank-gate eco-bank-equiv eco-bank-check-scan eco-bank-check-floorplan

# The patched bank's synthesis, by the release's recipe (eco-bank-synth)
$(ECO_BANK_NETLIST): $(ECO_BANK_SUM)
	@$(MAKE) --no-print-directory eco-bank-synth

# ---------------------------------------------------------------------------
# Logic change
# ---------------------------------------------------------------------------
# Compare points of the release's synthesis that the new one changes: each
# register's data, each output and each macro input, registers paired by
# name. A point proved equal is left alone. Registers that only one
# netlist has are cut to inputs first (the ECO copies a new register's cone
# whole), since the comparison pairs every register.
ECO_BANK_POINTS := $(ECO_BANK_BUILD)/points.txt

eco-bank-points: $(ECO_BANK_POINTS)
$(ECO_BANK_POINTS): $(ECO_BANK_NETLIST) $(BANK_NETLIST) scripts/eco_cut.py
	@mkdir -p $(ECO_BANK_BUILD)/cut
	python3 scripts/eco_cut.py --old $(BANK_NETLIST) --new $(ECO_BANK_NETLIST) \
	  --old-cut $(ECO_BANK_BUILD)/cut/old.v --new-cut $(ECO_BANK_BUILD)/cut/new.v
	$(call eco_points,$(ECO_BANK_BUILD)/points,$(ECO_BANK_BUILD)/cut/old.v,$(ECO_BANK_BUILD)/cut/new.v,$(call bank_liberty,SS),$@)
	@echo "$$(wc -l < $@) changed points"

# Cells and connections for the routed database. A new net is matched to a
# routed one that the solver proves equal over their cones; the same edits on
# the routed netlist give a patched netlist, which must equal the new
# synthesis at every compare point but the scan outputs.
ECO_SOLVER        ?= z3
ECO_BANK_PATCH    := $(ECO_BANK_BUILD)/patch.tcl
ECO_BANK_PATCHED  := $(ECO_BANK_BUILD)/patched.v
ECO_BANK_CELL_LEF := $(foreach vt,$(BANK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

eco-bank-patch: $(ECO_BANK_PATCH)
$(ECO_BANK_PATCH): $(ECO_BANK_POINTS) scripts/eco_patch.py $(ECO_BANK_ROUTED)
	@mkdir -p $(ECO_BANK_BUILD)/solver
	python3 scripts/eco_patch.py --old $(BANK_NETLIST) --new $(ECO_BANK_NETLIST) --routed $(ECO_BANK_ROUTED) \
	  --points $< --lef $(ECO_BANK_CELL_LEF) --liberty $(call bank_liberty,SS) --macros fakeram_32x46 fakeram_256x128 \
	  --solver $(ECO_SOLVER) --work $(ECO_BANK_BUILD)/solver --tcl $@.tmp --netlist $(ECO_BANK_PATCHED) --report $(ECO_BANK_BUILD)/patch.txt
	$(call eco_points,$(ECO_BANK_BUILD)/patched,$(ECO_BANK_NETLIST),$(ECO_BANK_PATCHED),$(call bank_liberty,SS),$(ECO_BANK_BUILD)/patched.txt,scan_en=0)
	@if grep -v -E '^differs scan_out\[[0-9]+\]$$' $(ECO_BANK_BUILD)/patched.txt; then \
	  echo "eco-bank-patch: the patched netlist differs from the new synthesis at the points above"; exit 1; fi
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
eco-bank-layout: $(ECO_BANK_RESULTS)/5_route.odb

# Release cells shrink until the cells come to 64.2% of the core, 0.3%
# under the band's top, which leaves room for the buffers that the repair
# after it adds (at 64.3% the ECO with registers moved off clock leaf 60
# ended at 64.5% and failed the band). A shrunk cell keeps 60 ps of setup slack by the global
# routes' estimate, several times what the estimate and the extracted wires
# differ by on the worst paths (10 to 18 ps). Setup repair aims 5 ps past
# zero: 25 ps gave a worse end on the extracted wires and more cells.

$(ECO_BANK_RESULTS)/5_route.odb: $(ECO_BANK_PATCH) $(ECO_BANK_START) flow/whelk_bank/eco.tcl flow/whelk_bank/eco_edit.tcl \
                                 $(wildcard tools/eco_repair.tcl) mk/eco_bank.mk
	@mkdir -p $(ECO_BANK_RESULTS) $(ECO_BANK_REPORTS) $(ECO_BANK_WORK)/logs/asap7/whelk_bank/base
	rm -f $(ECO_BANK_RESULTS)/6_*
	env LIBERTY_SLOW="$(call bank_liberty,SS)" LIBERTY_FAST="$(call bank_liberty,FF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" BANK_LAYOUT_SDC=$(BANK_SDC) FASTROUTE_TCL=flow/whelk_bank/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 SETUP_SLACK_MARGIN=5 ECO_DENSITY=0.9 \
	  ECO_UTILIZATION_GOAL=64.2 ECO_KEEP_SLACK=60 \
	  FILL_CELLS="$(ECO_BANK_FILL)" ECO_START=$(ECO_BANK_START) ECO_PATCH=$(ECO_BANK_PATCH) \
	  ECO_DRC_REPORT=$(ECO_BANK_REPORTS)/5_route_drc.rpt ECO_CHANGED=$(ECO_BANK_BUILD)/rerouted.txt ECO_CELLS=$(ECO_BANK_BUILD)/cells.txt \
	  $(ECO_LAYOUT_TUNING) ECO_RESULT=$(ECO_BANK_RESULTS)/5_route.odb.tmp ECO_SDC_RESULT=$(ECO_BANK_RESULTS)/5_route.sdc \
	  $(call eco_layout,flow/whelk_bank/eco.tcl) > $(ECO_BANK_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BANK_BUILD)/eco.log; exit 1; }
	mv $@.tmp $@
	@grep -E 'FLW-096[0-9]' $(ECO_BANK_BUILD)/eco.log

# The stock flow's fill cells, in each threshold flavour
ECO_BANK_FILL := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# Final report, netlist, parasitics and GDS by the stock flow's last steps
eco-bank-final: $(ECO_BANK_RESULTS)/6_final.gds
$(ECO_BANK_RESULTS)/6_final.gds: $(ECO_BANK_RESULTS)/5_route.odb
	$(call eco_finish,$(BANK_CONFIG),$(ECO_BANK_WORK),whelk_bank) > $(ECO_BANK_BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(ECO_BANK_BUILD)/6_final.log; exit 1; }

# The final stage writes these ahead of the GDS; each is dated after it, so
# that what reads them is not made again
$(addprefix $(ECO_BANK_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef): $(ECO_BANK_RESULTS)/6_final.gds
	@touch -c $@

ECO_BANK_FINAL_DEF := $(ECO_BANK_BUILD)/whelk_bank_final.def
ECO_BANK_MACRO_POWER := $(patsubst $(BANK_BUILD)/%,$(ECO_BANK_BUILD)/%,$(BANK_MACRO_POWER))

eco-bank-final-def: $(ECO_BANK_FINAL_DEF) $(ECO_BANK_MACRO_POWER) $(ECO_BANK_BUILD)/frozen.toml eco-bank-frozen-check
$(ECO_BANK_FINAL_DEF): $(ECO_BANK_RESULTS)/6_final.gds
	cp $(ECO_BANK_RESULTS)/6_final.def $@
	cp $(ECO_BANK_RESULTS)/6_final.gds $(ECO_BANK_BUILD)/whelk_bank.gds
	cp $(ECO_BANK_RESULTS)/6_final.v $(ECO_BANK_BUILD)/6_final.v

# The frozen layout's exceptions for sign-off, which signoff/whelk_bank_eco.toml
# includes: the release cells that the ECO removed as dead, the registers it
# added to the clock tree, and the registers it moved to a nearer clock leaf. Names keep the database's escaped
# brackets, whose backslashes TOML doubles.
$(ECO_BANK_BUILD)/frozen.toml: $(ECO_BANK_RESULTS)/5_route.odb
	sed 's/\\/\\\\/g' $(ECO_BANK_BUILD)/cells.txt | awk 'BEGIN { print "# Written by make eco-bank-final-def (mk/eco_bank.mk) from the ECO session; do not edit."; \
	  print "[frozen]"; printf "except = [" } \
	  { printf "%s\n  \"%s\"", (NR > 1 ? "," : ""), $$2 } \
	  END { print (NR ? "\n]" : "]"); \
	  print "reason = \"Cells of the old cones that drive nothing once the changed registers, outputs and macro pins take their new cones (removed), the registers that the change adds (new clock tree sinks), and the registers of clock leaf 60 that stand far from its buffer, moved to a nearer leaf (clock, so that the skew of the bank stays within its 40 ps share)\"" }' > $@

# The sign-off configuration reads the committed copy of the exceptions,
# which must be the one that this ECO writes
ECO_BANK_FROZEN := signoff/whelk_bank_eco.frozen.toml

.PHONY: eco-bank-frozen-check
eco-bank-frozen-check: $(ECO_BANK_BUILD)/frozen.toml
	@cmp -s $< $(ECO_BANK_FROZEN) || { echo "eco-bank-frozen-check: $(ECO_BANK_FROZEN) is not the list that the ECO wrote ($<)"; exit 1; }
	@echo "eco-bank-frozen-check: $(ECO_BANK_FROZEN) is the ECO's list, $$(grep -c '^  \"' $<) cells"

$(ECO_BANK_BUILD)/macros/%.lib: $(BANK_BUILD)/macros/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The bank's own recipes, pointed at the ECO's database
eco-bank-lef: $(ECO_BANK_BUILD)/whelk_bank.lef
$(ECO_BANK_BUILD)/whelk_bank.lef: $(ECO_BANK_RESULTS)/6_final.gds
	env LAYOUT_ODB=$(ECO_BANK_RESULTS)/6_final.odb ABSTRACT_LEF=$@ $(call layout_script,flow/whelk_bank/abstract.tcl) \
	  > $(ECO_BANK_BUILD)/lef.log 2>&1
	@cmp -s $@ $(BANK_BUILD)/whelk_bank.lef && echo "LEF abstract the same as the release's" \
	  || { echo "LEF abstract differs from the release's"; exit 1; }

ECO_BANK_VIEWS     := $(foreach corner,SS TT FF,$(ECO_BANK_BUILD)/whelk_bank_$(corner).lib)
ECO_BANK_OCV_VIEWS := $(foreach corner,SS TT FF,$(ECO_BANK_BUILD)/whelk_bank_$(corner)_ocv.lib)

eco-bank-views: $(ECO_BANK_VIEWS)
$(ECO_BANK_VIEWS): $(ECO_BANK_BUILD)/whelk_bank_%.lib: $(ECO_BANK_RESULTS)/6_final.odb
	$(call bank_view,$*,0,$(ECO_BANK_BUILD)/views_$*.log)

eco-bank-ocv-views: $(ECO_BANK_OCV_VIEWS)
$(ECO_BANK_OCV_VIEWS): $(ECO_BANK_BUILD)/whelk_bank_%_ocv.lib: $(ECO_BANK_RESULTS)/6_final.odb
	$(call bank_view,$*,1,$(ECO_BANK_BUILD)/views_$*_ocv.log)

# bank_view reads the database and parasitics named here
$(ECO_BANK_VIEWS) $(ECO_BANK_OCV_VIEWS): BANK_SPEF = $(ECO_BANK_RESULTS)/6_final.spef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The bank's layout gate (router report, wires, slack in every mode at SS
# and FF) on the ECO's database, in its own folder
eco-bank-gate: GATE_BUILD = $(ECO_BANK_BUILD)/gate
eco-bank-gate: $(ECO_BANK_RESULTS)/6_final.gds
	@$(call layout_gate,whelk_bank,$(ECO_BANK_RESULTS)/6_final.odb,$(ECO_BANK_REPORTS)/5_route_drc.rpt,$(ECO_BANK_RESULTS)/6_final.spef,$(call bank_liberty,SS),$(call bank_liberty,FF))

# The routed netlist against the patched RTL, as bank-equiv proves the release
eco-bank-equiv: $(ECO_BANK_RESULTS)/6_final.gds
	$(call prove_equal,whelk_bank,$(ECO_BANK_RTL),$(ECO_BANK_RESULTS)/6_final.v,$(ECO_BANK_BUILD)_equiv,$(BANK_LIBERTY),clk,scan_en=0,scan_out)

# Scan chains traced from the ECO's database, held to the bank's rules
eco-bank-chain-view: $(ECO_BANK_BUILD)/whelk_bank.chains
$(ECO_BANK_BUILD)/whelk_bank.chains: $(ECO_BANK_RESULTS)/6_final.odb scripts/scan_chains.tcl
	env LAYOUT_ODB=$(ECO_BANK_RESULTS)/6_final.odb SCAN_CHAINS_VIEW=$@ \
	  $(call layout_script,scripts/scan_chains.tcl) > $(ECO_BANK_BUILD)/chains.log 2>&1 || { tail -5 $(ECO_BANK_BUILD)/chains.log; exit 1; }
	@tail -1 $(ECO_BANK_BUILD)/chains.log

eco-bank-check-scan: $(ECO_BANK_FINAL_DEF) $(ECO_BANK_BUILD)/whelk_bank.chains
	python3 scripts/check_scan.py $(ECO_BANK_FINAL_DEF) --count 8 --chains $(ECO_BANK_BUILD)/whelk_bank.chains

# The bank's floorplan check (outline, pins, macros, utilization band). A
# utilization outside the band, and nothing else, passes as open where
# signoff/pending lists eco-bank-utilization.
eco-bank-check-floorplan: $(ECO_BANK_FINAL_DEF)
	env CHECK_DEF=$< CHECK_LEF="$(BANK_LEF)" CHECK_CONFIG=$(BANK_CONFIG) \
	  $(VIEW_EXE) -no_init -exit scripts/check_floorplan.tcl > $(ECO_BANK_BUILD)/check_floorplan.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|CHECK)' $(ECO_BANK_BUILD)/check_floorplan.log
	@log=$(ECO_BANK_BUILD)/check_floorplan.log; grep -q '^CHECK PASSED' $$log || \
	  { grep -q '^CHECK FAILED: 1 failures' $$log && grep -q '^FAIL utilization' $$log && $(call listed_miss,eco-bank-utilization); }

endif

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The ECO's bank as placed, with the cells that the ECO added (those of its
# final DEF that release 1.1's lacks, fill and decap left out) highlighted
.PHONY: eco-bank-picture
eco-bank-picture: $(ECO_BANK_FINAL_DEF) $(BANK_FINAL_DEF) flow/whelk_bank/picture.tcl
	@mkdir -p $(BANK_FIGURES) $(ECO_BANK_BUILD)/pictures
	awk 'FNR == 1 { file++ } /^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" { if (file == 1) old[$$2] = 1; else if (!($$2 in old) && $$3 !~ /^(FILLER|DECAP)/) print $$2 }' \
	  $(BANK_FINAL_DEF) $(ECO_BANK_FINAL_DEF) > $(ECO_BANK_BUILD)/pictures/added.txt
	env LAYOUT_LEF="$(BANK_LEF)" LAYOUT_DEF=$(ECO_BANK_FINAL_DEF) LAYOUT_VIEW=eco \
	  LAYOUT_HIGHLIGHT=$(abspath $(ECO_BANK_BUILD))/pictures/added.txt \
	  LAYOUT_PICTURE=$(abspath $(ECO_BANK_BUILD))/pictures/whelk_bank_eco.png MAX_ROUTING_LAYER=$(BANK_TOP_LAYER) \
	  $(call view_script,flow/whelk_bank/picture.tcl) > $(ECO_BANK_BUILD)/picture_eco.log 2>&1 \
	  || { tail -5 $(ECO_BANK_BUILD)/picture_eco.log; exit 1; }
	grep 'Highlighted' $(ECO_BANK_BUILD)/picture_eco.log
	convert $(ECO_BANK_BUILD)/pictures/whelk_bank_eco.png -colors 64 PNG8:$(BANK_FIGURES)/whelk_bank_eco.png
