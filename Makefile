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

.PHONY: help bench early signoff ci

help:
	@echo "make bench    RTL and testbench checks of both levels (lock, design, bench)"
	@echo "make early    constraint and tap checks on each level's placed layout"
	@echo "make ci       the landing checks (see README)"
	@echo "make signoff  every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make model    protocol model checks (outside CI)"
	@echo "make xprop    four-state reset check of the RTL"
	@echo "make miss-streams  miss bandwidth streams on the RTL, in build/perf (outside CI)"
	@echo "make bank-unit  unit testbench of the bank at 12 and 24 MSHR entries"
	@echo "make netlist-sims  scan shift, scan capture and BIST simulations of the routed netlists"
	@echo "make timing-checks timing-checks-bank  flat timing, clock tree, clock slew and area checks"
	@echo "make handoff  views of both routed levels for integration, in build/handoff"

bench:
	@set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench; \
	done

early: bank-early top-early

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
# RTL, testbench and mutants at both levels, then each level's flow at full
# size through detailed routing to GDS. Each routed level is held to its
# macros, supplies, wires, router report, constraints and slack (the gate),
# proved equal to its RTL and checked against the scan rules, and its placed
# layout gets the early sign-off. A miss listed in signoff/pending leaves a
# sign-off run OPEN, and negative slack passes the gate only when the level's
# slack row is listed there.
CI_BUILD := $(BUILD)/ci

.PHONY: ci-function ci-bank ci-top

ci: ci-function ci-bank ci-top

ci-function:
	@set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_BUILD)/$$level.function; \
	done
	$(MAKE) bank-unit

ci-bank:
	$(MAKE) bank-final bank-final-def bank-lef bank-views bank-ocv-views
	$(MAKE) bank-gate bank-equiv bank-check-scan
	$(MAKE) bank-early bank-check-floorplan

ci-top:
	$(MAKE) top-final top-final-def
	$(MAKE) top-gate top-equiv top-check-scan
	$(MAKE) top-def top-early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every level from its RTL to GDS and views, the whole sign-off of the bank
# and then of the top, the project's own checks on the routed netlists, and
# the hand-off views.
# Every step runs; the target fails at the end if any of them failed.
SIGNOFF_BUILD := $(BUILD)/signoff

# The top's run holds well over 100,000 cells, which fits in memory with
# four jobs.
SIGNOFF_TOP_JOBS ?= 4

signoff:
	$(MAKE) bank-final bank-final-def bank-lef bank-views bank-ocv-views bank-chain-view
	@status=0; \
	signoff run signoff/whelk_bank.toml -j $(THREADS) --out $(SIGNOFF_BUILD)/whelk_bank || status=1; \
	$(MAKE) -k bank-gate bank-equiv bank-check-scan bank-check-floorplan timing-checks-bank \
	  bank-scan-sim bank-scan-capture || status=1; \
	$(MAKE) top-final top-final-def top-chain-view || exit 1; \
	signoff run signoff/whelk_l1d.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_BUILD)/whelk_l1d $(TOP_SIGNOFF_VARS) || status=1; \
	$(MAKE) -k top-gate top-equiv top-check-scan timing-checks top-scan-sim top-bist-sim xprop || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
