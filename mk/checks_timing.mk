# ---------------------------------------------------------------------------
# checks_timing.mk  Flat timing, clock tree and area checks
# ---------------------------------------------------------------------------
TIMING_BUILD   := $(BUILD)/checks_timing
TIMING_MODES   := func shift capture bist
TIMING_PENDING := signoff/pending
FLAT_THREADS   ?= 4

# Routed bank; every copy at the top reads the same parasitics
TIMING_BANK_NETLIST = $(BANK_RESULTS)/6_final.v
TIMING_BANK_SPEF    = $(BANK_RESULTS)/6_final.spef
TIMING_BANK_ODB     = $(BANK_RESULTS)/6_final.odb
TIMING_BANKS        := $(foreach index,0 1 2 3 4 5 6 7,u_bank_$(index))

# The routed top by default. TIMING_TOP_STAGE=placed or cts times that
# database of the top with placement estimates, which serves until it is
# routed; the placed top has no tree, so its clocks stay ideal.
TIMING_TOP_STAGE   ?= final
TIMING_TOP_RESULTS := $(call layout_results,$(BUILD)/top/flow,whelk_l1d)
ifeq ($(TIMING_TOP_STAGE),final)
TIMING_TOP_NETLIST = $(TIMING_TOP_RESULTS)/6_final.v
TIMING_TOP_SPEF    = $(TIMING_TOP_RESULTS)/6_final.spef
TIMING_TOP_IDEAL   := 0
TIMING_TOP_STEP    :=
else
TIMING_TOP_DATABASE ?= $(TIMING_TOP_RESULTS)/$(if $(filter cts,$(TIMING_TOP_STAGE)),4_cts,3_place).odb
TIMING_TOP_NETLIST  = $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE)/whelk_l1d.v
TIMING_TOP_SPEF     = $(TIMING_BUILD)/top_$(TIMING_TOP_STAGE)/whelk_l1d.spef
TIMING_TOP_IDEAL   := $(if $(filter placed,$(TIMING_TOP_STAGE)),1,0)
TIMING_TOP_STEP    := timing-top-estimate
endif

# Session settings of each level
timing_bank_env = TIMING_TOP=whelk_bank TIMING_NETLISTS=$(TIMING_BANK_NETLIST) TIMING_SPEF=$(TIMING_BANK_SPEF) \
  TIMING_PENDING=$(TIMING_PENDING)
timing_top_env  = TIMING_TOP=whelk_l1d TIMING_NETLISTS="$(TIMING_BANK_NETLIST) $(TIMING_TOP_NETLIST)" \
  TIMING_SPEF=$(TIMING_TOP_SPEF) TIMING_BLOCK_SPEF="$(foreach bank,$(TIMING_BANKS),$(bank) $(TIMING_BANK_SPEF))" \
  TIMING_IDEAL=$(TIMING_TOP_IDEAL) TIMING_PENDING=$(TIMING_PENDING)

# $(call timing_session,ENV,NAME,MODE,CORNER,SDC,SCRIPT,LOG): one corner a session
timing_session = echo "-- $(3) $(4)"; scripts/timing_run.sh $(TIMING_BUILD)/$(2)/$(7).log env $(1) \
  TIMING_NAME=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_LIBERTY="$(call bank_liberty,$(4))" TIMING_SDC=$(5) \
  TIMING_REPORT=$(TIMING_BUILD)/$(2)/$(7).rpt $(call timing_script,$(6)) || status=1;

# $(call flat_timing,ENV,NAME,LEVEL): setup at SS and hold at FF in every mode
flat_timing = status=0; $(foreach mode,$(TIMING_MODES),$(foreach corner,SS FF, \
  $(call timing_session,$(1),$(2),$(mode),$(corner),sdc/$(3)/$(mode).sdc,scripts/timing_flat.tcl,flat_$(mode)_$(corner)))) \
  exit $$status

# $(call clock_check,ENV,NAME,LEVEL,SCRIPT,LOG): the functional mode at SS and FF
clock_check = status=0; $(foreach corner,SS FF, \
  $(call timing_session,$(1),$(2),func,$(corner),sdc/$(3)/func.sdc,$(4),$(5)_$(corner))) \
  exit $$status

.PHONY: timing-checks timing-checks-bank timing-flat timing-flat-bank clock-tree clock-tree-bank \
        clock-slew clock-slew-bank area-check area-check-bank timing-check-demos timing-top-estimate \
        timing-figures

timing-checks: timing-flat clock-tree clock-slew area-check
timing-checks-bank: timing-flat-bank clock-tree-bank clock-slew-bank area-check-bank

# Figure lines of the last runs, for the documents
timing-figures:
	@grep -h '^FIGURE' $(wildcard $(TIMING_BUILD)/bank/*.log $(TIMING_BUILD)/flat/*.log) /dev/null

# ---------------------------------------------------------------------------
# Placed top
# ---------------------------------------------------------------------------
# Netlist and placement parasitics of an unrouted top. They are written
# afresh each time: the database is never a prerequisite, since the top's
# own rules would lay it out again.
timing-top-estimate:
	@mkdir -p $(dir $(TIMING_TOP_NETLIST))
	@test -f $(TIMING_TOP_DATABASE) || { echo "FAIL  setup  no top database $(TIMING_TOP_DATABASE)"; exit 1; }
	@env TIMING_LIBERTY="$(call bank_liberty,SS) $(TOP_BANK_LIB)" TIMING_ODB=$(TIMING_TOP_DATABASE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TIMING_NETLIST=$(TIMING_TOP_NETLIST) TIMING_SPEF=$(TIMING_TOP_SPEF) \
	  $(call timing_script,scripts/timing_estimate.tcl) > $(dir $(TIMING_TOP_NETLIST))estimate.log 2>&1 \
	  || { tail -5 $(dir $(TIMING_TOP_NETLIST))estimate.log; exit 1; }

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Both netlists, eight copies of the bank's parasitics and the top's
# constraints of each mode
timing-flat: TIMING_THREADS = $(FLAT_THREADS)
timing-flat: $(TIMING_TOP_STEP)
	@$(call flat_timing,$(timing_top_env),flat,whelk_l1d)

# The bank alone under its own constraints of each mode
timing-flat-bank: TIMING_THREADS = $(FLAT_THREADS)
timing-flat-bank:
	@$(call flat_timing,$(timing_bank_env),bank,whelk_bank)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Insertion and skew from the clk port to every register and macro clock pin
clock-tree: $(TIMING_TOP_STEP)
	@$(call clock_check,$(timing_top_env),flat,whelk_l1d,scripts/clock_tree.tcl,clock_tree)

clock-tree-bank:
	@$(call clock_check,$(timing_bank_env),bank,whelk_bank,scripts/clock_tree.tcl,clock_tree)

# Slew at every pin of the tree
clock-slew: $(TIMING_TOP_STEP)
	@$(call clock_check,$(timing_top_env),flat,whelk_l1d,scripts/clock_slew.tcl,clock_slew)

clock-slew-bank:
	@$(call clock_check,$(timing_bank_env),bank,whelk_bank,scripts/clock_slew.tcl,clock_slew)

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------
# SLVT share of the routed bank and its utilization with macros counted
area-check-bank:
	@status=0; \
	scripts/timing_run.sh $(TIMING_BUILD)/bank/area_slvt.log env $(timing_bank_env) TIMING_NAME=bank \
	  TIMING_LIBERTY="$(call bank_liberty,SS)" $(call timing_script,scripts/area_slvt.tcl) || status=1; \
	scripts/timing_run.sh $(TIMING_BUILD)/bank/area_utilization.log env TIMING_NAME=bank TIMING_ODB=$(TIMING_BANK_ODB) \
	  TIMING_PENDING=$(TIMING_PENDING) $(call timing_script,scripts/area_utilization.tcl) || status=1; \
	exit $$status

# SLVT share of the top's own cells, of one bank in it and of the whole
area-check: area-check-bank $(TIMING_TOP_STEP)
	@scripts/timing_run.sh $(TIMING_BUILD)/flat/area_slvt.log env $(timing_top_env) TIMING_NAME=flat \
	  TIMING_LIBERTY="$(call bank_liberty,SS)" $(call timing_script,scripts/area_slvt.tcl)

# ---------------------------------------------------------------------------
# Checks on bad inputs
# ---------------------------------------------------------------------------
# Each check must fail on the routed bank or top with a bad constraint, file or
# netlist from tests/cases/timing, and where it can't run at all. The last
# case passes, because the pending list in tests/cases/timing holds its misses.
TIMING_CASES := tests/cases/timing

# $(call timing_demo,CASE,COMMAND): passes only when the check fails
timing_demo = echo "-- $(1)"; \
  if scripts/timing_run.sh $(TIMING_BUILD)/demos/$(1).log $(2) > $(TIMING_BUILD)/demos/$(1).out 2>&1; then \
    echo "   passed on a bad input"; status=1; \
  else grep -E 'FAIL|^Error' $(TIMING_BUILD)/demos/$(1).out | head -3 | sed 's/^/   /'; fi;

# $(call bank_demo,SDC,SCRIPT,CORNER,SETTINGS): a bank session under other
# constraints or settings
bank_demo = env $(timing_bank_env) $(4) TIMING_NAME=demo TIMING_MODE=func TIMING_CORNER=$(3) \
  TIMING_LIBERTY="$(call bank_liberty,$(3))" TIMING_SDC=$(1) TIMING_REPORT=$(TIMING_BUILD)/demos/report.rpt \
  $(call timing_script,$(2))

# $(call top_demo,SDC,SCRIPT,CORNER): the routed top under other constraints
top_demo = env $(timing_top_env) TIMING_NAME=demo TIMING_MODE=func TIMING_CORNER=$(3) \
  TIMING_LIBERTY="$(call bank_liberty,$(3))" TIMING_SDC=$(1) TIMING_REPORT=$(TIMING_BUILD)/demos/report.rpt \
  $(call timing_script,$(2))

timing-check-demos:
	@set -o pipefail; mkdir -p $(TIMING_BUILD)/demos; status=0; \
	$(call timing_demo,flat_setup_overclocked,$(call bank_demo,$(TIMING_CASES)/overclocked.sdc,scripts/timing_flat.tcl,SS)) \
	$(call timing_demo,flat_unmatched_name,$(call bank_demo,$(TIMING_CASES)/unmatched.sdc,scripts/timing_flat.tcl,FF)) \
	$(call timing_demo,flat_unreadable_line,$(call bank_demo,$(TIMING_CASES)/unreadable.sdc,scripts/timing_flat.tcl,SS)) \
	$(call timing_demo,flat_missing_parasitics,$(call bank_demo,sdc/whelk_bank/func.sdc,scripts/timing_flat.tcl,SS,\
	  TIMING_SPEF=$(TIMING_CASES)/missing.spef)) \
	$(call timing_demo,clock_tree_slow,$(call bank_demo,$(TIMING_CASES)/slow_tree.sdc,scripts/clock_tree.tcl,SS)) \
	$(call timing_demo,clock_tree_uneven_top,$(call top_demo,$(TIMING_CASES)/uneven_top_tree.sdc,scripts/clock_tree.tcl,SS)) \
	$(call timing_demo,clock_tree_ideal,$(call bank_demo,sdc/whelk_bank/func.sdc,scripts/clock_tree.tcl,SS,TIMING_IDEAL=1)) \
	$(call timing_demo,clock_slew_slow_edge,$(call bank_demo,$(TIMING_CASES)/slow_clock_edge.sdc,scripts/clock_slew.tcl,SS)) \
	$(call timing_demo,clock_slew_missing_netlist,$(call bank_demo,sdc/whelk_bank/func.sdc,scripts/clock_slew.tcl,SS,\
	  TIMING_NETLISTS=$(TIMING_CASES)/missing.v)) \
	$(call timing_demo,area_slvt_heavy,env TIMING_NAME=demo TIMING_TOP=slvt_heavy TIMING_NETLISTS=$(TIMING_CASES)/slvt_heavy.v \
	  TIMING_LIBERTY="$(call bank_liberty,SS)" $(call timing_script,scripts/area_slvt.tcl)) \
	$(call timing_demo,area_slvt_unlinked,env TIMING_NAME=demo TIMING_TOP=unlinked TIMING_NETLISTS=$(TIMING_CASES)/unlinked.v \
	  TIMING_LIBERTY="$(call bank_liberty,SS)" $(call timing_script,scripts/area_slvt.tcl)) \
	$(call timing_demo,area_utilization_top,env TIMING_NAME=demo TIMING_ODB=$(TIMING_TOP_RESULTS)/6_final.odb \
	  $(call timing_script,scripts/area_utilization.tcl)) \
	$(call timing_demo,area_missing_database,env TIMING_NAME=demo TIMING_ODB=$(TIMING_CASES)/missing.odb \
	  $(call timing_script,scripts/area_utilization.tcl)) \
	echo "-- flat_setup_listed_as_pending"; \
	scripts/timing_run.sh $(TIMING_BUILD)/demos/flat_setup_listed_as_pending.log \
	  $(call bank_demo,$(TIMING_CASES)/overclocked.sdc,scripts/timing_flat.tcl,SS,TIMING_PENDING=$(TIMING_CASES)/pending) \
	  | sed 's/^/   /' || status=1; \
	exit $$status
