# ---------------------------------------------------------------------------
# Makefile  Build, layout and sign-off of Whelk-L1D
# ---------------------------------------------------------------------------
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

# Tool commands and recipes
-include tools/*.mk

# Bank and top flows first, since the checks name their results, then the
# protocol models and the checks
LEVEL_MAKEFILES := mk/bank.mk mk/top.mk
include $(LEVEL_MAKEFILES)
-include $(filter-out $(LEVEL_MAKEFILES),$(wildcard mk/*.mk))

# ---------------------------------------------------------------------------
# Sign-off at both levels
# ---------------------------------------------------------------------------
LEVELS := whelk_bank whelk_l1d

# Release 1.3: the bank's functional ECO on its database of release 1.1, and
# the top laid out from the patched RTL
ECO_LEVELS := whelk_bank_eco whelk_l1d_eco

.PHONY: help bench early signoff ci

help:
	@echo "make bench    RTL and testbench checks of both levels of release 1.3 (lock, design, bench)"
	@echo "make early    constraint and tap checks on each level's placed layout"
	@echo "make ci       the landing checks (see README)"
	@echo "make signoff  the bank of release 1.1 from a clean checkout, its ECO, the top's layout, then the whole sign-off"
	@echo "make eco-bank eco-bank-checks  the bank's ECO on the routed release 1.1 database, and its checks"
	@echo "make eco-miss-targets eco-hit-through eco-tb  the ECO's targets and rule checks on the patched RTL"
	@echo "make model    protocol model checks (outside CI)"
	@echo "make xprop    four-state reset check of the RTL"
	@echo "make miss-streams  miss bandwidth streams on the RTL, in build/perf (outside CI)"
	@echo "make bank-unit  unit testbench of the bank at 12 and 24 MSHR entries"
	@echo "make netlist-sims  scan shift, scan capture and BIST simulations of the routed netlists"
	@echo "make timing-checks timing-checks-bank  flat timing, clock tree, clock slew and area checks"
	@echo "make handoff  views of release 1.3 for integration, in build/handoff"

bench: eco-source
	@set -e; for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench; \
	done

early: bank-early eco-top-early

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
# RTL, testbench and mutants of release 1.3 at both levels, with the ECO's
# rule checks, then release 1.1's bank flow at full size through detailed
# routing to GDS, the bank's ECO on it, and the top's flow from the patched
# RTL with the ECO's bank views. The ECO's bank and the top are held to their
# macros, supplies, wires, router report, constraints and slack (the gate),
# proved equal to their RTL and checked against the scan rules, and each
# placed layout gets the early sign-off. A miss listed in signoff/pending leaves a sign-off run
# OPEN, and negative slack passes the gate only when the level's slack row is
# listed there.
CI_BUILD := $(BUILD)/ci

.PHONY: ci-function ci-bank ci-top

# The function checks run beside the layout flows, at four jobs, which with
# the flows' eight threads fits the build machine. The patched sources are
# made first, since both parts read them.
CI_FUNCTION_JOBS ?= 4

ci:
	@mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory eco-source
	@$(MAKE) --no-print-directory ci-function THREADS=$(CI_FUNCTION_JOBS) > $(CI_BUILD)/function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) --no-print-directory ci-bank ci-top || status=1; \
	wait $$function || { echo "ci-function failed"; status=1; }; \
	cat $(CI_BUILD)/function.log; exit $$status

ci-function: eco-source
	@set -e; for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_BUILD)/$$level.function; \
	done
	$(MAKE) bank-unit eco-tb eco-tb-unit eco-bist-unit eco-tb-bad eco-miss-targets

ci-bank:
	$(MAKE) bank-final bank-final-def bank-lef bank-views bank-ocv-views bank-chain-view
	$(MAKE) eco-start-check bank-early
	$(MAKE) eco-bank
	$(MAKE) eco-bank-checks

ci-top:
	$(MAKE) top-final top-final-def
	$(MAKE) eco-top-gate top-equiv eco-top-check-scan eco-top-scan-bad
	$(MAKE) top-def eco-top-early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Release 1.1's bank from its RTL to GDS and views, held to the MD5 of
# release 1.1's databases, then the functional ECO on it and the top's layout
# from the patched RTL with the ECO's bank views (release 1.3), the whole
# sign-off of the ECO's bank and then of the top, the project's own checks on
# the patched RTL and the routed netlists, and the hand-off views.
# Every step after the ECO runs; the target fails at the end if any failed.
SIGNOFF_BUILD := $(BUILD)/signoff

# The top's run holds well over 100,000 cells, which fits in memory with
# four jobs.
SIGNOFF_TOP_JOBS ?= 4

signoff:
	$(MAKE) bank-final bank-final-def bank-lef bank-views bank-ocv-views bank-chain-view
	$(MAKE) eco-start-check
	$(MAKE) eco-bank
	$(MAKE) top-final top-final-def
	@status=0; \
	signoff run signoff/whelk_bank_eco.toml -j $(THREADS) --out $(SIGNOFF_BUILD)/whelk_bank_eco || status=1; \
	$(MAKE) -k eco-bank-checks eco-timing-checks-bank eco-xprop eco-tb eco-tb-unit eco-bist-unit eco-miss-targets eco-hit-through \
	  || status=1; \
	signoff run signoff/whelk_l1d_eco.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_BUILD)/whelk_l1d_eco \
	  || status=1; \
	$(MAKE) -k eco-top-gate top-equiv eco-top-check-scan eco-timing-checks eco-netlist-sims || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
