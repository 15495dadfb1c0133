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

bench:
	@set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench; \
	done

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
# RTL, testbench and mutants at both levels, then each level's flow at full
# size as far as it goes, the early sign-off on each placed layout and the
# floorplan and scan targets. A miss listed in signoff/pending leaves a
# sign-off run OPEN, which passes here.
CI_BUILD := $(BUILD)/ci

.PHONY: ci-function ci-bank ci-top

ci: ci-function ci-bank ci-top

ci-function:
	@set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_BUILD)/$$level.function; \
	done

ci-bank:
	$(MAKE) bank-final bank-final-def bank-lef bank-views
	$(MAKE) bank-early bank-check-floorplan
	$(MAKE) bank-partial

ci-top:
	$(MAKE) top-place top-def
	$(MAKE) top-early
